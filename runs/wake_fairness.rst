.. ============================================================================
.. wake_fairness.rst: the router with kept lookup cycles and cyclic wakes
.. ============================================================================

========================================================================
Runs 65 to 67: the bank's test-arc views and the router with fair wakes
========================================================================

1 What was run
==============

The router's RTL changed at commit ab9fc21. The feed arbiter keeps a bank's
feed cycle for lookups once four cycles have passed without one while an
event waits, and each SM's wake port sends waiting wakes in cyclic warp
order after the last warp sent (design review, findings L1 and L2). The
partition views are now written with scan_en and bist_mode free, so they
carry the shift and BIST arcs (commit ae87426). Both levels were built from
an empty build folder with the files of ae87426:

- run 65: the bank to GDS, its views and its sign-off;
- run 66: the router from synthesis, stopped in its detailed route.

The top was not built, because it needs the router's views.

2 Run 65: the bank
==================

The bank's flow files did not change, and its databases give the same
sign-off figures as runs 55 and 61. Only its views are new.

.. code-block:: text

   SIGNOFF PASS wam_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   synth_cells=23275 power_mw=43.266 setup_slack_ns=0.003031 hold_slack_ns=0.001628

3 Run 66: the router
====================

3.1 Size
--------

The new RTL synthesizes to 58,090 cells of 8,454 um2, against 52,745 cells
of 7,864 um2 for the RTL of 28a2353 (a scratch synthesis of that commit's
files). A scratch synthesis of the wake logic alone, mapped to the same library, puts most of the growth in the
wake ports: wam_park_wake grows from 16,574 to 20,598 cells, and each SM's
wam_park_wake_port from 2,733 to 3,796. One wam_park_wake_group maps to
399 cells, so the fifth group instance, which ranks the warps of the split
group at or below the last warp sent, accounts for about 400 of the 1,063
cells that each port gained. The split masks, the rotated group prefixes
and the fifth source in every lane's select account for the rest.

The outline is the largest that the die-area goal allows, so the growth
goes straight into utilization.

.. code-block:: text

   3_place.log   worst slack max -72.8    utilization 53.7% (target 52%): 67502 cells of 9821.2 um2
   4_cts.log     worst slack max -112.2   worst slack min 8.8   utilization 58.5%
   5_1_grt.log   worst slack max -274.7   tns max -58234.8   worst slack min 3.3
                 utilization 61.7% (target 52%): 79713 cells of 11282.7 um2, core 18642.7 um2
                 M2  72.55%  overflow 101
                 M4  73.04%  overflow 136
                 Total 65.89%  overflow 239
                 [INFO RSZ-0038] Inserted 4036 buffers in 2688 nets.
                 [INFO RSZ-0094] Found 1461 endpoints with setup violations.

The table below compares run 66 at the end of global routing with run 48,
the placement of record (routed in run 50 and repaired in run 54).

==============================  ============  ============
Figure at the end of GRT        Run 48        Run 66
==============================  ============  ============
Setup                           -26.9 ps      -274.7 ps
TNS                             -0.07 ns      -58.23 ns
Utilization                     55.7%         61.7%
Cells                           69,271        79,713
Global route overflow           151           239
==============================  ============  ============

3.2 Diagnosis
-------------

The congestion pictures (wam_router_grt_run66_*.png) show the horizontal
layers over 100% in 798 gcells, worst 125.9%, mostly in the columns under
the SM pins along the north edge, where the wake ports sit. The worst
paths at the end of global routing carry long wires of 110 to 257 ps.

A timing report of the global-route database with placement parasitics
(scratch script, not committed) gives -137.0 ps on 393 endpoints. The
misses spread over the park controller's directory registers and access
gate (worst -137.0 ps), the crossbar feeds of banks 2 and 3 (-116.2 ps),
the set filter's drop and overflow registers (-88.0 ps) and the wake
ports' pending bits (155 endpoints, -51.8 ps). Two causes stand out:

- The access gate's clock pin is at 199.5 ps, at a leaf of the main tree,
  while the registers that drive its enable sit behind the park ports'
  gates at 366.2 ps. That skew costs 167 ps on the worst path, as in the
  earlier runs of the tree.
- The new wake order puts about 970 ps of logic between last_q and the
  pending bits. The path runs from last_q through the split of the first
  group, the group counts, the rotated prefixes and the lane takes.

3.3 Decision
------------

The detailed route started from this database with 111,538 violations
after its first round and 67,406 after the second. After the third round
it still had 67,506, 1 h 30 min into the stage on twelve threads, so it
was stopped. A detailed route needs no overflow and timing nearly met at
global routing, and this database has neither. The run left no routed
router, no router views and so no top.

The router needs fewer cells or shorter paths before it can be routed
again. The open choices are a cheaper form of the cyclic wake order, a
shorter path from last_q to the pending bits, and the clock tree's skew
between the access gate and the registers behind the park ports' gates.
None of them was tried.

4 Run 67: a shorter wake loop and SLVT in setup repair
======================================================

Two changes follow the diagnosis of run 66.

- The wake port holds the first group one-hot and the split as a mask of
  the warps up to the last one sent, so no decode starts the cycle. Each
  group's prefix is formed from sums of the groups just below it and then
  selected by the first group, and the last warp sent is selected straight
  from the group picks (commit b845c0d). The order is unchanged: the router
  bench (14 items, mutants included) and the top bench (16 items) pass on
  it. A bounded equivalence check of the new port against the old one
  (yosys sat over 24 and then 10 cycles from reset) timed out both times,
  so it gives no result.
- Setup repair at placement, after the clock tree and at global routing may
  take a cell's SLVT twin, which costs no area (commit c06848d). Electrical
  and hold repair stay LVT.

A standalone synthesis of one wake port, with the level's mapping script,
gives the worst path at SS with no wires:

=============================  ============  ============  ============
Figure                         28a2353       ab9fc21       b845c0d
=============================  ============  ============  ============
Wake order                     lowest first  cyclic        cyclic
Cells                          3,709         5,026         4,657
Worst path                     577 ps        845 ps        807 ps
=============================  ============  ============  ============

Run 67 built the router from synthesis with the files of c06848d on twelve
threads. Synthesis gives 57,127 cells (run 66: 58,090).

.. code-block:: text

   3_place.log   worst slack max 1.3    utilization 52.8%   flavour SL 75 cells 0.1%
   4_cts.log     worst slack max -2.7   worst slack min 8.6   utilization 57.1%
   5_1_grt.log   Total 2248121 1465902 65.21%  5 / 1 / 327   (first global route)
                 [INFO RSZ-0038] Inserted 4210 buffers in 2714 nets.
                 worst slack max -74.7   tns max -3555.0   worst slack min -2.5
                 flavour SL 1958 cells 2.6%
                 utilization 60.1% (target 52%): 77012 cells of 10998.1 um2

==============================  ============  ============
Figure                          Run 66        Run 67
==============================  ============  ============
Setup at placement              -72.8 ps      +1.3 ps
Setup after the clock tree      -112.2 ps     -2.7 ps
Setup at the end of GRT         -274.7 ps     -74.7 ps
TNS at the end of GRT           -58.23 ns     -3.56 ns
Hold at the end of GRT (FF)     +3.3 ps       -2.5 ps
Utilization at the end of GRT   61.7%         60.1%
SLVT cells                      0             1,958 (2.6%)
==============================  ============  ============

The worst paths at the end of global routing are no longer in the wake
ports. They run from the bank 3 queues into the bank 3 feed registers and
from event_set into the set filter's overflow registers, with wire buffers
of 200 to 216 ps each. The horizontal layers stay crowded under the SM pins
(wam_router_grt_run67_*.png: 350 of 59,020 gcells over 100%, worst
112.0%), against 104 gcells in run 50, which routed clean.

The detailed route started from this database on twelve threads. The
initial route left 96,845 violations, and the next twelve rounds took them
to 2,961, while the rounds grew longer again from the eighth on:

.. code-block:: text

   5_2_route.log   [INFO DRT-0199]   Number of violations = 96845.
                   [INFO DRT-0195] Start 1st optimization iteration.
                   [INFO DRT-0199]   Number of violations = 51910.
                   ...
                   [INFO DRT-0195] Start 12th optimization iteration.
                   [INFO DRT-0199]   Number of violations = 2961.
                   [INFO DRT-0267] cpu time = 01:13:04, elapsed time = 00:19:37

The rounds give these counts and times:

=====  ==========  ============  =====  ==========  ============
Round  Violations  Round time    Round  Violations  Round time
=====  ==========  ============  =====  ==========  ============
0      96,845      21 min 30 s   7      7,993       8 min 4 s
1      51,910      20 min 2 s    8      6,971       11 min 21 s
2      50,515      20 min 10 s   9      6,091       14 min 13 s
3      19,896      19 min 17 s   10     4,516       13 min 47 s
4      13,998      12 min 30 s   11     3,648       18 min 42 s
5      10,602      9 min 19 s    12     2,961       19 min 37 s
6      8,945       8 min 54 s    13     (stopped)   ---
=====  ==========  ============  =====  ==========  ============

Run 50, on the previous RTL, reached no violation after 17 rounds in 51
minutes. Run 67 took 3 hours 19 minutes for rounds 0 to 12. The count fell
by about a fifth a round, and the late rounds used under four of the twelve
threads, so at that rate the route would not end within its 32 rounds in
less than another five hours, which is more than a session leaves after
the stages before it. It was stopped in round 13.

The cause is the cell area. At the end of global routing the router holds
10,998.1 um2 of cells (60.1%), against 10,257.9 um2 (56.1%) in run 50. The
RTL change adds 589 um2 at placement (9,649.1 um2 against about 9,060), and
the buffers that the flow then adds are about as many as in run 50, whose
clock tree inserted 3,949 hold buffers (runs/port_skew.rst):

.. code-block:: text

   4_cts.log     [INFO RSZ-0046] Found 3336 endpoints with hold violations.
                 [INFO RSZ-0032] Inserted 4108 hold buffers.
                 utilization 57.1% (target 52%): 72029 cells of 10449.9 um2
   5_1_grt.log   [INFO RSZ-0037] Found 2710 long wires.
                 [INFO RSZ-0038] Inserted 4210 buffers in 2714 nets.

A count of the clock-tree stage's hold buffers in its database, by the
driver at the head of each buffer chain, gives 2,442 of the 4,108 (249.2 of
419.3 um2) behind input ports: 1,657 on the SM ports, 334 on the tap, 429
on the bank ports and 22 on the BIST and scan inputs. The rest (1,666) delay paths between
the router's own registers, 504 of them into scan inputs. A hold report at
FF on the clock-tree database shows why a port needs the delay. The input
delay is 0 at the register that sign-off picks at the mean arrival, and
that register's clock is taken early (5% less), while the capturing
register's clock is taken late (5% more) and passes one more gate:

.. code-block:: text

   192.20 ^ u_park.g_port[2].u_port.held_addr[0]_reg/CLK   (reference)
   193.65 v sm0_snp_data[5] (in)
   231.14 v hold16548/A ... input821/A  (HB4xp67, 37.3 ps)
   244.00 v event_data[5]_reg/D                               data arrival
   203.26 ^ event_data[5]_reg/CLK                             late clock
     8.00   clock uncertainty    0.00 clock reconvergence pessimism
   216.00   data required time   28.00 slack (MET)

Without the hold buffer the data would arrive at about 206.5 ps, 9.5 ps
early. The two clock paths share the tree down to clkbuf_1_0__f_clk, where they
already differ by 10.9 ps, and no reconvergence credit is given, because
the reference is an input delay, not a launching register. A tap register
behind its own data gate is 28.1 ps later than the reference. The
integration notes set the minimum input delay to 0 on every port, so every
port register at or after the mean needs about one hold buffer.

The next router run must start its detailed route with far less
congestion. The 2,442 hold buffers at the ports take 1.3 points of
utilization, about 40% of what the RTL change added. Removing them needs a
minimum input delay above 0 that the interface datasheet states and
derives from the launching registers, with flat timing to check it across
the levels. That was not done here.

Every one of the 4,108 hold buffers is the kit's largest, HB4xp67 (0.378
um wide), where the port above needed 9.5 ps and the buffer gave 37.3 ps.
Three scratch trials on run 67's databases (six threads, not committed)
tried smaller buffers:

=======================================  ============  ===========  ===========
Hold cells at the clock tree             Hold buffers  Area added   Utilization
=======================================  ============  ===========  ===========
Run 67 (HB1xp67 to HB4xp67)              4,108         +4.0%        57.1%
HB1xp67 only                             9,290         +5.2%        57.8%
HB1xp67 and HB2xp67                      6,107         +4.3%        57.3%
=======================================  ============  ===========  ===========

The hold repair then builds chains, so a smaller buffer list costs area. A
pass over run 67's clock-tree database that put each HB4xp67 back to the
smallest hold buffer keeping 10 ps of hold and 40 ps of setup slack at its
output changed 2,363 of them (HB1xp67 1,157, HB2xp67 730, HB3xp67 476),
which is about 79 um2 or 0.4 points. It left a hold miss of -24.3 ps at SS
(event_data[512]_reg into a queue entry register) that its per-pin test
did not see, so it is not usable as it stands.

Standalone syntheses with the level's mapping script place the rest of
the gap in the wake ports. Between commit 3e95c96 (run 50's RTL) and
c06848d only the wake port and the feed arbiter changed:

======================  ============  ============  ===============
Module (area, no wire)  3e95c96       c06848d       Router (copies)
======================  ============  ============  ===============
wam_park_wake_port      409.4 um2     519.9 um2     +441.8 um2 (4)
wam_router_arbiter      349.2 um2     356.1 um2     +27.7 um2 (4)
======================  ============  ============  ===============

The cyclic wake order thus costs about three quarters of the 589 um2 that
the router gained at placement, against the lowest-first order that it
replaced. One 16-warp group picker (wam_park_wake_group) synthesizes to
54.4 um2 alone. The cyclic port has five of them, since the first group is
split in two, against four before, so the fifth picker is about half of
each port's growth, and the split masks, prefix sums and five-way lane
selects are the rest. A cheaper order that still bounds every wait is the
other lever for the next run.

5 Not run
=========

The router's detailed route did not end. Its sign-off, its views and the
top's build and sign-off were not run on this RTL, and neither were the own
checks on routed databases (scan shift, targets, BIST on the netlists, flat
timing and the top's drop check). The figures of runs 54 to 56 belong to
the previous router RTL.
