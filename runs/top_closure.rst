.. ============================================================================
.. top_closure.rst: top sign-off, port buffers and power grid
.. ============================================================================

=====================================
Runs 25 to 29: top sign-off and fixes
=====================================

1 Run 25: sign-off of run 23
============================

Run 23's layout went through ``signoff run signoff/wam_top.toml -j 6
--record``. The run ended after 21 minutes with exit status 137: the kernel's
out-of-memory killer had stopped sign-off's own Python process at 39.9 GB of
resident memory (``Out of memory: Killed process 30167 (python3)
total-vm:47608816kB, anon-rss:39912288kB``), while its drc and mutants
checks were running and a second sign-off run (``--only ir``) and a Yosys
run shared the 48 GB machine. An earlier run on the same layout had ended
the same way. The checks that had finished are listed below.

==============  =======  ==============================================================
Check           Result   Figure
==============  =======  ==============================================================
placement to    pass     placement, size, structure, equiv, design, grid, routing,
sdc                      crossings, bench, slack (45 items), corners, macros, gatesim,
                         power, coverage, rtl, exceptions, constrained, sdc
electrical      open     3 pins over the 320 ps slew limit at SS (362.0 ps at
                         l2_out_sector[13]_reg/D); 1,921 ports meet a partition pin with
                         no top buffer
clocks          open     7 of 1,202 clock pins over 60 ps at TT (66.9 ps)
ir              open     2.46% on VDD and 6.91% on VSS at u_bank1
drc, lvs,       not run  the run was killed first
mutants,
levels, goals,
record
==============  =======  ==============================================================

2 Static drop at the top
========================

Sign-off's drop analysis (``--only ir``, run 23) gives each hardened
partition to the solver as one instance carrying the partition's power from
its own run (43.27 mW a bank). Its voltage file puts the bank's node at the
middle row of the block, and its current file shows where that power enters
the grid: about 5 mA into each of bank1's 12 VSS straps on M5 at y = 88.56
um, which then runs along the 0.12 um strap to the nearest M8 pair of its
net.

.. code-block:: text

   VSS  u_bank1  M1  111.8800  88.5640  0.048402        (48.4 mV, 6.91%)
   VDD  u_bank1  M1  111.6880  88.5600  0.682795        (17.2 mV, 2.46%)
   M5,82.1800,88.5640 ... 5.75e-03 A   (one of 12 VSS straps, 4.7 to 5.8 mA each)

The VDD pair of M8 straps passes over that row and the VSS pair does not,
which is why the VSS figure is nearly three times the VDD one. A bank draws
its current along the whole height of its straps through its own rails, so
this concentration does not happen in the layout. A scratch OpenROAD session
with the same solver and layout read 47.7 mV at bank1 with the power placed
as sign-off places it, and 2.1 mV with the same 43.27 mW shared over the
144 M5 vias that the top's grid lands on bank1's VSS straps. The item is
listed with a reason that starts with 'tool:'. No own check stands in yet:
the same scratch session read drops along the row under the router up to
50 times sign-off's, and that difference was not resolved, so it is not used
as a check.

Sign-off's second worst VSS node was a top cell, clkbuf_7_14__f_clk, at
22.1 mV (3.2%), in the row just below the router. Its upper rail, the VSS
rail at the edge of the router's placement halo, had no via to the M5 straps
across the router's width: the grid over the blocks kept the whole 1.08 um
placement halo clear, and the straps stopped 0.5 um short of that rail. A
count of the vias on the rail over x = 165 to 300 um gave 1 (M1 to M2 only),
against 76 via stacks on every other rail of that stretch.

3 Run 26: buffers at the SM ports
=================================

Sign-off asks for a buffer at every port, and run 23's SM ports met the
router's pins with no row between (the router's north edge stood 2.16 um
from the die's, one core margin and one placement halo). The die stays 466.56
by 155.52 um, since its area is a sign-off goal: the channel between the strip
and the block row shrinks from 5.4 to 2.16 um, and the row moves down by
3.24 um, which leaves a band of 5.4 um between the router and the north edge
(12 rows over the router). Each SM port then gets an input or output buffer
from ``buffer_ports`` like every other port, and hold repair may use its nets
again.

The power grid had to follow. The band's M5 straps reached no M8 strap of
their own net, and pdngen stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (152.7120, 151.2960) - (190.6320, 154.4490) on M5 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

The M8 pairs (1.6 um straps 1.6 um apart at a 10.8 um pitch) need 4.8 um,
and the band's rows give 3.24 um. Pairs of 1.4 um straps 0.4 um apart still
left channels over the banks without VDD; pairs of 1.2 um straps 0.4 um
apart, offset so that one pair lies in the band, passed, and the pitch stays
10.8 um.

The table below sets run 26 against run 23 at each stage. Run 23 was built
on router views written from the router's global-route database, and runs 26
and 27 on its routed views (run 22), whose SM input paths are slower.

==================  ==================  ==================
Stage               Run 23              Run 26
==================  ==================  ==================
Placement           +187.6 ps           +147.1 ps, 2,217 input and 588 output buffers
Clock tree          +104.9 / +10.1 ps   -6.2 / +9.1 ps, 719 hold buffers
Global route        +39.1 / +9.4 ps     -75.9 / +5.3 ps, 0 overflow
Detailed route      0 markers           0 markers (35 minutes)
==================  ==================  ==================

The setup misses from the clock tree on are SM inputs into the router, whose
view gives their pins 102.7 ps of setup (sm0_park_valid). The top's share of
such a path is the port, its buffer and the wire, about 30 ps of the 100 ps
that it has.

The ECO stage then ran for the slew and clock-slew misses of run 23. It
repaired 33 slew misses and sized the clock drivers (50.6 ps at TT, against
the ECO's own 55 ps target), and routed every signal wire again. That route
went from 6,200 markers to 91 in 24 rounds (100 minutes) and then rose to
412, and the run was stopped there.

4 Run 27: rails beside the blocks, and no ECO
=============================================

Run 27 starts again from the power grid, which now keeps 0.5 um from the
blocks in place of the full 1.08 um placement halo. The VSS rail under the
router then has 76 via stacks to M5 over x = 165 to 300 um, as every other
rail there has, where run 26's power grid still had none. Its placement,
clock tree and global route came out as run 26's (+147.1, -6.2 / +9.1 and
-73.8 / +4.1 ps), and its detailed route ended with no marker in 1,593 s.

An ECO that keeps the wires of the untouched nets was tried in place of the
full route: the detailed router stopped on a kept net.

.. code-block:: text

   Error: checkConnectivity break, net ahb_hsize[0]
   run time 814 s, exit status 139

The top therefore passes the ECO stage over, and run 27's final database is
the routed one:

.. code-block:: text

   6_final.log   worst slack max -32.6   tns max -44.7   worst slack min 6.6
                 utilization 85.7% (no target): 65901 cells of 14703.9 um2

Both setup misses are SM inputs into the router (sm0_park_valid -32.6 ps,
sm3_snp_valid -12.0 ps), timed through the router's view.

5 Own checks on run 27
======================

Flat timing (``make -j 3 flat-timing``) read run 27's top with the bank of
run 19 and the router of run 22. The table below gives its figures.

==============  =============  ============  ===============================================
Mode, corner    Setup WNS      Hold WNS      Port budgets
==============  =============  ============  ===============================================
func, SS        -252.7 ps      -15.7 ps      4 router SM inputs miss, worst sm2_snp_data[115]
                                             at 559.5 ps against 500 ps
func, FF        +127.8 ps      -10.2 ps      sm2_snp_data[115] misses, 511.8 ps against 500 ps
bist, SS        -252.7 ps      -15.7 ps      as func
bist, FF        +127.8 ps      -10.2 ps      as func
shift, SS       +2,114.9 ps    -20.9 ps      met
shift, FF       +2,291.0 ps    -11.8 ps      met
==============  =============  ============  ===============================================

The four SM inputs now pass the top's BUFx2 port buffer, which drives the
router's own input wiring from the pin. In run 24 sm2_snp_data[115] had 24.6
ps of its budget left; the top's own timing, which sees only the pin's
capacitance in the router's view, does not show the difference. The hold
misses start at the top's scan and L2 inputs (scan_in[56] into
bank_bist_cmp[1]_reg at SS, l2_in_data[254] into tap_data[254]_reg at FF),
whose registers flat timing clocks 110 ps and 63 ps after the mean arrival
from which their input delays count. Neither was traced further.

BIST on the routed netlists of all levels (``make GATE_STAGE=6_final
bist-netlist``) passed as before: 2,680 cycles, faults in macros 22 and 36
named, and the hidden-fault case fails as it must. The scan order and the
scan shift simulation (``make SCAN_STAGE=6_final scan-order scan``) pass on
the top's 58 chains (29,147 flops with the partitions', 596 shift cycles),
and the top's own target checks pass (outline 3.00:1, widest channel 11.34
um, only repeaters, taps and fill in the channels, no SLVT, chains of at
most 564 flops).

6 Sign-off of run 27
====================

A whole run (``signoff run signoff/wam_top.toml -j 6 --record``), alone on
the machine, was killed by the out-of-memory killer 24 minutes in, once it
had passed sdc: sign-off's Python process grew from 11 GB to 47 GB in
90 seconds (``Killed process 11727 (python3) total-vm:56596632kB,
anon-rss:47188948kB``). Before that it had found two faults of the
configuration, which were then fixed:

- crossings: the hclk scan chain now ends on an access index flop, since the
  chain is stitched by placement, so the entry that named access_wdata
  matched nothing and the qualified entry took the path. The 'other' entry
  now names access_index and comes first (``--only crossings``: 10 of 10
  items pass).
- the pending rows for slew and clock slew matched nothing: without the
  ECO, run 27 has no slew miss and no clock pin over 60 ps at TT, and sign-off
  asks for a row under which nothing fails to be removed.

The checks were then run in three parts. The table below gives the
results.

==========================  ==============================================================
Part                        Result
==========================  ==============================================================
every check but drc, lvs    PARTIAL: 24 pass; open ir (5.95% VDD, 7.90% VSS at u_bank1),
                            slack (-37.4 ps, 2 SM inputs into the router), levels (the
                            router's own run); electrical (every port buffered) and clocks
                            pass
drc (1,471 s)               FAIL: 486 M6.W.2 markers in the top's power via stacks, 696
                            markers of 10 rules inside the router's area, in 151 of 752
                            windows
lvs                         killed: its Python process reached 37.2 GB beside one flow
                            run (11.6 GB) and was stopped by the kernel, growing as the
                            whole run's had, at 4 to 6 GB every 10 seconds
==========================  ==============================================================

The M6.W.2 markers stand at every crossing of an M5 strap and an M8 strap:
a stack from M5 to M8 lands on M6 with a shape as tall as the 1.2 um M8
strap, and the deck allows M6 0.64 um at most. Run 23's 1.6 um straps had
the same fault, which no earlier sign-off run reached.

7 Run 28: narrower M8 straps
============================

Run 28 (a scratch clone) keeps run 27's flow but for the M8 straps: 0.544 um
wide, 0.4 um apart, at a 5.4 um pitch (offset 5.12 um, so that one pair
still lies in the band), which keeps the M8 metal of run 27 and makes each
stack's M6 landing no taller than the deck allows. Its placement and clock
tree came out as run 27's, its global route at -78.1 / +4.7 ps, and its
detailed route ended with no marker in 1,991 s; the final report read
-35.4 / +5.7 ps.

Flat timing on run 28 misses the same four SM input budgets (553.8 ps at
worst) and misses hold by more than run 27: -21.0 ps at SS, -20.5 ps at FF
(TNS -1,090.5 ps) and -28.7 ps in shift at SS. Its drc (``--only drc``,
1,530 s, the same 151 windows) found no M6.W.2 marker; the 696 markers in
the router's area remain, in the same 10 rules. Its other checks ran in the
scratch clone, which holds no sign-off report of the partitions, so sign-off
counted no partition power there (12.4 mW in all, against 217.3 mW in run
27) and its drop and levels figures do not count; slack (-43.6 ps on 3 SM
inputs into the router), electrical, clocks and crossings came out as in run
27. With the partitions' reports copied into the clone, ``--only ir`` read
6.28% on VDD and 6.41% on VSS at u_bank1, so the denser M8 straps do not
change the drop that sign-off's model gives. The flow keeps run 27's
settings for now, since run 28's BIST and scan were not repeated and its
flat hold is worse; the narrower straps are the next change of the top's
grid.

8 Own check of the static drop on run 27
========================================

Sign-off's drop analysis and a plain OpenROAD session agree when they are
given the same inputs. With run 27's final database, sign-off's instance
powers (power/instances.tsv and each partition's own run), M7's 0.401
ohm/sq on M8 and M9 and the M9 pins as sources, analyze_power_grid gave
sign-off's voltages within 0.02 mV at every instance (VSS at u_bank1 55.34
mV against 55.32 mV, at 0.7 V). The differences between the two models come
from their inputs, and the table below gives the effect of each when it is
changed alone on VSS of run 27.

======================  ==============================================================
Input                   Effect on the drop
======================  ==============================================================
M8 and M9 resistance    The database has none, since the kit's RC file stops at M7,
                        and analyze_power_grid stops on it (PSM-0021), so every
                        session must set them. set_layer_rc with 8.4e-3 and 8.9e-3
                        gives 0.336 and 0.356 ohm/sq once the kit's Liberty is read
                        (its resistance unit is the kilohm) and 3.4e-10 ohm/sq in a
                        session without Liberty. At 0.336 and 0.356 ohm/sq u_bank1
                        reads 54.42 mV and clkbuf_clk_trunk_u_bank0 7.86 mV in place
                        of 55.34 and 7.99 mV.
Vias                    The database holds the kit's V1 to V8, as sign-off does. V9
                        has none and carries no current.
Sources                 FULL, BUMPS and STRAPS give the same voltages. The M9 pins
                        are the sources, and the current along an M9 strap is below
                        1e-14 A, so the M9 resistance does not enter.
Top cells' power        report_power with the default activity gives 9.92 mW against
                        the workload's 12.41 mW. Under the router a cell moves by up
                        to 1.9 times (clkbuf_clk_trunk_u_bank0 7.99 to 12.14 mV), in
                        the band north of the router down to 0.2 times.
Partitions' current     Spread along the M5 straps, the powered cells under the
                        router move by less than 1.1 times and those beside it by up
                        to 3.1 times (hold7538 0.098 to 0.308 mV). Cells without
                        power in the channels beside the blocks go from 1 to 9 uV to
                        0.26 to 0.52 mV, 50 to 500 times.
A partition twice       With its power on the instance and on its straps, the top's
                        drop at the straps doubles (8.9 to 17.9 mV on VDD at 0.63 V).
======================  ==============================================================

The ratios of 50 and more are found only at nodes whose sign-off figure is a
few microvolts, all of them fillers, taps and edge cells in the channels.
They come from where the partitions' current enters the grid. Sign-off's
model loads only the M8 pair nearest the middle row of each block, the
spread one loads every pair over the block, and the rows in the channels
hang on the same pairs. On run 27 no input moves a powered cell under the
router by more than 1.9 times. The readings of section 2 were taken on run
23, whose sign-off output has since been replaced, so they were not
repeated.

8.1 The check
-------------

``make ir-top`` runs scripts/ir_top.tcl in OpenROAD on the top's final
database and the sign-off reports beside it (IR_BUILD names the folder that
holds both). The top's own cells draw their power from sign-off's run of the
top. Each partition's power from its own report.json is spread along its M5
supply pins in proportion to strap length, with one load at every rail of
the net (0.54 um apart), and the pins become plain wires of the net, so
that the top's via stacks to them carry the current. M8, M9 and V9 take
M7's and V8's resistance, and each net is fed over its M9 pins, since
signoff/wam_top.toml has no [power] table. The supply is 0.63 V from the SS
corner, since the configuration sets no [power] corner, so every current is
11% above sign-off's at 0.7 V. The check fails when the top's worst drop on
a rail is over 2% of the supply, when a partition's own figure in its
report is over 1%, or when the top's worst and the worst partition's figure
add to more than 3%. A missing report, an unread figure, a key of [power]
other than the corner and the mode, or a tool error fails it too.

``make ir-top-cases`` runs the check with every partition's power doubled
(tests/cases/ir_doubled_partitions.tcl), and passes only when top/VDD fails.
The case fails top/VDD at 2.848%, top/VSS at 2.121% and sum/VDD at 3.764%,
as it must.

8.2 Result on run 27
--------------------

The check ran read-only on hard links of run 27's final database and its
sign-off output (76 s, 1.0 GB of memory), and passes.

.. code-block:: text

   PASS  top/VDD      1.453 % (at most 2), 9.15 mV at place5409 (219.6720, 18.0900)
   PASS  sum/VDD      2.369 % (at most 3): top 1.453 % and the worst partition's 0.916 %
   PASS  top/VSS      1.410 % (at most 2), 8.88 mV at clkbuf_clk_trunk_u_bank0 (229.0680, 2.7000)
   PASS  sum/VSS      2.219 % (at most 3): top 1.410 % and the worst partition's 0.810 %
   IR TOP PASS

The table below sets sign-off's figures against the check's node by node.
The middle column is the check's model at sign-off's 0.7 V, the last the
check itself at 0.63 V. A partition's sign-off figure is that of the node
where the solver feeds its power, and the check's is the worst of its loads,
at the end of a strap above its last M8 landing (y = 148.8 um).

====  =============================  ==================  ========  ==========  ===========
Net   Node                           Place (um)          Sign-off  Spread,     Check,
                                                         (mV)      0.7 V (mV)  0.63 V (mV)
====  =============================  ==================  ========  ==========  ===========
VDD   u_bank1                        block               41.67     8.00        8.89
VDD   u_router                       block               13.07     2.54        2.83
VDD   place5409                      (219.67, 18.09)     8.24      8.24        9.15
VDD   clk_u_bank1_delay6683          (150.58, 38.61)     1.10      1.22        1.35
VSS   u_bank1                        block               55.32     6.01        6.68
VSS   u_router                       block               18.45     1.98        2.20
VSS   clkbuf_clk_trunk_u_bank0       (229.07, 2.70)      7.99      7.99        8.88
VSS   clk_u_bank1_delay6683          (150.58, 38.88)     2.71      2.97        3.30
VSS   hold7538                       (149.28, 26.46)     0.098     0.308       0.342
VSS   PHY_EDGE_ROW_522_3_Right_3035  (157.95, 142.02)    0.001     0.283       0.314
====  =============================  ==================  ========  ==========  ===========

The top's worst nodes on both rails lie in the strip south of the router,
where one M8 pair serves rows up to 9 um away over the 0.12 um M5 straps,
and the partitions' current does not reach them. Over the banks the top
adds 8.9 mV on VDD and 6.7 mV on VSS.

8.3 Limits of the check
-----------------------

- A partition's own figure is a share of its own run's 0.7 V supply. On 0.63
  V the bank's 6.41 mV would be 1.02%, and the sums in millivolts would be
  15.57 mV on VDD (2.47%) and 14.55 mV on VSS (2.31%).
- The sum adds the top's worst node anywhere to the worst partition's figure,
  which bounds the drop from above.
- The powers are those of sign-off's typical corner, divided by the SS
  supply. No power at SS was computed.
- The loads are spread evenly along each strap, while a bank draws 33.3 of
  its 43.3 mW in its SRAMs, whose current enters the straps over the macros.
- The reports are matched to the database by instance name only, so a stale
  report of the same netlist is not found.
- Run 28's grid (0.544 um M8 straps at 5.4 um) was not analysed. The check
  finds the straps and pins by query, so it runs on a new grid unchanged.

9 Run 29: narrower M8 straps, SM input buffers and clock layers
===============================================================

Run 29 builds the top again from the floorplan on run 19's bank and run
22's router, as run 27 did, with three changes of its settings: run 28's M8
straps, a BUFx6f at every SM input in place of the BUFx2 that buffer_ports
gives, and clock nets routed on M4 to M7 and estimated on M4 in place of
M2 to M7 and M7. It was built in a scratch clone at commit 4eec7fa, before
the router's wake decode change, and its checks ran on that commit's
sign-off configuration and on the current flat timing, BIST and scan
scripts.

9.1 Power grid
--------------

The M8 straps are 0.544 um wide, 0.4 um apart, at a 5.4 um pitch and an
offset of 5.12 um, so that one pair still lies in the band north of the
router. The other via rules of the kit's notes were set against the flow.
The top has no M6 or M7 straps, so no connection between those two layers
exists to take a cut pitch. The stacks from M5 to M8, in the core grid and
in the grid over the blocks, pass V6 at a cut pitch of 0.078 um, and the
connection from M8 to M9 has 0.114 um, as the notes give. pdngen built the
grid with no warning, and run 29's drc found no M6.W.2 marker and no judged
marker outside the router's area.

9.2 SM input budgets
--------------------

In run 27 the four router SM inputs that missed their budget in flat
timing are the nets whose wire inside the router, from its pin to its own
input buffer, is longest. The router's SPEF gives 32.1 fF on
sm2_snp_data[115] and 24 to 27 fF on the other three, where the median of
the 1,772 SM input nets is 1.3 fF. The router's view shows only the pin's
capacitance, so the top's flow kept a BUFx2 there. The path in run 27's
flat timing at SS:

.. code-block:: text

    Cap   Slew  Delay   Time   Description
   32.8  219.3   66.9  975.4 ^ input1484/Y (BUFx2_ASAP7_75t_L)
    9.7   71.6  166.8 1142.2 ^ u_router/input1513/Y (BUFx2_ASAP7_75t_L)

A flat session on run 27's views with the four port buffers swapped gave
the arrival at the router's first cell against the 500 ps budget in the
table below. About 82 ps of it is the router's own wire, which no top cell
removes.

========  ==================  ==================
Cell      sm2_snp_data[115]   sm2_snp_data[108]
========  ==================  ==================
BUFx2     559.5 ps            523.7 ps
BUFx4f    522.6 ps            494.9 ps
BUFx6f    511.7 ps            486.6 ps
BUFx12f   505.3 ps            483.0 ps
========  ==================  ==================

The SM ports stand over the router's own SM pins, 5.4 um away across the
band, and sign-off's path through sm0_park_valid shows 0.9 ps of wire
between the buffer and the router's pin. The buffers are therefore left
where global placement puts them, and only their cell changes: after
buffer_ports, global_place.tcl gives each input port that a pattern of the
level's port_buffer_cells matches the cell named there. A first trial with
BUFx12f at the snoop data inputs filled 79% of the band over the router.
Its placement's worst path, an L2 input, kept +70.3 ps, where run 29's
placement has +155.0 ps, and its first global route had not ended after 22
rounds of congestion repair (19 minutes) with the clock nets on M4 and M5,
nor after 15 rounds with them on M4 to M7, where run 27's ended after 17
rounds in 2:52. It was stopped, and every SM input takes a BUFx6f.

9.3 Flat hold
-------------

The registers behind the hold misses are not late in the top's own tree.
On run 27's routed database, with its SPEF, the top's 1,133 clk registers
arrive between 510.1 and 532.1 ps at SS (mean 518.3 ps), bank_bist_cmp[1]_reg
at 519.3 ps and tap_data[254]_reg at 524.3 ps. Flat timing, however, counts
the input delays from the register nearest the mean of all 29,184
registers, and 96% of them are the partitions'. The partitions' flops come
well ahead of the top's registers, where the flow aims for 10 ps. The table
below gives the mean of each group's early and late arrivals in flat
timing, against the top's registers.

============  ==================  ==================
Registers     Run 27, SS / FF     Run 29, SS / FF
============  ==================  ==================
top, mean     518.3 / 319.9 ps    487.2 / 296.0 ps
u_router      -44.0 / -26.7 ps    -15.3 / -5.1 ps
u_bank0       -82.6 / -49.6 ps    -93.8 / -48.2 ps
u_bank1       -32.4 / -19.6 ps    -37.5 / -19.3 ps
u_bank2       -37.6 / -23.1 ps    -29.9 / -12.8 ps
u_bank3       -29.6 / -3.6 ps     -73.1 / -32.1 ps
all           -43.1 / -24.2 ps    -37.8 / -17.1 ps
============  ==================  ==================

The partitions' branches are balanced at the clock tree stage on clock
wires estimated on M7. In run 27 routing put 3,922 of the 6,377 um of
clock wire on M2 and none on M7, so the register tree came 31.5 ps (SS)
and 29.2 ps (FF) later than its estimate, while the router's branch moved
by 3 ps. Bank0's trunk took M6 for 138 um and came 7 ps early, and bank3's
took M4 for 158 um and came 43 ps late. Run 29 routes the clock nets on M4
to M7, the kit's own lowest clock layer, and estimates them on M4. Its
register tree came within 7.5 ps (SS) and 6.6 ps (FF) of the estimate, and
the router is now 15.3 ps ahead at SS and 5.1 ps at FF. Bank0's and bank3's
trunks, however, both took M6 for 156 um, so those two banks came 39 and 24
ps earlier than their estimate on M4, and flat hold at SS did not improve.
Clock nets on M4 and M5 alone keep the trunks on the estimate's layer, and
run 32 (section 9.5) tests that range on run 29's placement.

9.4 Results
-----------

Run 29's placement came out at +155.0 ps, its clock tree at -4.1 / +9.3 ps
with 664 hold buffers, its global route at -20.9 / +8.9 ps with 0 overflow
and 46 hold buffers (run 27: 202), and its detailed route ended with no
marker in 1,952 s. The final report reads:

.. code-block:: text

   6_final.log   worst slack max -4.3   tns max -4.3   worst slack min 5.4
                 utilization 85.7% (no target): 66210 cells of 14703.9 um2

Sign-off ran in two parts, every check but drc and lvs
(``--only lock,design,...,record``) and drc alone (``--only drc``):

.. code-block:: text

   SIGNOFF FAIL wam_top (not signed off): 23 passed; failed: clocks, record;
   open: ir, slack, levels; not applicable: frozen, antenna, rebuilt, faults;
   not run: drc, lvs
   fail setup/func/SS: -0.007412 ns (at least 0), sm0_park_valid to
        u_router/sm0_park_valid; 1 of 6366 endpoints miss
   fail slew/func/TT: 61.321 ps (at most 60), bank_bist_addr[23]_reg/CLK;
        3 of 1202 pins over
   OPEN  drc          3 of 12 items passed, 3227 s
   fail rule/M4.S.2: 340 of 'Min. horizontal spacing between M4 : 40nm'
   fail rule/M4.AUX.3: 123 of 'M4 may not bend'
   note: the deck ran on 151 of the die's 752 windows

The table below sets run 29 against run 27.

==============================  ================================  ================================
Figure                          Run 27                            Run 29
==============================  ================================  ================================
Flow, final report              -32.6 / +6.6 ps                   -4.3 / +5.4 ps
Sign-off setup, SS              -37.4 ps, 2 SM inputs             -7.4 ps, sm0_park_valid
Sign-off hold, FF               +6.6 ps                           +7.6 ps
Clock slew at TT                51.9 ps, every pin                61.3 ps, 3 of 1,202 pins over 60
drc                             486 M6.W.2, 696 in the router     no M6.W.2, 705 in the router
Static drop (sign-off's model)  5.95% VDD, 7.90% VSS              6.28% VDD, 6.41% VSS
Static drop (own check)         1.45% VDD, 1.41% VSS              0.89% VDD, 1.03% VSS
Flat SM inputs, SS / FF         559.5 / 511.8 ps (500 ps)         490.7 / 481.7 ps, met
Flat port misses, SS / FF       23 / 8                            20 / 15
Flat hold, func SS / FF         -15.7 / -10.2 ps                  -19.1 / -8.6 ps
Flat hold, shift SS / FF        -20.9 / -11.8 ps                  -33.6 / -15.8 ps
Flat setup, SS                  -252.7 ps (router)                -252.7 ps (router)
BIST on the routed netlists     2,680 cycles                      2,680 cycles
Scan shift and targets          pass                              pass
==============================  ================================  ================================

The drc markers are 705 of 9 rules (M4.S.2 340, M4.AUX.3 123, M4.S.1 86,
V4.S.1-2-3 85, M5.S.2 52 and four rules on M3 and V3 with 19), all inside
the router's area, where run 27 had 696 of 10 rules. BIST on the routed
netlists (``make GATE_STAGE=6_final bist-netlist``) passed in 2,680 cycles
as in RTL, named the faults in macros 22 and 36, and failed the hidden-fault
case as it must. The scan shift (``make SCAN_STAGE=6_final scan-wam_top``)
passed on 58 chains of 29,147 flops in 596 shift cycles, and the top's
target checks passed (outline 3.00:1, widest channel 11.34 um, only
repeaters, taps and fill in the channels, no SLVT, chains of at most 564
flops).

The own drop check (``make ir-top``, section 8.1) ran on run 29 with its
sign-off reports and passes, with less drop than on run 27 (section 8.2)
on the denser M8 straps:

.. code-block:: text

   PASS  top/VDD      0.886 % (at most 2), 5.58 mV at clkbuf_clk_trunk_u_bank3 (229.9320, 2.4300)
   PASS  sum/VDD      1.802 % (at most 3): top 0.886 % and the worst partition's 0.916 %
   PASS  top/VSS      1.030 % (at most 2), 6.49 mV at FILLER_3_4237 (229.9860, 2.1600)
   PASS  sum/VSS      1.839 % (at most 3): top 1.030 % and the worst partition's 0.810 %
   IR TOP PASS

The SM input budgets now hold in every mode, and the top's own setup miss
shrinks to 7.4 ps on one SM input, since the router is clocked 29 ps
later against the top's registers at SS. Four results are worse than run
27:

- The clock slew at TT misses on 3 pins of clknet_7_89__leaf_clk, a leaf
  net whose BUFx24 drives 4 registers over 82 um, where run 27 passed at
  51.9 ps. The ECO stage, whose clock sizing holds 55 ps at TT, is passed
  over at the top.
- Flat hold is 3.4 ps worse in func at SS, 12.7 ps in shift at SS and 4.0
  ps in shift at FF, since bank0 and bank3 are clocked earlier (section
  9.3).
- For the same reason the scan inputs of bank0 and bank3 miss at FF too, 15
  ports against 8.
- drc finds 705 markers inside the router's area against 696. The 9 more
  were not traced.

The grid change stays, since it removes the 486 M6.W.2 markers and none of
the four is in the grid. Sign-off's record check fails on the cell area
(1,268.4 um2 against 1,166.1, the BUFx6f buffers) and on the setup slack,
which moved from -37.4 to -7.4 ps. runs/signoff.csv was not rewritten.

9.5 Run 32: clock nets on M4 and M5
-----------------------------------

Run 32 repeats run 29 from its clock tree database with the clock nets
routed on M4 and M5 alone. Its first global route ended after 4:06 with no
overflow, the route stage at -26.5 / +10.0 ps with 47 hold buffers, and the
detailed route with no marker in 2,100 s. The final report reads -4.1 /
+5.1 ps. Every partition's trunk now runs on M4 (bank0 157 um, bank3 158
um), and flat timing on its final netlists (func and shift, SS and FF)
gives the figures in the table below.

==============================  ====================  ====================
Figure                          Run 29                Run 32
==============================  ====================  ====================
Flat hold, func SS / FF         -19.1 / -8.6 ps       +9.2 / -4.1 ps
Flat hold, shift SS / FF        -33.6 / -15.8 ps      -1.3 / -6.0 ps
sm2_snp_data[115], SS / FF      490.7 / 481.7 ps      501.4 / 489.7 ps
Flat port misses, SS / FF       20 / 15               24 / 8
==============================  ====================  ====================

Hold at SS is met in func, and every hold figure improves, but
sm2_snp_data[115] misses its budget again by 1.4 ps at SS, and the scan
inputs of bank1 (3) and bank2 (1) join the misses there. The partitions'
mean arrivals were not measured on run 32. Sign-off, drc, BIST and
scan were not run on run 32, so the flow keeps run 29's clock range.

9.6 Not run
-----------

lvs and a whole sign-off run were not run, since they do not fit the
machine (section 6). ``make handoff`` and the layout picture were not run
on run 29, and the ECO stage stays passed over. Sign-off of run 32 and a
clock slew repair at the top are the next steps.

10 Run 33: the top on run 31's router
=====================================

Run 33 is the committed top flow (run 29's settings) rebuilt, from
synthesis, on run 19's bank and run 31's router, the first router that
routes with no marker. It ran in a scratch clone with four threads.

.. code-block:: text

   5_1_grt.log    Total  4290625  711714  16.59%  0 / 0 / 0
   5_2_route.log  [INFO DRT-0199]   Number of violations = 0.
   6_final.log    worst slack max 33.2   tns max 0.0   worst slack min 6.8

Sign-off ran in parts again (every check but drc and lvs; power, ir and
levels once the router's own run had ended; drc alone). The table below sets
it against run 29.

==============================  ====================  ====================
Figure                          Run 29                Run 33
==============================  ====================  ====================
Router under the top            run 22 (old RTL)      run 31
Sign-off setup at SS            -7.4 ps               +39.3 ps
Sign-off hold at FF             +7.6 ps               +6.8 ps
Clock slew at TT                61.3 ps, 3 pins       68.2 ps, 15 pins
Port skew                       ---                   18.8 ps
==============================  ====================  ====================

Setup now passes at the top, so its pending row is gone, and electrical,
crossings, equivalence, gate-level simulation, mutants and coverage pass.
Clock slew at TT misses on 15 of 1,202 pins (worst 68.2 ps at
l2_out_data[247]_reg/CLK), since the top passes over the ECO stage that
sizes clock drivers.

The drop under sign-off's model stays at 6.28% on VDD and 6.41% on VSS at
u_bank1 (the 'tool:' row), and the own check (``make ir-top``) gives the
top's share as 0.84% on VDD and 0.85% on VSS of 0.63 V, 1.76% and 1.66% with
the partitions' own drops. Power passes, and levels stays open because the
router's own run 31 ended SIGNOFF FAIL (its routing, drc and lvs checks pass,
but their pending rows were stale, and slack, clocks and electrical are
open).

drc alone passes in the 151 of 752 windows that the deck ran (100 minutes
beside other runs): with run 31's router inside, no marker is left, so the
drc row is gone.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 6078 s
           fail pending/*: nothing fails under the pending row wam_top:drc:*: remove the row

BIST on the routed netlists of runs 19, 31 and 33 passes in 2,680 cycles, as
in RTL; the faults in macros 22 and 36 are named, and the hidden-fault case
fails as it must (``make GATE_STAGE=6_final bist-netlist``, 41 minutes).

Flat timing could not run on run 33: it fails on four nets of the router
that carry no parasitics (u_router/delaybuf_1, 4, 6 and 10), the clock
buffers that the input gates' moves left without loads (runs/router_congestion.rst,
section 13). It gives no figure until the router is rebuilt with the script
that removes them.

11 Run 33: lvs alone under signoff 1.6d
=======================================

The top's lvs had never finished: with run 22's router inside, sign-off's
own process grew past 47 GB and the kernel stopped it (section 6). Under
signoff 1.6d, lvs was run alone on run 33 (router run 31, banks run 19),
with nothing else on the machine but the router's global placement, under
``/usr/bin/time -v``:

.. code-block:: text

   signoff run signoff/wam_top.toml --only lvs --out ...
   PASS  lvs          7 of 7 items passed, 1260 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: wam_bank, wam_router
   Elapsed (wall clock) time (h:mm:ss or m:ss): 21:01.71
   Maximum resident set size (kbytes): 11149356

The check traces the top's metal to the pins of the partitions and cells,
and takes each partition as checked in its own run (the router's run 31
and the bank's run 19 both pass lvs). Its peak was 11.1 GB in 21 minutes,
so the 'tool:' row for lvs is gone. A whole sign-off run of the top has
still not been tried, because drc alone took 100 minutes (section 10).

12 Runs 35, 37 and 38: clock slew at the top
============================================

Run 33 missed the clock slew limit of 60 ps at TT on 15 of its 1,202 clock
pins (68.2 ps at l2_out_data[247]_reg/CLK). All 15 hang on three leaf nets
of the L2 channel's strip at the south edge, each driven from one end by a
BUFx24, the largest clock buffer, so the ECO's driver sizing could not help
(run 35's first attempt reached the ECO stage and was stopped there):

.. code-block:: text

   clock driver clkbuf_7_101__f_clk stays BUFx24_ASAP7_75t_L, the largest of its family
   clkbuf_7_101__f_clk  6 pins  x 252.3 to 320.0 um   y 15.4 to 19.2 um
   clkbuf_7_108__f_clk 10 pins  x 256.6 to 308.7 um   y 10.8 to 18.4 um
   clkbuf_7_109__f_clk 12 pins  x 256.2 to 309.0 um   y 16.2 to 37.8 um

Three fixes were tried from run 33's placement in scratch clones, each on
run 31's router and run 19's banks. The table below gives the clock pins'
worst slew at TT and the clock arrival of the 689 L2 channel registers, both
from the global-route database with global-route parasitics (the
estimate read 88.2 ps where run 33's routed sign-off read 68.2 ps), and the
routed sign-off figures where the run was routed.

==============================  ============  ============  ============  ============
Figure                          Run 33        Run 35        Run 37        Run 38
==============================  ============  ============  ============  ============
Change                          none          repeaters     clusters of   leaf split
                                              over 40 um    20, 40 um     over 40 um
Worst clock slew at TT, GRT     88.2 ps       49.1 ps       320.7 ps      57.8 ps
Pins over 60 ps, GRT            19            0             94            0
L2 registers' arrival, GRT      355 to 389    352 to 413    339 to 435    355 to 388
Clock slew, sign-off            68.2 ps       37.1 ps       ---           43.5 ps
Port skew, sign-off             18.8 ps       58.7 ps       ---           25.8 ps
==============================  ============  ============  ============  ============

Run 35 split each clock net over 40 um with a repeater (repair_clock_nets
-max_wire_length 40) after the tree was balanced. The slew passed, but the
registers behind the repeaters came late, and 7 of the 707 port registers
missed the port-skew window:

.. code-block:: text

   FAIL  clocks       22 of 25 items passed, 918 s
           fail port_skew/func/SS/clk: 0.058659 ns (at most 0.05), l2_out_mask[5]_reg/CLK at 0.4947, mean 0.4361; 7 of 707 port registers over
   FAIL  electrical   16 of 19 items passed, 98 s
           fail slew/func/SS: 1 pins over; worst l2_out_data[222]_reg/D 0.327 ns (at most 0.32)

Run 37 turned on the tree builder's sink clustering (20 sinks within 40 um)
and was much worse, as the settings' note on clustering in the thin strip
expects. Run 38 splits each leaf net that spans over 40 um between its
buffer and a copy of it on the same input net, placed at the centre of the
far half of the sinks (flow/cts.tcl, long leaves). Both halves stay one
level deep, so the L2 registers keep run 33's spread. Six leaves were split:

.. code-block:: text

   long leaf: clknet_7_101__leaf_clk spans 68.9 by 4.1 um, 3 of its 5 sinks move to clkbuf_7_101__f_clk_split
   long leaf: clknet_7_108__leaf_clk spans 52.0 by 7.7 um, 4 of its 9 sinks move to clkbuf_7_108__f_clk_split
   long leaf: clknet_7_109__leaf_clk spans 52.8 by 1.9 um, 5 of its 11 sinks move to clkbuf_7_109__f_clk_split

Run 38 routed with no marker, and sign-off's clock checks pass (clock slew
43.5 ps, port skew 25.8 ps), with setup +39.0 ps and hold +7.2 ps. One data
pin misses the slew limit at SS, as one did in run 35:

.. code-block:: text

   FAIL  clocks       24 of 25 items passed, 841 s
           fail pending/slew/*: nothing fails under the pending row wam_top:clocks:slew/*: remove the row
   FAIL  electrical   16 of 19 items passed, 77 s
           fail slew/func/SS: 1 pins over; worst place5372/A 0.3356 ns (at most 0.32)

13 Runs 39 and 40: the ECO stage at the top
===========================================

Run 39 takes run 38's routed database through the ECO stage, which no level
had used (every level's settings passed it over). Its repair cleared the
slew pin, and detailed routing ended with no marker:

.. code-block:: text

   before eco:  worst slack max 41.1  worst slack min 7.2  slew: 1 pins over their limit
   after eco, extracted:  worst slack max 39.7  worst slack min 9.0  slew: 0 pins over their limit
   eco route: 0 violations left (see build/wam_top/5_3_eco_drc.rpt)

Sign-off's slack, electrical and clocks pass on it (setup +39.3 ps, hold
+9.0 ps, clock slew 43.4 ps, port skew 25.9 ps), but its routing check
finds 11,589 markers, nearly all corner spacing on M2 to M5:

.. code-block:: text

   FAIL  routing      5 of 21 items passed, 231 s
           fail rules/Corner_Spacing/M3: 871 in .../routing/violations.txt

The stage wrote its database after extract_parasitics, which drops the
detailed router's patches. The route and final stages write theirs first.
flow/eco.tcl now writes the database ahead of extraction, and copies the
routed database unchanged where it routes nothing. Run 40 repeats the stage
with that fix.

Run 40 repeats run 39's ECO stage with the fixed script. Its detailed route
again ends with no marker, and sign-off's routing, slack and electrical
checks pass (setup +39.3 ps, hold +9.0 ps, no router marker). Its clock
checks were not run again. Run 39's clock figures come from the same repair
and passed. The top's settings now run the ECO stage in place of passing
it over.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 157 s
   PASS  electrical   19 of 19 items passed, 185 s
   PASS  slack        45 of 45 items passed, 185 s

14 Run 40: static drop under signoff 1.6d
=========================================

Sign-off's ir check was run again alone on run 40 under signoff 1.6d
(`signoff run signoff/wam_top.toml --only ir`). It passes on both rails,
where runs 27 to 33 read 5.95% to 7.90% at u_bank1 under earlier versions:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 256 s
           note: static, with ideal supplies: VDD over its 19 pin shapes on M9; VSS over its 19 pin shapes on M9
   ir/VDD.log   Worstcase IR drop: 5.06e-03 V   Percentage drop  : 0.72 %
   ir/VSS.log   Worstcase IR drop: 4.88e-03 V   Percentage drop  : 0.70 %

The drop script's total power in that run was 13.3 mW, the top's own
cells only, since the power check did not run beside it. With the power
check in the same run (run 47, runs/release_build.rst, 216 mW) the figures
are those of runs 27 to 33 (6.28% and 6.41% at u_bank1), so the pass above
does not show the tool's model mended, and the 'tool:' row stands again.

The 'tool:' ir row was removed on this result. The own check (make ir-top) gave
0.84% and 0.85% on run 33 and stays in the repository as a second view of
the top's drop with each partition's current spread over its straps. Only
the ir check was run on run 40 this way. The rest of run 40's checks are
those of section 13.

Flat timing (`make -j 3 flat-timing`) was tried on run 40 with runs 19 and
31 beside it, and failed in every session as on run 33:

.. code-block:: text

   func_SS  FLAT NOTE parasitics: 4 nets unannotated, 0 annotated in part, 913 driver pins on no net
   FLAT_TIMING FAIL: 4 nets lack parasitics and 0 are annotated in part

The four nets are run 31's router clock nets that the input-gate moves left
without loads. The sessions of func and bist were seen to fail this way,
and the rest were stopped.
