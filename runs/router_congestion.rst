.. ============================================================================
.. router_congestion.rst: router global routing and its floorplan
.. ============================================================================

==========================================
Runs 7 and 8: router congestion
==========================================

1 Run 7: the 162 x 119 um router
================================

The router placed in run 3's successor (162.108 x 118.8 um, the directory
upright at the middle of the south edge, timing-driven placement) was routed
globally in a scratch session with the flow's layer settings (M2 to M5, 25%
adjustment) and 30 extra iterations. It did not converge.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              444484        397758           89.49%             7 /  1 / 9533
   M3              651130        567125           87.10%             2 /  8 / 2367
   M4              500153        389892           77.95%             8 /  1 / 10683
   M5              480374        267653           55.72%             1 /  5 / 1555
   Total          2076141       1622428           78.15%            18 / 15 / 24138
   [INFO GRT-0018] Total wirelength: 1194497 um
   [INFO GRT-0303] Global routing runtime = 00:29:07

The overflow lay in one column over the directory and in a blob above it. The
256x32 blocks M1 to M4, so upright at the middle of the south edge it cut every
horizontal track of M2 and M4 across the lower 43 um of the router, and the
crossbar's horizontal wires, which join the SM pins on the north edge to the
bank pins on the west and east edges, crowded over it and above it.

2 Fix
=====

The directory moved to the south-east corner, away from the crossing, with the
east bank pins starting above it at 46 um. The router took the full height of
the bank row (148.446 x 129.6 um at the same core area), since horizontal
demand grows with its width and vertical demand with its height, and run 7's
per-layer use put the balance near that shape. Global placement became
routability-driven. The top's die followed (466.56 x 155.52 um, 11.27 um
channels, the top logic in a 17.28 um strip).

3 Run 8: the 148 x 130 um router
================================

The same RTL, placed on the new floorplan (``make place-wam_router``), gave a
WNS of +6.2 ps at 51.5% utilization. A global route with three extra
iterations in a scratch session gave:

.. code-block:: text

   M2              443636        335162           75.55%             6 /  1 / 7079
   M3              651214        463689           71.20%             1 /  7 / 1206
   M4              499646        372844           74.62%             7 /  0 / 5662
   M5              479956        259893           54.15%             1 /  6 / 857
   Total          2074452       1431588           69.01%            15 / 14 / 14804
   [INFO GRT-0018] Total wirelength: 989667 um

Wire length fell by 17% and use by 9 points, but the router still overflows.
The overflow is now horizontal, in the upper left and middle. A count of each
unit's flops by location showed why: the placer gathered the 20 source-and-bank
queues of all four banks (6,169 flops) into one cluster at about (40, 84) um,
since each queue's inputs come from the same five source registers. The feeds
of bank2 and bank3 then cross the whole router from that cluster.

4 Run 12: the router at a lower placement density
=================================================

Two scratch experiments followed. Placement regions that held each side's
queues, arbiters and feed registers next to its banks could not be legalized:
the global placer keeps a region's members inside it but lets other cells in,
and the detailed placer then refused those cells (44 to 356 of them in three
tries), so the idea was set aside. A target density of 0.53 in place of 0.60
spread the cluster a little: with three rounds the overflow fell to 12,901, and
with 30 rounds to 3,671.

.. code-block:: text

   M2              443374        376777           84.98%             3 /  0 / 1216
   M3              651214        563240           86.49%             1 /  4 / 576
   M4              499646        367510           73.55%             4 /  0 / 1354
   M5              479956        283148           58.99%             1 /  3 / 525
   Total          2074190       1590675           76.69%             9 /  7 / 3671

The project build took that density and placed as follows
(build/wam_router/3_place.log):

.. code-block:: text

   worst slack max 10.8
   tns max 0.0
   utilization 51.6% (target 52%): 63793 cells of 9434.8 um2, core 18642.7 um2, macros 351.1 um2

It keeps 15%
of M3 to M5 back instead of 25%, and lets global routing end after ten rounds
with its overflow left to the detailed router. The clock tree then met hold
within 2.3 ps (991 hold buffers) and missed setup by 36.4 ps at 61.2%
utilization; its skew between a queue's clock gate and the arbiter registers
was 253 ps. The first global route of this run overflowed 18,721 times
(M2 85%, M3 83%, M4 77%, M5 56%) on 1.20 mm of wire.

A double-width rule on the clock tree's root nets stalled global routing: the
router dropped the rule net by net, each time with a new round of congestion
repair, and had not finished after 50 minutes. No clock net takes the rule
now.

5 Run 14: hold repair and scan order
====================================

Run 12's clock tree stage added about 21,000 cells (63,793 to 85,854, 61.2%
utilization). A scratch session on its placement showed why: 9,313
endpoints missed hold at FF by up to 58.9 ps, 2,152 of them shift paths from
one queue's entry register to another queue's, chained by location across
different clock gates, and most of the rest SM and tap inputs into the
gated input registers. Leaves of 10 sinks over 20 um in place of 20 over 40
did not change the count (5,648 against 5,588 before repair), and
``-balance_levels`` changed nothing.

The fix has two parts. Scan chains now run through the flops of one clock
net at a time (``scan_by_clock_net``), so that a shift path stays inside one
branch of the tree, and hold repair may use the kit's hold buffers
(HB1xp67 to HB4xp67). On run 12's tree the hold buffers alone took the
repair from +15.1% to +10.1% of cell area. Each scan input also gets its port
buffer in placement now. Run 14 rebuilt the router from synthesis on the RTL
with the B2 change:

.. code-block:: text

   3_place.log   worst slack max 3.6
                 utilization 52.1% (target 52%): 64741 cells of 9539.0 um2
   4_cts.log     [INFO RSZ-0046] Found 4168 endpoints with hold violations.
                 [INFO RSZ-0032] Inserted 4156 hold buffers.
                 worst slack max -28.0   tns max -41.4   worst slack min 8.6
                 utilization 56.7% (target 52%): 71260 cells of 10374.8 um2
   5_1_grt.log   M2 81.05%  M3 79.75%  M4 72.06%  M5 51.21%   Total overflow 3115

The table below compares the clock tree stage and the first global route
of runs 12 and 14.

======================  ==============  ==============
Figure                  Run 12          Run 14
======================  ==============  ==============
Cells after the tree    85,854          71,260
Utilization             61.2%           56.7%
Hold endpoints          9,313           4,168
Global route overflow   18,721          3,115
======================  ==============  ==============

The overflow left after ten rounds lies over the directory, where M2 and M4
have no tracks (about 800), and in small amounts across the upper middle of
the router (about 1,900). The north corners, where run 12's hold buffers had
gathered, are clear.

An incremental global route after repair ran for over an hour in run 12 and
again here, at the tool's default rounds. The stage now gives the
incremental routes the level's rounds and options.

Run 14 went on to global routing and then to detailed routing with eight
threads:

.. code-block:: text

   5_1_grt.log   [INFO RSZ-0094] Found 696 endpoints with setup violations.
                 worst slack max -157.4   tns max -34678.1   worst slack min 8.6
                 utilization 58.9% (target 52%): 74898 cells of 10781.7 um2
   5_2_route     [INFO DRT-0199]   Number of violations = 164899.   (round 0, 18 minutes)
                     Completing 60% with 148983 violations.        (round 1)

The first round's violations lay on every layer from M2 to M4 (35,172
end-of-line keep-outs and 20,497 shorts on M2 alone), on 980 mm of wire, so
the detailed router was stopped in its second round. The worst setup path at
global route passes an OR3x1 that takes 395 ps on a detoured wire. Timing
repair at global route took 58 minutes and left 427 endpoints failing.

6 Run 18: a wider router
========================

To see how much area buys, the router was placed on a die 170.046 um wide in
place of 148.446 um (a scratch clone, build/scratch/rwide), which puts the
placed utilization at 45.4% against the target of 52%. Its first global route,
with the same ten rounds, gave:

.. code-block:: text

   3_place.log   worst slack max 9.6      utilization 45.4%
   4_cts.log     worst slack max -80.2    tns max -817.8   worst slack min 8.1
   5_1_grt.log   M2 77.37%  M3 74.97%  M4 67.23%  M5 45.20%   Total overflow 1061

The table below sets it against run 14.

======================  ==============  ==============
Figure                  Run 14          Run 18
======================  ==============  ==============
Die width               148.446 um      170.046 um
Placed utilization      52.1%           45.4%
Setup after the tree    -28.0 ps        -80.2 ps
Routing use (GR)        71.3%           66.5%
Overflow (ten rounds)   3,115           1,061
======================  ==============  ==============

Fifteen percent more area took five points off the routing use and left a
third of the overflow, at the cost of longer wires and slower paths. Neither
die routes cleanly at this size of crossbar.

7 Run 20: bit-sliced feeds
==========================

Run 8 had shown all 20 queues in one cluster west of the middle, so run 20
placed them by hand before global placement. Each feed bit's register and
the five queue entries that it selects from stood in one row on the edge of
the feed's bank, in the order of the feed pins, spread over the router's
height and filling half of each row's length (7,420 flops). The flops were
fixed through global placement and released before legalization. The
placement came out as planned, with each bank's queues in a band 30 um deep
on its side, and timing held (+5.2 ps placed, -19.0 ps after the tree).
A global route of the placement with three rounds, as in run 12's
experiment at the same density, gave:

.. code-block:: text

   M2              443164        368929           83.25%             6 /  1 / 14233
   M3              651214        488995           75.09%             1 /  6 / 4650
   M4              499646        446109           89.29%             6 /  1 / 10329
   M5              479956        256802           53.51%             1 /  6 / 2396
   Total          2073980       1560835           75.26%            14 / 14 / 31608
   [INFO GRT-0018] Total wirelength: 1079047 um

The table below sets the two placements side by side. The half-perimeter
lengths are summed over the placed nets, grouped by what the nets drive.

===============================  ================  ================
Figure                           Free (run 12)     Sliced (run 20)
===============================  ================  ================
Nets into queue entries          71 mm             200 mm
Nets of repair buffers           227 mm            306 mm
Other logic nets                 241 mm            213 mm
Global-route wire (3 rounds)     997 mm            1,079 mm
Overflow (3 rounds)              12,901            31,608
===============================  ================  ================

Slicing moved the crossing from the selected feeds (four times 318 bits,
from the cluster to the edges) to the sources (five times 318 bits, each
fanning out to both edges), which is the longer of the two. The overflow sat
in the middle of the router, on the horizontal layers, where the sources'
wires cross. The slices were taken out again.

8 Run 21: smaller synthesis
===========================

A count by module showed where the router's cells are. Each module was
synthesized alone with Yosys's default mapping, except the queues, which are
counted from the flow's netlist (entry flops, valid flop and clock gate).

======================  ========  ===========
Module                  Cells     Flops
======================  ========  ===========
wam_park_wake           22,166    1,120
wam_router_arbiter (4)  9,260     1,592
wam_park_ctrl           6,035     1,598
wam_router_input (5)    5,455     1,540
queues (20)             6,188     6,168
======================  ========  ===========

The wake logic (the decode of 16 bank wake lanes into 256 pending bits, and
each SM's four-lane pick) is 44% of the router. Two scratch syntheses tried
the mapping alone (scratch clones, build/scratch/v1 and v2):

=================================  ==========  ==========  =============
Synthesis                          Cells       Area        Placed cells
=================================  ==========  ==========  =============
Flow (SOP balancing, buffering)    59,992      8,548 um2   64,741
Without ABC's buffering            53,793      8,094 um2   64,262
Without balancing or buffering     48,969      7,840 um2   59,453
=================================  ==========  ==========  =============

Placement added back what buffering took out, and the mapping without
balancing missed timing by 105 ps after global placement, so neither changes
the router's wiring much. Both were stopped after global placement.

9 Run 22: the router routed as it stands
========================================

So that every level reaches GDS and sign-off, run 14's global-route database
went on to detailed routing, with the rounds limited to five (0 to 4) since
it does not converge. Eight threads took 3 hours 18 minutes.

.. code-block:: text

   5_2_route.log  [INFO DRT-0199]   Number of violations = 164899.   (round 0)
                  [INFO DRT-0199]   Number of violations = 134368.
                  [INFO DRT-0199]   Number of violations = 139862.
                  [INFO DRT-0199]   Number of violations = 113814.
                  [INFO DRT-0199]   Number of violations = 104990.   (round 4)
   6_final.log    worst slack max -252.7   tns max -141177.4   worst slack min -4.1

The report counts 10,000 each of shorts, end-of-line spacing and
end-of-line keep-outs (it stops counting a type there), 9,590 metal
spacing and 6,333 cut spacing markers. The GDS, the final netlist and SPEF
and the three timing views were written from this database, and sign-off
ran on it. Sign-off's worst setup path runs from a bank wake lane register
to a pending wake's reason register inside the wake logic (-252.7 ps at
SS, 1,369 endpoints), and its LVS traced 658 shorted net groups.

10 Hold cells of run 22
=======================

A count over run 22's final database (a scratch OpenROAD session that walks
each hold cell's input back through buffers to its source) shows where the
router's 6,763 HB4xp67 hold cells sit. The table below groups them by what
drives them.

==========================================  ========
Source of the held path                     Cells
==========================================  ========
SM ports (snoop and park)                   2,934
L2 tap ports                                354
Other input ports                           356
Input buffers whose port was not traced     671
Flops into scan inputs (shift paths)        1,773
Flops and logic into logic                  675
==========================================  ========

So about two thirds of them delay input ports. The SM and tap inputs have a
minimum input delay of 0 ps from the registers' mean clock arrival, so each
needs, as delay at FF, its register's hold time, the 8 ps of hold
uncertainty, the 10 ps of the flow's margin and however late its register is
clocked against the mean. A timing session on the same database (the
router's functional SDC at SS, sign-off's parasitics) gave the setup slack
of each of the 2,093 SM and tap inputs:

=======================  ========
Setup slack at SS        Inputs
=======================  ========
below 0                  2
0 to 50 ps               195
50 to 100 ps             304
100 to 150 ps            572
150 to 200 ps            761
200 ps and more          259
=======================  ========

Most inputs keep over 100 ps of setup slack with their hold cells in, so
their registers can take their clock up to the 30 ps that sign-off allows
before the mean, which would leave most of these hold cells out. This has
not been tried.

The wake decode was also synthesized alone with the flow's script in a
scratch session: 27,097 cells as it stands, of which the four SM wake ports
take 3,709 each. A form that splits each lane's warp number into two one-hot
halves first gave 26,568, because ABC maps both into the same AND-OR network
of 16 lanes by 256 warps, three bits each. The decode's size follows from the
architecture, not from how the RTL is written.

11 Open after run 22
====================

The router does not route on four layers at this size. Runs 20 to 22 add
that neither a fixed placement of the queues nor a smaller mapping changes
that, and that the wake logic, which is 44% of the router's cells, also
holds its worst setup paths. A router 15% wider (run 18, continued to the
end of its global-route stage) missed setup by 193 ps after repair, at
77,734 cells. None of three different attempts beside the plain flow (a
wider die in run 18, a fixed queue placement in run 20 and smaller mappings
in run 21) brought routing within reach, so the router stays listed with run
22's figures, and hand-off goes on from that database. The next steps are
input registers clocked ahead of the mean (section 10) and, at the source,
with the review that the architecture's changes get, a wake decode of fewer
cells and a queue organisation that carries each event across the router
once.

12 Run 30: input registers clocked ahead of the mean
====================================================

Section 10 traced two thirds of run 22's hold cells to the SM and tap
inputs. Their registers stand behind nine clock gates (one for each snoop
port's data, one for each park port and one for the tap), and the question
was whether those gates' subtrees clock them after the mean arrival that the
inputs' minimum delay counts from. A scratch script (kept outside the flow)
moved each of the nine gates up the register tree, one net at a time and
measured after each step, until its registers led the mean by 30 ps at
every corner, or until one more step would have led it by over 42 ps, inside
the 50 ps port-skew window. The run started from the committed flow's
placement (64,741 cells, 52.1%, as in run 14) in a scratch clone.

.. code-block:: text

   4_cts.log  early inputs: g_snoop\[1\].u_input.u_data_gate.u_icg, 307 registers,
                -18.3 to -12.2 ps ahead on delaynet_10_clk, then 17.9 to 32.6 ps on delaynet_12_clk
              early inputs: u_tap_input.u_data_gate.u_icg, 333 registers,
                -13.6 to -6.2 ps ahead on delaynet_8_clk, then 23.2 to 39.9 ps on delaynet_12_clk
              [INFO RSZ-0046] Found 5099 endpoints with hold violations.
              [INFO RSZ-0032] Inserted 3983 hold buffers.
              utilization 56.6% (target 52%): 71046 cells of 10348.0 um2
   5_1_grt.log  M2 81.01%  M3 79.47%  M4 71.97%  M5 51.58%   Total overflow 3112

Seven of the nine gates already led the mean by 4 to 41 ps before any move,
and the two others (snoop port 1 and the tap) trailed it by up to 18 ps.
Three gates moved, the rest stayed where one more step would have passed 42
ps, and after the moves every gate's registers led the mean by 3 to 41 ps.
Yet 1,848 hold cells still sit on SM and tap inputs (992 on snoop ports, 523
on park ports, 333 on the tap). A hold path of one of them at FF
shows why:

.. code-block:: text

   209.7  input external delay (reference register, early clock at FF)
   211.5  sm1_snp_data[5] (in)
   264.2  event_data[261]_reg/D, behind hold14127 (HB4xp67, 39.0 ps)
   214.9  event_data[261]_reg/CLK (late clock at FF)
     8.0  clock uncertainty
     5.3  library hold time
    35.9  slack (MET)

The hold check sets the capture register's late clock against the reference
register's early clock. With 5% derates each way on about 210 ps of
insertion delay at FF, that alone is about 20 ps, and with the uncertainty,
the hold time and the flow's 10 ps of margin, less the input buffer's 14 ps,
an input needs about 30 ps of delay unless its register leads the mean by
as much at FF. The port-skew window binds at SS, where the tree is about 1.7
times slower, so a lead of 42 ps at SS is about 25 ps at FF.

==========================  ==============  ==============
Figure                      Run 14          Run 30
==========================  ==============  ==============
Cells after the tree        71,260          71,046
Hold endpoints at the tree  4,168           5,099
Hold cells at the tree      4,156           3,983
Global route overflow       3,115           3,112
Setup after repair at GRT   -157.4 ps       -174.0 ps
==========================  ==============  ==============

So the inputs' hold cells come from the derates on the tree's insertion
delay and from the margins, not from late registers, and clocking the
registers earlier within the window removes few of them. The global route
is unchanged. The stage was stopped in its hold repair at global route
(2,055 endpoints); the script was not put in the flow. A shallower register
tree, or a minimum input delay above zero with its source in the interface
datasheet, would act on the cause.

13 Run 31: one wake reason per bank
===================================

The wake logic held 44% of the router's cells (section 8), and its decode
ORed, for each of the 256 warps, the 2-bit reason of whichever of the 16
bank lanes named it. A bank's wakes of one cycle come from one operation, so
they carry one reason. The decode now takes one reason per bank (the OR of
the reasons of its valid lanes) and, for each warp, the reason of the bank
whose lane named it. The specification and the partition datasheet state the
rule, the bank bench and the router bench's bank model check it, and the
design review's entry C1 records the review of the change (no fault found).
Run 31 is run 30's flow on this RTL, from synthesis, in a scratch clone. Its
placement ran with three threads, the rest with the flow's eight.

.. code-block:: text

   wake logic alone     27,097 cells, 2,916 um2   ->   20,752 cells, 2,319 um2
   1_synth_stat.txt     59,992 cells, 8,548 um2   ->   52,737 cells, 7,864 um2
   3_place.log          utilization 48.6% (target 52%): 58212 cells of 8885.5 um2
   4_cts.log            utilization 53.0% (target 52%): 64466 cells of 9695.6 um2
                        worst slack max -103.7   worst slack min 8.9
   5_1_grt.log          M2 69.28%  M3 68.27%  M4 66.19%  M5 40.61%   Total overflow 172
                        worst slack max -307.7   tns max -5865.0   worst slack min 3.9
                        utilization 54.4% (target 52%): 66767 cells of 9951.5 um2

The table below sets the first global route and its stage against runs 14
and 30.

==============================  ============  ============  ============
Figure                          Run 14        Run 30        Run 31
==============================  ============  ============  ============
Cells at synthesis              59,992        59,992        52,737
Placed utilization              52.1%         52.1%         48.6%
Hold cells at the tree          4,156         3,983         3,774
Global route overflow           3,115         3,112         172
Wire length                     1.12 m        1.12 m        0.95 m
Setup after repair at GRT       -157.4 ps     -174.0 ps     -307.7 ps
Cells after the stage           74,898        (stopped)     66,767
==============================  ============  ============  ============

The outline stays at its RTL-freeze size, the largest that the die-area goal
allows, so the placed utilization falls to 48.6%, inside the target's window
of 44% to 55%, and ends at 54.4% after the stage. The 7,255 fewer cells and
the lower density take the first global route from 3,112 overflows to 172,
all but 42 of them on M4. The horizontal picture (run31 files, section 14)
keeps the two columns under the SM pins at a lower level.

Setup is worse. The worst path at global route ends at the clock-gate enable
of the tap's queue for bank0 (g_bank[0].g_source[4].u_queue.u_entry_gate):
the tap's set register, clocked at 330 ps behind its gate's subtree, feeds
the set filter and the queue's write decision through about 600 ps of logic
and a 191 ps wire, and the gate's own clock pin, at a leaf of the main tree,
is due at 151 ps. That is 180 ps of the tree's gated-against-free skew on one
path.

Detailed routing, with the flow's 64 rounds, then converged for the first
time on this router: it ended with no marker after 31 rounds and 1 hour 52
minutes on eight threads.

.. code-block:: text

   5_2_route.log  Number of violations = 62290 (round 0), 25327, 24019, 5635, 2757,
                  1616, 1143, 952, 717, 543, 376, 223, 157, 94, 65, 54, 45, 48, 38,
                  37, 31, 31, 6, 6, 6, 6, 6, 2, 2, 7, 0 (round 30)
                  [INFO DRT-0267] cpu time = 10:10:24, elapsed time = 01:51:42, peak = 13845.87 (MB)
   6_final.log    worst slack max -391.1   tns max -17820.8   worst slack min -0.0

The ECO stage passes the routed database on (the router's settings ask it
to), and fill, extraction, the GDS and the three timing views followed. The
worst setup path is the one above, now at -391.1 ps: routing lengthened the
set filter's wires, and no repair runs after global routing. Setup, not
routing, is now the router's gap. runs/wam_router_routed.png shows the
routed router, drawn from its GDS by ``make picture-wam_router``.

Moving the input registers' clock gates up the tree left five clock buffers
without loads (delaybuf_1, 4, 6, 9 and 10), whose nets carry no parasitics,
so the own macro-path check could not run on run 31's final database. The
script now removes a buffer that a moved gate leaves without loads, and each
one above it that is then left without loads; this was tried on run 31's
final database (all five removed), not yet in a flow run. The own target
checks otherwise pass on run 31 (utilization 54.4%, no SLVT cell, 22 chains
of at most 564 flops), and the scan shift passes through all 22 chains.

14 Pictures at global route
===========================

The pictures of a router global-route database are drawn by ``make
RUN_TAG=run14 picture-grt-wam_router`` (scripts/grt_picture.tcl in OpenROAD's
GUI, with BUILD set to a scratch run's folder), three to a run at one scale.
runs/wam_router_grt_run14_layout.png shows the placement, with flops and clock
gates green, hold buffers yellow, other buffers and inverters cyan, the rest of
the logic magenta and the directory orange. The files ending in
_congestion_horizontal.png and _congestion_vertical.png show the Routing heat
map of M2 and M4 and of M3 and M5, from 60% to 110% of each gcell's capacity.
In run 14, after repair, 3,719 of the 59,020 gcells are over capacity on the
horizontal layers and 125 on the vertical ones. Of the horizontal ones, 883 lie
over the directory, which blocks M2 to M4, and nearly all the others in the
northern half, in two wide columns about 30 to 60 um and 70 to 90 um from the
west edge that grow denser toward the SM pins on the north edge. The southern
third has none. The vertical overflow sits along the directory's north edge,
in the north-east corner and in a few gcells over the logic east of the
middle. Run 30's database holds only its first global route, with the
router's own overflow of 3,112 against run 14's 3,115, so its pictures (the
run30 files) set a route before repair against one after it. They show the
same two columns, with 2,358 horizontal and 82 vertical gcells over capacity,
and the 3,983 hold buffers of its clock tree stage (4,156 there in run 14 and
6,763 after its repair), which leave the north edge mostly clear.
Run 31's pictures (the run31 files, after the stage's repair) show 137
horizontal and 4 vertical gcells over capacity, with the two columns under
the SM pins still the busiest horizontal area.

15 Run 34: the queue gates off the set filter
=============================================

Run 31's worst setup path ran from the tap's set register through the set
filter (a 256-to-1 lookup of the occupancy vector and seven in-flight slot
compares) into the enable of a queue's clock gate, whose clock pin is due
about 180 ps before the gated subtree that clocks the set register. Run 34
changes three things, each at its cause:

- The RTL: a queue's entry gate opens on any event to its bank that finds
  room, kept or dropped (the input's new arrival output), and the queue's
  valid flag alone takes the set filter's decision. A dropped event leaves
  the entry invalid, and an invalid entry is never read, so the ports see
  no change. The router and top benches, mutants and coverage pass again on
  it in sign-off (lock, design, bench, mutants, coverage).
- The input gates stay where the tree builder puts them (no early input
  gates), which ends the port-skew misses that run 30's moves caused.
- Repair splits nets over 60 um (repair_design -max_wire_length), since the
  246 slew misses of run 31 were crossbar nets of 75 to 110 um with one load
  and 41 to 58 fF of wire.

The run used the committed flow from synthesis in the main build, with the
flow's eight threads.

.. code-block:: text

   1_synth_stat.txt  52,745 cells, 7,864 um2
   3_place.log       [INFO RSZ-0038] Inserted 3204 buffers in 2463 nets.
                     worst slack max 10.1   utilization 50.9% (target 52%)
   4_cts.log         worst slack max -20.1   tns max -25.9   worst slack min 7.8
                     4,264 hold cells (HB*xp67) in 4_cts.odb
                     utilization 55.4% (target 52%): 67710 cells of 10140.1 um2
   5_1_grt.log       M2 71.74%  M3 70.42%  M4 64.19%  M5 37.99%   Total overflow 1228
                     [INFO RSZ-0038] Inserted 1692 buffers in 1258 nets.
                     worst slack max -176.7   tns max -8229.0   worst slack min -25.0
                     utilization 57.9% (target 52%): 71949 cells of 10594.0 um2

The table below sets the stages against run 31.

==============================  ============  ============
Figure                          Run 31        Run 34
==============================  ============  ============
Cells at synthesis              52,737        52,745
Placed utilization              48.6%         50.9%
Setup after the tree            -103.7 ps     -20.1 ps
Hold cells at the tree          3,774         4,264
First global route overflow     172           1,228
Setup at the end of GRT         -307.7 ps     -176.7 ps
Hold at the end of GRT          +3.9 ps       -25.0 ps
Hold cells after GRT            5,363         6,678
Utilization after GRT           54.4%         57.9%
==============================  ============  ============

The queue gates' enables are off the worst paths: after the tree the worst
endpoint is the park controller's access gate (-18.2 ps after repair), and
at the end of global routing it is an input path from the banks' wake
ports (bank1_wake_warp[2] into u_wake.lane_warp_q[34]_reg, -176.7 ps) that
carries three HB4xp67 hold cells from the tree stage, one of them at 252.7
ps of slew into a far input buffer.

The long-net repair cost routability. Its 4,896 buffers raise the
utilization after global routing to 57.9%, above the own target's window
of 44% to 55%, and the first global route leaves 1,228 overflows, 796 of
them on M4. The horizontal congestion map (runs/wam_router_grt_run34_*.png)
shows run 31's two columns under the SM pins, now with 1,269 gcells over
capacity against 137. Detailed routing converges far more slowly than in
run 31:

.. code-block:: text

   5_2_route.log  Number of violations = 93157 (round 0), 55256, 54082, 29994, 22508, 19062 (round 5)
   run 31         Number of violations = 62290 (round 0), 25327, 24019, 5635, 2757, 1616 (round 5)

Run 36 repeats run 34 from its global placement without the long-net split,
in a scratch clone with three threads, to the end of global routing:

.. code-block:: text

   3_place.log     worst slack max 10.1   utilization 48.6% (target 52%): 58318 cells
   4_cts.log       worst slack max -25.2   worst slack min 7.9   utilization 53.1%
   5_1_grt.log     Total overflow 197
                   worst slack max -210.9   tns max -121662.5   worst slack min -22.3
                   utilization 54.5% (target 52%): 67223 cells of 9972.0 um2

==============================  ============  ============  ============
Figure at the end of GRT        Run 31        Run 34        Run 36
==============================  ============  ============  ============
Queue gates on the set filter   yes           no            no
Long nets split                 no            over 60 um    no
First global route overflow     172           1,228         197
Setup WNS                       -307.7 ps     -176.7 ps     -210.9 ps
Setup TNS                       -5.9 ns       -8.2 ns       -121.7 ns
Hold WNS                        +3.9 ps       -25.0 ps      -22.3 ps
Utilization                     54.4%         57.9%         54.5%
==============================  ============  ============  ============

Without the split, the worst paths lie in the wake logic
(u_wake.lane_valid_q[5]_reg into the reason registers of SM 3's groups,
-210.9 ps) and the TNS is 15 times run 34's, so the split buys most of the
timing at global route and costs the routability. The hold misses of both
runs come from the tree stage's hold cells, which global routing's
parasitics then find short: hold at the directory's write-data pins fell
from +24.1 ps after the tree (placement parasitics) to -93.5 ps before the
global-route repair in run 34.

Not done: run 34's detailed routing was still running when these results
were recorded, and neither run was signed off. The next attempt keeps the
split for nets of the wake logic and the crossbar's long single-load nets
but gives the columns under the SM pins room (a lower placement density
there, or a split only at global route), and repairs hold with the
global-route parasitics before the detailed route.

16 Runs 41 and 42: clock nets on M4 and M5, long nets split at global route
===========================================================================

The tree is built against M5's wire resistance (set_wire_rc -clock -layer
M5), but global routing was free to put clock nets on any layer from M2 to
M5. A count of the clock nets' route guides in run 34's global-route
database found them mostly on the lower layers, where a micron of wire has
about twice M5's resistance, and the registers' clock arrivals at SS spread
out once global routing's parasitics replace the placement estimate:

.. code-block:: text

   run 34, clock guides:  M1 15,878  M2 34,094  M3 18,744  M4 2,898  M5 292
   register clock arrival at SS, 12,390 registers (5th percentile, median, 95th percentile, maximum)
   run 34, placement estimate      297.4  316.2  327.1  338.8 ps
   run 34, global route            322.1  357.3  444.1  486.1 ps
   run 36, global route            308.7  340.7  376.2  415.8 ps

In run 36 the worst path (-210.9 ps) was launched 118 ps later than its
capture register was clocked. Clock nets now take M4 and M5 alone
(clock_route_layers), as at the top.

Run 41 repeats run 34 from its placement with that one change, in the main
build with eight threads. Run 42 takes run 36's placement, made without the
long-net split, and splits nets over 60 um at global route only, where the
routed length is known, also with clock nets on M4 and M5. It ran in a
scratch clone with four threads to the end of global routing.

.. code-block:: text

   run 41  5_1_grt.log  Total overflow 1309 (first route)
                        [INFO RSZ-0038] Inserted 1651 buffers in 1201 nets.
                        worst slack max -166.1   tns max -2547.2   worst slack min -20.2
                        utilization 57.7% (target 52%): 71603 cells of 10555.4 um2
   run 42  5_1_grt.log  Total overflow 213 (first route)
                        [INFO RSZ-0037] Found 2748 long wires.
                        [INFO RSZ-0038] Inserted 4007 buffers in 2748 nets.
                        worst slack max -50.0   tns max -622.0   worst slack min -4.4
                        utilization 55.9% (target 52%): 69606 cells of 10216.6 um2

The table below sets both against runs 34 and 36 at the end of global
routing. The clock arrivals are read as above, and the overflow after
repair is counted from the last congestion report.

==============================  ============  ============  ============  ============
Figure at the end of GRT        Run 34        Run 36        Run 41        Run 42
==============================  ============  ============  ============  ============
Long nets split                 placement     no            placement     global route
Clock nets on                   M2 to M5      M2 to M5      M4, M5        M4, M5
First global route overflow     1,228         197           1,309         213
Gcells over after repair        1,299         203           1,224         154
Clock arrival, 5th to 95th      322-444 ps    309-376 ps    311-406 ps    309-362 ps
Setup WNS                       -176.7 ps     -210.9 ps     -166.1 ps     -50.0 ps
Setup TNS                       -8.2 ns       -121.7 ns     -2.5 ns       -0.6 ns
Hold WNS                        -25.0 ps      -22.3 ps      -20.2 ps      -4.4 ps
Endpoints with hold misses      2,913         1,882         1,927         615
Utilization                     57.9%         54.5%         57.7%         55.9%
==============================  ============  ============  ============  ============

The clock layers narrow the arrivals' spread in both runs, more where the
lower layers are crowded (run 41). Splitting at global route puts the
buffers where the routed wires need them: run 42 inserts 4,007 of them
there against run 34's 4,896 in two stages, and its final congestion is
that of run 31 (154 gcells over against 141), which routed with no marker.
Its remaining setup misses lie in the park controller's access-gate enable
and the set filter's overflow flags (-50.0 ps), and its hold misses in
shift paths. The congestion pictures of both runs are the run41 and run42
files. Run 42's utilization after global routing, 55.9%, is 0.9 points over
the own target's window.

Run 42's detailed route ran with twelve threads in the same clone. It fell
as run 31's did and then slowed in its last markers:

.. code-block:: text

   5_2_route.log  Number of violations = 66568 (round 0), 27548, 6402, 1877, 804, 308, 114, 42, 15, 9, 8 (rounds 32 to 41)
   run 31         Number of violations = 62290 (round 0), 25327, 5635, 1616, 717, 223, 65, 45, 31, 6, 0 (round 30)

It was still running, at 8 markers from round 32 to round 41 and nearly
four hours in, when these results were recorded, so run 42 has no final
database, views or sign-off yet. The router's 64 rounds would have ended
about three hours later.

The committed flow now has both changes: placement repairs slew and
capacitance alone, and the global-route and ECO stages split nets over
60 um (route_repair_options). Run 42's placement was made with three
threads in a scratch clone. A rebuild from a clean clone with eight threads
(run 44, runs/clean_rebuild.rst) gave the same figures through its first
global route, so placement does not depend on the thread count here.
Detailed routing does: run 42 routed with twelve threads, and the
router's settings now take twelve.

17 Run 46: eight markers at one VSS via stack
=============================================

Run 46 is the router of the build in runs/release_build.rst: run 42's
global route, detailed routing stopped after 32 rounds. Its eight markers
all lie within 0.2 um of x = 44.77 um, between y = 84.8 and 124.2 um:

.. code-block:: text

   5_2_route_drc.rpt  Short  g_bank[0].u_arbiter.tag_next[20] / net17008  (44.635, 100.890) M2
                      Short  _05488_ / VSS                                  (44.727, 98.803)  M3
                      Short  VSS / net17309                                 (44.720, 100.428) M4
                      Short  event_data[222] / VSS                          (44.720, 100.991) M4
                      Short  _07385_ / _09527_                              (44.635, 95.688)  M2
                      Short  _08919_ / net17342                             (44.635, 94.032)  M2
                      Short  VSS / clknet_leaf_16_..._queue.entry_clk        (44.727, 84.763)  M3
                      Metal Spacing  _03809_ / VSS                          (44.720, 124.212) M4

The power grid database puts one of the M5 VSS straps there, with its via
stack down to the M2 rail at every VSS rail, 0.54 um apart:

.. code-block:: text

   2_2_pdn.odb  VSS via 44.712 44.832 99.337 99.383
                VSS M3  44.727 44.817 99.343 99.377
                VSS via 44.712 44.832 99.877 99.923

The place is the north-west quarter under SM1's pins, the most crowded
part of the router. Global routing's congestion report at the end of the
stage agrees: of its 154 gcells over capacity, 58 lie in the column from
x = 44.46 to 45.03 um, and 42, 21 and 16 in the columns at 55.29, 66.12 and
82.08 um. Each of those columns holds a whole VDD and VSS strap pair (0.19
um apart, 5.4 um pitch), whose two via stacks take M3 and M4 tracks that
horizontal wires need to cross it.

Two ways to clear the markers were tried on spare cores, neither adopted:

- The ECO stage's detailed route with kept wires, on run 31's routed
  database with 64 nets' wires removed (a probe script, three threads). The
  router stopped twice with DRT-1231 on a scan-enable pin of a net that
  kept its wires (event_data[764]_reg/SE, then a queue entry's SE). With
  the wires of all 284 nets that reach an SE pin removed as well, it ran:
  10,859 markers in round 0, 60 after round 8. A route over kept wires
  therefore leaves more than it clears here, and the router's ECO stage
  would have to route every wire again (2 h 38 min in run 46).
- Run 48 (scratch, from synthesis with four threads): the VSS straps moved
  to the middle between the VDD straps (2.7 um apart), so that no gcell
  holds both stacks. The pin placement's keep-outs then count each strap
  on its own. The first global route leaves 151 overflows against run
  42's 213, and the overflowed gcells gather in other columns (x = 74.10,
  55.29, 76.38 and 44.46 um hold 44, 35, 22 and 10 of 131), each of them
  again at a single strap's stack.

Run 48 ends global routing better on every figure than runs 42 and 46:

.. code-block:: text

   5_1_grt.log  [INFO RSZ-0038] Inserted 3867 buffers in 2702 nets.
                worst slack max -26.9   tns max -69.8   worst slack min 4.9
                utilization 55.7% (target 52%): 69271 cells of 10185.6 um2

==============================  ============  ============
Figure at the end of GRT        Run 46        Run 48
==============================  ============  ============
First global route overflow     213           151
Gcells over after repair        154           95
Setup WNS                       -50.0 ps      -26.9 ps
Setup TNS                       -0.62 ns      -0.07 ns
Hold WNS                        -4.4 ps       +4.9 ps
Utilization                     55.9%         55.7%
==============================  ============  ============

The committed flow takes the spread straps. Run 48 has not been routed,
and its utilization is still over the own window.

The router's ECO stage was also tried on run 46's routed database with
the stage enabled (scratch, seven threads), to see whether a repair after
the detailed route could take back its setup loss. It stopped in its
first round of setup repair, as it had on run 31's database:

.. code-block:: text

   5_3_eco.log  [INFO RSZ-0038] Inserted 320 buffers in 313 nets.
                0* | ... | -149.795 | -8387.5 | -28368.7 | 1007 | u_park.u_access_gate.u_icg/ENA
                [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

With the incremental global route left out (the stage then has to route
every net again in any case), the same repairs ran to the end in 13
minutes and estimated -63.5 ps of setup and +1.3 ps of hold, before any
routing. That variant of the stage is not in the flow yet.

