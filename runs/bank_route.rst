.. ============================================================================
.. bank_route.rst: the bank from clock tree to GDS
.. ============================================================================

==========================================
Runs 9 to 11: the bank to GDS
==========================================

1 Run 9: clock tree with a 350 ps feed budget
=============================================

The bank's first clock tree (``make cts-wam_bank``) left the setup slack at
-70.9 ps with a TNS of -12.6 ns. Every failing endpoint was a free-way flop
fed from the feed pins:

.. code-block:: text

   193    -75.3  port:feed_op -> u_valid.first_free_reg
    47    -72.3  port:feed_op -> u_valid.any_free_reg
    59    -67.1  port:feed_set -> u_valid.first_free_reg

The bank updates the free-way flops from the feed in the feed's first cycle,
about 10 cells deep, and the tree's 5% derate on 230 ps of insertion delay took
another 20 ps. The router launches its feeds straight from registers, so the
budget moved: the router's feeds now leave within 250 ps (0.750 ns output
delay), the top wire keeps 200 ps and the bank's feed inputs get 450 ps (0.550
ns input delay). The first try also put two SRAM clock pins on a gated leaf,
since the flow took any clock buffer as a leaf; it now walks the ungated tree
from the clock port.

2 Run 10: the bank routed and judged
====================================

With the new budget the bank placed at +19.6 ps, met setup after the tree
(+0.3 ps, hold +9.8 ps with 1,971 hold buffers), and routed with no violation.
Extracted timing in the flow gave -11.3 ps (TNS -22.6 ps) and a hold slack of
+3.1 ps. The full ``signoff run signoff/wam_bank.toml`` passed 23 checks,
among them drc, lvs, equiv, gatesim, coverage, mutants and routing, and failed
five:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst _32667_/A 0.3201 ns (at most 0.32)
   fail output_setup/func/SS: -0.01337 ns (at least 0), s1_data[157]_reg/QN to scan_out[7]
   fail setup/func/SS: -0.007164 ns (at least 0), feed_set[0] to g_way3.u_record3.u_collar.we_reg/D
   fail slew/func/TT: 131.9 ps (at most 60), u_timeout.counter[108]_reg/CLK; 51 of 3889 pins over
   fail drop/VDD: 1.9167 % (at most 1), 13.4 mV at clkbuf_leaf_23_clk_regs (9.072, 92.61)
   error run: runs/signoff.csv has no row for wam_bank: run once with --record, and commit it

The drop lay on one row over each tag macro: the macro grid's 2 um halo had
taken the row's vias to the M5 straps, so 14 um of bare M1 and M2 rails fed a
clock buffer (25 pins over 1%, all in that row). The clock slew came from
leaves of 20 sinks spread over 40 um. The scan output missed a 0.700 ns output
delay in the functional mode, where the specification times scan ports like
the top's scan pins.

3 Run 11: fixes
===============

The macro grid's halo shrank to 1.0 um across and 0.5 um along the rows,
inside the placement halo, leaves to 10 sinks over 20 um, and the bank's scan
ports got the 0.500 ns that the SM ports carry. A double-width rule on the
clock nets, first on every net and then on the root alone, stalled global
routing each time (the router dropped the rule net by net, with a new round of
congestion repair after each), so no clock net takes one.

The placement's own lines (build/wam_bank/3_place.log):

.. code-block:: text

   worst slack max 23.5
   tns max 0.0
   utilization 53.4% (target 54%): 24265 cells of 3272.1 um2, core 8285.6 um2, macros 2154.1 um2

The table below follows the bank through the stages of run 11 (flow logs in
build/wam_bank, then ``signoff run signoff/wam_bank.toml --record``).

===============  ==============  ==============  ===========
Stage            Setup WNS (ps)  Hold WNS (ps)   Utilization
===============  ==============  ==============  ===========
placement        +23.5           ---             53.4%
clock tree       -2.7            +1.7            57.2%
global route     -1.8            +1.8            57.6%
routed (flow)    -14.2           +4.4            ---
sign-off         -14.2           +2.1            ---
===============  ==============  ==============  ===========

Detailed routing reached four spacing markers on M3 by its 15th round and
cleared none in the next ten, so it stops at 20 rounds and keeps the database.
Sign-off passed drc, lvs, equiv, gatesim, coverage, mutants, ir (0.92% on VDD,
6.4 mV), power (43.8 mW, 33.3 mW of it in the macros) and 17 more checks. It
failed four, each listed in signoff/pending:

.. code-block:: text

   fail rules/Metal_Spacing/M3: 4 in routing/violations.txt: VDD and net213 at 60.833 32.670 um, ...
   fail output_setup/func/SS: -0.014213 ns (at least 0), g_read[0].u_extract.sector[129]_reg/QN to scan_out[7]
   fail setup/func/SS: -0.00535 ns (at least 0), feed_set[2] to g_way3.u_record3.u_collar.we_reg/D; 3 of 8304 endpoints miss
   fail slew/func/TT: 65.897 ps (at most 60), u_timeout.counter[202]_reg/CLK; 15 of 3889 pins over
   fail slew/func/SS: 9 pins over; worst _29914_/A 0.3415 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]

4 ECO trials on run 11
======================

The ECO stage (flow/eco.tcl) was first tried on copies of run 11's routed
database in a scratch build (build/eco_bank). Two runs that kept the
untouched nets' wires and rerouted 196 nets failed: the detailed router read
the kept wires back with zero-length segments and broken connections on nets
that the ECO never touched, reported about a million markers in its first
round and crashed (signal 11). The stage therefore removes every signal wire
and routes again on the guides. That run (40 minutes) gave:

.. code-block:: text

   setup at SS     -14.2 ps before, +2.9 ps after (final stage's report)
   hold at FF      +2.1 ps (sign-off) before, -1.9 ps after
   slew at SS      9 pins over 320 ps before, none after
   clock slew TT   65.9 ps before, 88.7 ps after (11 pins over 60 ps)
   markers         4 before, 1 after (M3 spacing, _01781_ against VDD)
   scan_in[0]      port buffer added

Sign-off was not run on the copy. The rerouted leaf that drives u_tag0's
clock pin rose from 1,341 to 1,864 ohm, so no driver size mended its slew.
That leaf drove ten flops and the SRAM's 25 fF clock pin.

The same trials found that the bank's SDC set the 0.70 ns output budget after
the 0.50 ns one for ``scan_out``, so the flow had timed scan_out[7] against
0.70 ns while sign-off holds it to 0.50 ns. The SDC now sets the scan budget
last, and each SRAM's clock pin gets a buffer of its own in the clock tree
stage.

5 Run 16: the bank with SRAM clock buffers and the scan budget
==============================================================

The bank was built again from global placement with three changes: the
scan output budget of 0.50 ns in the flow's SDC, a BUFx4 at each SRAM's clock
pin, and a port buffer on the chain's scan input. The figures below come from
the stages' reports (build/wam_bank/*.log).

The table below sets each stage against run 11.

===============  ==================  ==================
Stage            Run 11 (WNS, hold)  Run 16 (WNS, hold)
===============  ==================  ==================
placement        +23.5 ps            +23.5 ps
clock tree       -2.7, +1.7 ps       -2.1, +9.4 ps
global route     -1.8, +1.8 ps       -7.7, +4.1 ps
routed (flow)    -14.2, +4.4 ps      -8.6, +7.1 ps
markers          4                   396
===============  ==================  ==================

Detailed routing did not converge this time. After 20 rounds 396 markers
were left (end-of-line keep-outs, shorts and spacing on M2 to M4), every one
of them within x = 50 to 70 um and y = 20 to 40 um. That is the corner where
the clock, reset, tick, scan and BIST pins stand on the east edge (4 to 30 um)
and where the scan output paths, now timed against 0.50 ns, gained their
repair buffers. The ECO stage passes the database on, since its full reroute
costs another 40 minutes. The next step is to spread those pins over more of
the edge and keep a margin of free sites beside them.

6 Run 19: the kit's hold buffers
================================

Run 16's markers did not come from the pins themselves. A count of the cells
in the marker corner (x = 55 to 66 um, y = 18 to 36 um) found 1,437 cells at
86% of the area, 552 of them BUFx2, and 461 of those were hold buffers. The
bank ended run 16 with 2,535 BUFx2 hold buffers, most of them on the feed
and control inputs, which arrive early against the partition's mean clock
and so gather beside the east edge's pins.

Hold repair now may use the kit's hold buffers (HB1xp67 to HB4xp67), as the
router already does. The bank was built again from the clock tree, on run
16's placement. The figures come from the stages' reports and from
``signoff run`` (build/signoff/wam_bank.log).

.. code-block:: text

   4_cts.log    [INFO RSZ-0046] Found 1319 endpoints with hold violations.
                [INFO RSZ-0032] Inserted 1081 hold buffers.
                worst slack max -1.6   worst slack min 9.6   utilization 56.7%
   5_1_grt.log  Total  714722  267647  37.45%  0 / 0 / 0
   5_2_route    [INFO DRT-0199]   Number of violations = 0.   (17 minutes)
   sign-off     SIGNOFF PASS wam_bank: 28 passed

The table below sets run 19 against run 16.

=============================  ==================  ==================
Figure                         Run 16              Run 19
=============================  ==================  ==================
Hold cells in the netlist      2,535 BUFx2         1,208 HB4xp67
Utilization after the tree     57.5%               56.7%
Detailed routing               396 markers (20     0 (4 rounds,
                               rounds, 58 min)     17 min)
Sign-off setup, SS             -8.95 ps            +3.0 ps
Sign-off hold, FF              +4.7 ps             +1.6 ps
Clock slew at TT               66.8 ps (1 pin)     30.5 ps
IR drop, VDD                   0.92%               0.92%
Power                          43.97 mW            43.27 mW
Sign-off                       OPEN (6 checks)     PASS
=============================  ==================  ==================

The pins were not moved. The bank's pending rows were removed, since
sign-off found nothing under them. Hold at FF has 1.6 ps left, against the
4 to 6 ps that flat timing can take from a block's hold, so flat timing must
confirm it once the router is routed.
