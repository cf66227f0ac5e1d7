.. ============================================================================
.. setup_after_hold.rst: bank rebuilt, router trials at global routing
.. ============================================================================

===================================================================
Runs 73 to 78: the bank rebuilt and the router's global route
===================================================================

1 What was run
==============

The build folder of runs 69 to 72 did not survive a change of machine, so
both partitions were built again from an empty folder with the files of
12cf9a2, whose bank files are those of 8db7073:

- run 73: the bank, to GDS, views, sign-off, scan shift and targets;
- run 74: the router on twelve threads, to the clock tree;
- run 75: the router's global placement without the buffers of the
  timing-driven passes (a trial, taken out again);
- run 76: the router's global route from run 74's clock tree, with a second
  setup repair after the hold repair (a trial in a scratch folder);
- run 77: a hold repair and incremental route on run 76's database (a
  trial in a scratch folder);
- run 78: the router's global placement with routability judged by the
  global router (a trial in a scratch folder, stopped by a crash).

The top was not built, because the router has no routed database and so no
views.

2 Bank: run 73
==============

Run 73 gives the figures of run 72 at every stage, and sign-off passes
again with the lock compared:

.. code-block:: text

   5_2_route.log   [INFO DRT-0199]   Number of violations = 0.
   6_final.log     worst slack max 11.1   worst slack min 7.6
                   flavour SL 449 cells 0.9%   (fillers included)
   wam_bank.log    figures: ... setup_slack_ns=0.009957 hold_slack_ns=0.007593 power_mw=43.367
                   SIGNOFF PASS wam_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan            SCAN PASS wam_bank: 8 chains, 3901 flops, 520 shift cycles
   targets         FAIL  utilization 58.9% against 54% (window 46% to 57%), 3612.5 um2 of cells over 6131.6 um2
                   PASS  slvt 125 of 26074 standard cells SLVT (0.5%, limit 25%)

The record check wrote the same sixteen figures as run 72, so
runs/signoff.csv did not change. The utilization miss stands as before.

3 Router: run 74 to the clock tree
==================================

Run 74 repeats run 71 exactly: 57,855 cells (8,419.0 um2) at synthesis,
+0.6 ps and 53.2% at placement, and -4.1 ps of setup, +5.3 ps of hold,
3,722 hold buffers and 57.4% after the clock tree. Its own global route was
stopped during its first repair, since run 76 passes through the same
steps.

A count of the clock tree's database by cell names gives the area that the
flow adds after synthesis, listed below (placement estimate, 10,502.5 um2
of cells in all):

==============================  ======  ==========
Cells                           Count   Area (um2)
==============================  ======  ==========
Other logic and clock gates     40,777  4,090.4
Flops (scan flops)              12,525  4,565.8
Global placement's buffers      6,729   573.4
Port buffers                    4,011   292.8
Hold buffers (HB4xp67)          3,722   379.9
Clock buffers and dummy loads   2,364   391.4
Slew and long-wire buffers      432     146.7
Tap cells                       2,131   62.1
==============================  ======  ==========

Of the 3,722 hold buffers, 3,143 sit on chains that start at an input
port: 1,347 on the SM snoop ports, 574 on the SM park ports, 505 on the
bank occupancy inputs, 342 on the other bank inputs, 334 on the tap, 26 on
the BIST ports and 15 on the rest. A hold report at FF shows the cause on
bank0_wake_warp[8]. The input delay counts from the reference register
that sign-off picks at the mean arrival (u_park.g_port[0].u_port.
held_addr[16]_reg, 181.9 ps), and the capturing register
u_wake.lane_warp_q[8]_reg is clocked at 221.5 ps, behind four delay
buffers of the ungated tree. The port therefore needs about 40 ps of delay
before any margin, and gets two HB4xp67 (63.5 ps). At the clock tree, 289
hold buffers stand more than 10 um from their farthest load.

4 Router: run 75, placement without the timing-driven buffers
=============================================================

The timing-driven passes of global placement keep the buffers of their
repair (keep resizer changes at 1). In run 74 the first pass removed the
4,607 buffers of synthesis and the second added a net 374 um2. Run 75 set
-keep_resize_below_overflow 0, so the passes only weight nets, and left
the repair to the placement stage:

=============================  ============  ============
Figure                         Run 74        Run 75
=============================  ============  ============
HPWL after global placement    591,744 um    653,655 um
Buffers of placement repair    431           1,651
HPWL after placement           658,074 um    717,300 um
Cells swapped to SLVT          93            1,258
Setup at placement             +0.6 ps       +0.6 ps
Utilization at placement       53.2%         53.0%
=============================  ============  ============

The synthesis buffers then stay in the netlist, and the wires grow by 9%,
which the crowded horizontal layers cannot take. The change was taken out.

5 Router: run 76, setup repair after the hold repair
====================================================

Run 76 ran the global-route stage of the flow on run 74's clock tree, with
a second setup repair and incremental route added after the hold repair.
The stage's own steps gave the figures of run 71 to the digit, and its log
shows where setup was lost:

.. code-block:: text

   5_1_grt.log   Total 2247692 1444447 64.26%  6 / 0 / 342   (first global route)
                 [INFO RSZ-0038] Inserted 3809 buffers in 2655 nets.
                 final | ... | -46.594 | -2804.5 |  (setup repair)
                 [INFO RSZ-0032] Inserted 2 hold buffers.
                 worst slack max -153.1   tns max -6207.4   worst slack min 3.7
                 final | ... | -23.005 | -2446.0 |  (second setup repair)
                 worst slack max -25.2   tns max -47.2   worst slack min -31.9
                 utilization 60.3% (target 52%): 77411 cells of 11031.8 um2

The setup repair ends at -46.6 ps, and the hold repair adds only two
buffers. The 106 ps between that and -153.1 ps come from legalizing the
repair's 562 upsized cells (9,057 um of displacement in the detailed
placement that follows) and routing their nets again in the crowded
layers. No setup repair saw that state before. The second repair takes
setup to -25.2 ps and TNS from -6.21 ns to -0.05 ns, but it removed 176
buffers, and hold at FF falls to -31.9 ps from event_set[25]_reg into
overflow_set_q[25]_reg. There the capturing clock arrives 85.9 ps after
the launching one, and the trunk net clkbuf_1_0_0_clk_regs takes 70.3 ps,
where the placement estimate gave 24.0 ps, so the clock nets, which may
use only M4 and M5, are detoured in the congested gcells.

6 Router: run 77, hold repair after the second setup repair
===========================================================

Run 77 loaded run 76's database in a new session and ran the stage's steps
from its first global route on, with the hold repair and incremental route
but no repair before them. A fresh global route of the same placement does
not find run 76's routes:

.. code-block:: text

   5_1_grt.log   Total 2247825 1473917 65.57%  8 / 1 / 428   (first global route)
                 worst slack max -279.0   tns max -25040.7   worst slack min -13.4
                 [INFO RSZ-0046] Found 234 endpoints with hold violations.
                 worst slack max -279.0   tns max -26324.5   worst slack min 6.6
                 utilization 60.4% (target 52%): 77608 cells of 11051.9 um2

The cells that run 76's repairs added raise the first route's overflows
from 342 to 428, and setup on this route is -279.0 ps, against -25.2 ps on
the incremental route of run 76 for the same cells. The worst path runs
from event_set[15]_reg through a buffer that drives 68.7 fF and an
inverter at 377.5 ps and 210.3 ps of slew, so a detoured net of the set
filter sets it. The hold repair meets hold (+6.6 ps) and leaves setup
where it was.

Setup at global routing therefore follows the detours that the router
takes through the overflowing gcells, by 250 ps between two routes of one
placement, and a repair on one route does not hold on the next. The
overflow at the first route, not the repair sequence, has to fall before
the router's timing can be judged at global routing. The second setup
repair was not committed.

7 Router: run 78, routability from the global router
====================================================

Global placement judges routability by its own wire estimate. In run 74
that estimate stayed under the target after the first routability
iteration, so no cell was inflated:

.. code-block:: text

   3_1_global_place.log   [INFO GPL-0047] Routability iteration weighted routing congestion: 0.6750
                          [INFO GPL-1012] Total routability artificial inflation: 0.00 (+0.00%)

Run 78 set -routability_use_grt, so that the global router, which sees the
horizontal layers apart, makes that judgement. It also ended after one
iteration under the target, with the same wire length as run 74 at the
second timing-driven pass, and then stopped in that pass's repair:

.. code-block:: text

   3_1_global_place.log   [INFO GPL-0050] Weighted routing congestion is lower than target routing congestion(1.0100), end routability optimization.
                          Signal 8 received
                          2# dpl::Opendp::pointOffMacro(dpl::Node const&)
                          4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*)

At placement (53.2%) neither estimate finds the router congested. The
overflow of the first global route comes with what the clock-tree stage
adds, 4.2 points of clock buffers and hold buffers, most of them behind
the input ports. The setting was taken out.

8 Synthesis with the default mapping
====================================

A scratch synthesis of the router with Yosys's default ABC script in place
of the project's delay script gave 8,160.4 um2 against 8,419.0 um2 (3%
less). Its timing was not judged, and the cut is small against the eight
points by which the router is over its utilization target, so it was not
taken further.

9 What was not run
==================

- The router's detailed route, ECO, views and sign-off on the current RTL.
  With 342 overflows at the first global route (428 in run 77) its
  detailed route would take longer than a session, since run 67 reached
  2,961 violations after 13 rounds and 3 hours 19 minutes from 327.
- The top, and with it flat timing, BIST on the routed netlists, the top's
  drop check and its failing case, and the top's scan shift and targets.
- Congestion pictures of runs 76 and 77. Run 76's first global route is
  that of run 71 (wam_router_grt_run71_*.png), and the incremental routes
  after it report no overflow count.
- The top's drop check under sign-off (the 'tool:' row of signoff/pending),
  which needs a top. The installed signoff is still 1.6d, under which the
  row was last tried on run 56.
