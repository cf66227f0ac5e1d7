.. ============================================================================
.. integration.rst: placing and connecting wam_top in the cluster
.. ============================================================================

==========================================
Penpont-WAM integration notes
==========================================

1 Design
========

wam_top is delivered as one hard block in ASAP7, 466.56 um wide and 155.52 um
tall (3.00:1), timed at 1.0 GHz at SS (0.63 V, 100 C). Its core is 464.40 um
by 153.36 um, inset 1.08 um from the die edge (run 56). It holds four
watch-bank partitions and the router partition in one row, with the L2 channel registers
and the top's own logic in a strip along the south edge. The top routes its
signals on M2 to M7, the partitions on M1 to M5, and the power grid takes M8
and M9 over the whole die.

The block is not signed off. The bank is SIGNOFF PASS (run 55). The router
is SIGNOFF OPEN (run 54). It routes with no marker, its routing, drc and lvs
pass, and it meets setup with 7.2 ps of slack and hold with 2.0 ps in every
mode and corner. Its electrical check is open on the slew of 41 pins at SS,
the worst at 613 ps against 320 ps (``bank3_feed_data[217]_reg/D``), and its
clocks check is open on port skew and on one clock pin over the clock slew
limit (section 4.2). The top of run 56, built on them, is SIGNOFF OPEN. It
meets setup and hold in sign-off, its routing, drc, lvs and electrical checks
pass, and its port skew and clock slew are within their limits. Its drc ran
in 151 windows. Its ir check stands as a tool row, and the project's own drop
check stands in for it (section 3.2). Its levels check is open on the router,
whose own sign-off is open. Flat timing across both levels still misses the
hold of the top's L2 inputs and of one SM input into the router, and some
bank scan input budgets, which sign-off lists as pending (section 5). Every
figure below names the run that produced it, and figures that no run has
produced are listed in section 10.

The hand-off views of the top are its GDS, netlist, SPEF, mode SDCs and scan
chain order (``make handoff``). No abstract or timing view of wam_top itself is
written.

2 Pins
======

2.1 Edges and layers
--------------------

Every signal pin is a rectangle 0.3 um deep at the die edge, as wide as its
layer's minimum width. Pins of one group on one layer stand at least two
tracks apart. The table below gives the pins of each edge, the span that the
floorplan settings give them and the span that they took in run 56.

======  =============================  =====  ===================  ===================  ==========
Edge    Ports                          Pins   Span in settings     Span in run 56       Layers
======  =============================  =====  ===================  ===================  ==========
West    ``l2_in_*``                    352    y = 2 to 27 um       y = 2.028 to 26.960  M4, M6
East    ``l2_out_*``                   352    y = 2 to 27 um       y = 2.028 to 26.960  M4, M6
South   clock, reset, AHB-Lite and     208    x = 170 to 310 um    x = 170.316 to       M5, M7
        test pins                                                  309.648
North   ``smK_*`` of the four SMs      1,920  over the router's    x = 161.145 to       M3, M5
                                              own SM pins          303.852
======  =============================  =====  ===================  ===================  ==========

The west and east groups alternate M4 and M6 pin by pin, and the south group
alternates M5 and M7. The SM pins take the layer of the router pin that each
meets, so their positions move with the router's layout. The spans of run 56
rest on the router of run 54.

2.2 South edge
--------------

The south pins are placed in name order. The table below gives their
positions in run 56.

==================  =====  ===================  ==========
Ports               Pins   x in run 56 (um)     Layers
==================  =====  ===================  ==========
``ahb_*``           86     170.316 to 227.536   M5, M7
``clk``             1      228.636              M5
``hclk``            1      228.880              M7
``hresetn``         1      229.548              M5
``rst_n``           1      230.224              M7
``scan_en``         1      230.892              M5
``scan_in[57:0]``   58     231.568 to 269.964   M5, M7
``scan_out[57:0]``  58     270.608 to 308.988   M5, M7
``test_mode``       1      309.648              M7
==================  =====  ===================  ==========

2.3 North edge
--------------

Each SM has 480 pins (snoop, park and wake ports). The table below gives the
span of each SM's pins in run 56.

=====  ====================
SM     x in run 56 (um)
=====  ====================
0      161.145 to 195.180
1      197.253 to 231.420
2      233.361 to 267.420
3      269.505 to 303.852
=====  ====================

3 Power
=======

3.1 Supply pins and straps
--------------------------

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, each running
over the core height (y = 1.071 to 154.449 um in run 56). The chip's grid must
meet them at their positions, on M9 or from above. The table below gives the
straps of the top's grid. The offset is measured from the core's lower left
corner (1.08, 1.08 um) to the centre of the first ``VDD`` strap, and each
``VSS`` strap lies one width plus the spacing beyond its ``VDD`` strap.

=====  ==========  ==========  ============  ==========  ===========  ======================
Layer  Direction   Width (um)  Spacing (um)  Pitch (um)  Offset (um)  Strap centres (um)
=====  ==========  ==========  ============  ==========  ===========  ======================
M5     vertical    0.12        0.072         5.4         0.3          VDD x = 1.38 + 5.4k,
                                                                      VSS x = 1.572 + 5.4k
M8     horizontal  0.544       0.4           5.4         5.12         VDD y = 6.2 + 5.4k,
                                                                      VSS y = 7.144 + 5.4k
M9     vertical    1.6         1.6           25.0        2.0          VDD x = 3.08 + 25.0k,
                                                                      VSS x = 6.28 + 25.0k
=====  ==========  ==========  ============  ==========  ===========  ======================

The settings are those of run 56, which holds 86 pairs of M5 straps, 28 pairs
of M8 straps (k = 0 to 27) and 19 pairs of M9 straps (k = 0 to 18). The top
pair of M8 straps lies in the band between the router and the north edge.
M8 straps of 0.544 um keep the via stacks down to M5 within the deck's M6.W.2
rule, which the earlier straps of 1.2 um broke (run 29).
Under the straps the top's own cells have M1 and M2 rails, 0.018 um wide at a
pitch of 0.54 um. Over the partitions the M8 straps drop to the partitions'
own M5 supply pins. M6 and M7 carry no straps.

3.2 Power and static drop
-------------------------

The static drop of 3% on each rail is shared as 2% for the top and 1% for each
partition. The table below gives sign-off's power and drop figures.

==========  ===  ==========  ========================================================
Level       Run  Power (mW)  Static drop
==========  ===  ==========  ========================================================
wam_bank    55   43.27       0.92% (6.4 mV), within 1%
wam_router  54   30.25       0.33% (2.3 mV), within 1%
wam_top     56   216.33      0.99% on VDD (6.21 mV) and 0.87% on VSS, within 2%
==========  ===  ==========  ========================================================

The top's total holds each partition's power from its own sign-off (43.27 mW
a bank and 30.25 mW for the router, 203.32 mW in all) and 13.01 mW of the
top's own cells. The top's drop is the project's own check (`make ir-top`),
which spreads the partitions' own power along their M5 supply pins (run 56).
With the partitions' own figures the worst sums are 1.90% on VDD and 1.68% on
VSS, within 3%. Sign-off's ir check feeds each partition's whole current into
one row of its straps and reads 6.28% on VDD and 6.41% on VSS at u_bank1
(run 56).

4 Clocks
========

4.1 Ports
---------

The table below gives the clock ports. The two clocks are asynchronous. Every
clock port is timed as driven by a BUFx4_ASAP7_75t_R.

=====  ==========  ==========  ==========  =======================================
Port   func        bist        shift       Drives
=====  ==========  ==========  ==========  =======================================
clk    1.000 ns    1.000 ns    5.000 ns    Partitions, L2 channel, registers, BIST
hclk   2.500 ns    2.500 ns    5.000 ns    AHB-Lite slave and its side of the
                                           register crossing
=====  ==========  ==========  ==========  =======================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode, with 5%
derates on cells and nets. The register crossing is safe against a reset of
one domain alone only while ``hclk`` runs at most half as fast as ``clk``.

4.2 Insertion delay and skew
----------------------------

The table below gives each level's tree as sign-off measured it on the routed
layout. The mean arrival is the average clock arrival at the level's own
register clock pins, and the skew is the spread between the earliest and the
latest of them in the worst mode and corner. The top's figures count its own
registers only, and its skew and slew are the worst of its two clocks.

==========  ===  =====  ==============================  =========  ===============
Level       Run  Clock  Mean arrival SS / TT / FF (ps)  Skew (ps)  Slew at TT (ps)
==========  ===  =====  ==============================  =========  ===============
wam_top     56   clk    439.0 / 330.7 / 268.5           31.0       41.2
wam_top     56   hclk   72.3 / 53.0 / 42.5              ---        ---
wam_bank    55   clk    243.6 / 178.1 / 142.5           53.6       30.5
wam_router  54   clk    351.4 / 258.2 / 205.6           141.2      98.3
==========  ===  =====  ==============================  =========  ===============

The router's port registers stand up to 73.0 ps from its mean at SS
(``sm0_wake_warp[11]_reg``) against the specification's limit of 50 ps, and
330 of its 4,044 port registers are beyond that limit at SS. One of its
12,389 clock pins (``event_data[342]_reg``) has 98.3 ps of slew at TT against
60 ps. Both misses are open in its sign-off of run 54. The top's port registers stand
within 23.5 ps of its mean on ``clk`` and 1.2 ps on ``hclk`` (run 56).

The top's tree gives each partition's clock pin a branch of its own from the
``clk`` port, with delay buffers that aim to bring the partition's flops 10 ps
ahead of the mean arrival of the top's registers, averaged over SS and FF. The
table below gives that balance from run 56's clock-tree stage, before routing.
A partition's flops arrive at its pin arrival plus the insertion delay of its
timing view (bank 224.2 ps at SS and 137.1 ps at FF in run 55, router
324.9 ps and 206.2 ps in run 54).

==================  ===================  ===================
Clock sinks         SS (ps)              FF (ps)
==================  ===================  ===================
top registers       426.0 to 451.8,      258.1 to 275.7,
                    mean 431.8           mean 261.5
u_bank0 flops       422.0                271.0
u_bank1 flops       417.2                255.5
u_bank2 flops       421.4                259.0
u_bank3 flops       401.8                261.8
u_router flops      426.2                264.5
==================  ===================  ===================

The port budgets of section 5 count from the mean arrival of the top's own
registers. The chip's tree must therefore treat the ``clk`` pin as one sink
whose insertion delay is the mean arrival above (439.0 ps at SS in run 56),
and the ``hclk`` pin likewise (72.3 ps).

5 Port budgets
==============

The table below gives the budgets that the top's constraints and its sign-off
limits set on its ports. An input delay is the time that the chip may take
from its clock edge to the pin, and an output delay the time that it needs
from the pin to its capturing edge, both counted from the mean arrival of
section 4.2. The shift column gives the share of the 5.000 ns shift period.

=================================================  =====  ========  ========  =====
Ports                                              Clock  Input     Output    Shift
=================================================  =====  ========  ========  =====
``smK_snp_*``, park requests, ``smK_wake_credit``  clk    400 ps    ---       40%
``smK_park_ready``, ``smK_wake_*`` outputs         clk    ---       400 ps    40%
``l2_in_*``                                        clk    500 ps    ---       50%
``l2_out_*``                                       clk    ---       450 ps    45%
``scan_in``, ``scan_out`` except bit 54            clk    400 ps    400 ps    40%
``scan_in[54]``, ``scan_out[54]``                  hclk   1,000 ps  1,000 ps  40%
``ahb_*``                                          hclk   1,000 ps  1,000 ps  40%
=================================================  =====  ========  ========  =====

The minimum input and output delays are 0 on every port, so the chip's paths
to and from the block must meet hold against the same mean arrival. Every
input is timed as driven by a BUFx4_ASAP7_75t_R and every output into 5 fF, at
every level of the design. The reset pins carry a bound of one period of their
own clock (1,000 ps for ``rst_n``, 2,500 ps for ``hresetn``) and no hold
check. ``test_mode`` and ``scan_en`` are static in each mode, so the chip must
hold them steady while a mode runs. The budgets between the partitions are
given in the Penpont-WAM partition interfaces.

The budgets are not all met. The top's sign-off of run 56 meets them in
every mode, with 72.5 ps of setup slack at SS (``l2_in_id[10]`` into the L2
channel's first register) and 8.9 ps of hold slack at FF. Flat timing of runs
55, 54 and 56 across both levels, in every mode at SS and FF with extracted
parasitics, meets setup with 10.2 ps of slack at SS and finds every SM input
and every router port within its share. It misses hold by 7.6 ps at FF from
the top's L2 inputs into its tap registers (``l2_in_sector[7]`` into
``tap_sector[7]_reg``), and by 4.7 ps at SS and 5.9 ps at FF on the same
paths in shift. In func and bist it also misses hold by 2.4 ps at SS on one
SM input into the router (``sm3_snp_data[105]`` into ``event_data[873]_reg``).
In func at SS flat timing counts the top's inputs from a mean arrival of
375.8 ps, while the tap register of the closest L2 path (``tap_sector[21]_reg``)
is clocked at 465.9 ps and the router's register at 479.5 ps. That mean is
taken over every register of both levels, most of them the partitions' flops,
which the top's partition branches clock ahead of its own registers. In func
and bist 28 bank scan inputs miss their 500 ps share at SS and 7 at FF, the
worst being ``scan_in[1]`` of u_bank3 at 597.6 ps at SS and 528.8 ps at FF.
A share of 250 ps for the scan inputs would leave the top's path room to
reach the banks in time, but the specification holds the scan inputs'
budget at 40% of the period or more.

6 L2 request channel
====================

``l2_out_*`` repeats ``l2_in_*`` two ``clk`` cycles later through two
registers, with no ready and no stall. The registers have no reset, so
``l2_out_*`` is unknown after power-up until ``clk`` has run for two cycles with
``l2_in_*`` driven. The chip must hold ``l2_in_valid`` low from power-up and
must not sample ``l2_out_valid`` before then.

For a park on a global word, the SM's second read of the word must be ordered
at L2 behind every request presented on ``l2_in`` before cycle A - 1, where A
is the park's arming cycle. The cluster's L2 request path keeps FIFO order
from ``l2_out``, so a second read issued into that path after cycle A meets the
rule, and a read that bypasses the channel must first wait for an L2
acknowledgement of every earlier request of the cluster. The rule is given in
full in the Penpont-WAM interface datasheet, section Integration rules.

7 Resets
========

Both reset pins are active low and may change at any time. Each passes a
two-flop synchronizer in its own domain and a second one into the other
domain, and every flop behind them resets synchronously. A reset therefore
acts only while the clocks run. The table below gives the resets.

=======  ======  ===================================  ================================
Pin      Domain  Minimum low time                     Clears
=======  ======  ===================================  ================================
rst_n    clk     8 ``hclk`` periods with both clocks  Core domain, BIST controller and
                 running, 20 ns (40 ns in shift)      register file, both ends of the
                                                      register crossing
hresetn  hclk    8 ``hclk`` periods with both clocks  AHB-Lite slave, both ends of the
                 running, 20 ns (40 ns in shift)      register crossing
=======  ======  ===================================  ================================

The order of the resets follows these rules:

1. At power-up both resets must be low together for at least the minimum time,
   with both clocks running.
2. The SMs must be reset with ``rst_n``, since a core reset discards parked
   warps without a wake.
3. Later, either reset may be applied alone.
4. The resets may be released in either order. The core leaves reset two
   ``clk`` edges after ``rst_n`` rises and the partitions two edges later. A
   register access gets ERROR until the core's reset has also crossed into
   ``hclk``, two ``hclk`` edges more. Outside ``test_mode``, snoops are seen from
   the fifth rising edge of ``clk`` after ``rst_n`` rises and requests on
   ``l2_in`` from the fourth, and ``ready`` first rises at the fifth.
5. The slave must sample the first AHB-Lite address phase at the third rising
   edge of ``hclk`` after ``hresetn`` rises, or later.

In ``test_mode`` the reset pins bypass the synchronizers, and the partitions'
reset still passes one register of the top and one of the partition.

8 Test
======

8.1 Pins and chains
-------------------

The test pins are ``test_mode``, ``scan_en``, ``scan_in[57:0]`` and
``scan_out[57:0]``. Every chain stays within one partition instance or the top
and within one clock domain, so no chain needs a lockup latch. The table below
gives the chains of the routed databases of runs 55, 54 and 56, which the scan
chain order of the hand-off lists flop by flop.

=========  ==================  ======  =====================================  =====
Scan bits  Level               Chains  Flops a chain                          Clock
=========  ==================  ======  =====================================  =====
[8b+7:8b]  u_bank0 to u_bank3  8 each  487, and 480 on bit 8b+7               clk
[53:32]    u_router            22      564 (chains 32 to 52), 545 (chain 53)  clk
[54]       wam_top             1       69                                     hclk
[57:55]    wam_top             3       378, 378, 377                          clk
=========  ==================  ======  =====================================  =====

The 58 chains hold 29,147 flops, with 3,889 in each bank, 12,389 in the router
and 1,202 in the top's own logic. The longest chain has 564 flops.

8.2 Shift
---------

A shift runs as follows:

1. Hold ``test_mode`` and ``scan_en`` high. ``scan_en`` is also the test enable
   of every clock gate, so every flop is clocked.
2. Run ``clk`` and ``hclk`` at 5.000 ns. Chain 54 shifts on ``hclk`` and the
   others on ``clk``. The scan shift simulation drives both pins from one
   shift clock.
3. Each rising edge moves every chain by one flop. Position 0 of the order file
   is next to ``scan_in``.
4. Every stage is an SDFH flop, whose QN output inverts the shifted bit. A
   chain of L flops gives each bit at ``scan_out`` L edges after it entered,
   inverted when L is odd (487, 545, 69 and 377).

Loading every chain takes 564 edges. The scan shift simulation passes on the
routed databases of all levels, with 519 shift cycles for the bank (run 55)
and 596 for the router (run 54) and the top (run 56).

9 BIST
======

BIST is started and read through the AHB-Lite registers, and it tests all 37
SRAM macros with March C-. The register fields, the order of a run, its length
and the table from macro number to macro instance are in the Penpont-WAM
interface datasheet, section BIST. While a run lasts, every park port holds
``ready`` low and every parked warp gets a spurious wake, which the SMs take as
any other wake. No pin of the block takes part in BIST. On the routed
netlists of runs 55, 54 and 56, a run takes 2,680 cycles from the START write
to the status read that shows DONE, as in RTL, and a fault in macro 22 or
macro 36 is named in BIST_STATUS and the fail masks.

10 Figures not measured
=======================

The following figures have not been produced by any run:

- The input capacitance and output drive of the top's pins, since no timing
  view of wam_top is written.
- Timing of the block with the chip's clock tree, beyond the mean arrivals of
  section 4.2.
- BIST and scan shift with delays. Both were simulated on the routed netlists
  of runs 55, 54 and 56 without delays.
- The top's drc outside the 151 of its 752 windows that the deck ran on run 56.
- Scan capture and test patterns.
