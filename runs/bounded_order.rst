.. ============================================================================
.. bounded_order.rst: layouts on the bounded flush and timeout order
.. ============================================================================

===================================================================
Runs 69 to 72: the bank and the router on the bounded orders
===================================================================

1 What was run
==============

Commit 519f66b gives each bank's flushes in the router a pointer that
steps one set with every flush, and serves the bank's timeout operations
in cyclic set order after the set served last (design review, findings L3
and L4). Both change a partition's RTL, so both partitions were laid out
again:

- run 69: the bank on the files of 519f66b, to its final report;
- run 70: the bank from an empty build folder, with the ECO stage set to
  threshold swaps (commit 8db7073 without its slew margin), to GDS, views
  and sign-off;
- run 71: the router from an empty build folder with the files of
  519f66b, on twelve threads, to the end of global routing;
- run 72: the bank again from global routing, with the slew margin of
  commit 8db7073, to GDS, views, sign-off, scan shift and targets.

Run 69 was built on an earlier machine whose build folder did not
survive, so only the figures read from its reports at the time remain.
The top was not built, because it needs the router's views.

2 Bank: setup in the timeout scheduler
======================================

The new select compares every set against the set served last and takes
the waiting sets above it, ahead of the find-first tree. It adds 894 cells
at synthesis (23,275 to 24,169). In run 69 the path from the scheduler's
idle flop through that select into the feed input register
(u_timeout.idle_q_reg to s1_scope[1]_reg) was -4.1 ps at global route and
-22.2 ps in the final report on extracted parasitics, with the ECO stage
passed over.

The ECO stage now repairs the routed database by threshold swaps, as the
router's does: cells on failing paths take their SLVT twin, which has the
same outline and pins, so no wire changes. Run 70 gave 120 cells SLVT
(0.46%) and took the final report to +13.3 ps of setup and +8.7 ps of
hold. Its sign-off failed on one pin:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
         fail slew/func/FF: 1 pins over; worst g_read[0].u_extract.sector[82]_reg/D 0.3206 ns (at most 0.32)

The pin is one load of a 40-load select net (net2010, driven by the
placement buffer place2011, BUFx6f). The ECO stage had already given that
buffer its SLVT twin for slew, and a larger buffer or a split net needs a
new route. A scratch session that routed run 70's global-route database
again read 264.2 ps at SS on that pin, with 24.4 fF of wire. That is over
the 256 ps that a 20% margin leaves, but the stage's slew repair runs
before its setup and hold repair and its last incremental route, and it
found only 3 nets over its limit. Repair at global route now keeps 30% in
hand. It found 9 nets over that limit in run 72 and inserted 14 buffers in
8 of them.

3 Bank: result
==============

Run 72 is SIGNOFF PASS.

.. code-block:: text

   5_1_grt.log   worst slack max -4.1   tns max -10.8   worst slack min 10.0
                 utilization 58.9% (target 54%): 27350 cells of 3612.5 um2
   5_3_eco.log   threshold swap: 125 SLVT cells of 26074, 0.48% against 25%
   SIGNOFF PASS wam_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.009957 hold_slack_ns=0.007593 power_mw=43.367 cell_area_um2=3575.3
   SCAN PASS wam_bank: 8 chains, 3901 flops, 520 shift cycles
   FAIL  utilization     58.9% against 54% (window 46% to 57%), 3612.5 um2 of cells over 6131.6 um2
   PASS  slvt            125 of 26074 standard cells SLVT (0.5%, limit 25%)
   PASS  macro_paths     worst 174.4 ps at g_way2.u_tag2.u_macro/rd_out[3] (output), limit 60 ps
   PASS  chains          8 chains, 3901 flops, longest 488, limit 700, one region each

The figures below set run 65 (files of ae87426) against runs 70 and 72.

==============================  ============  ============  ============
Figure                          Run 65        Run 70        Run 72
==============================  ============  ============  ============
Cells at synthesis              23,275        24,169        24,169
Cell area (sign-off)            3,451.7 um2   3,574.5 um2   3,575.3 um2
Setup (sign-off, SS)            +3.0 ps       +11.0 ps      +10.0 ps
Hold (sign-off, FF)             +1.6 ps       +7.5 ps       +7.6 ps
SLVT cells                      0             120           125
Sign-off                        PASS          FAIL (slew)   PASS
==============================  ============  ============  ============

The own target check now fails on the bank's utilization. The bank of run
61 (the databases of run 55) passed it, and the cells of the cyclic
timeout order take the routed bank to 58.9%, over the window's top of 57%.
The outline is fixed by the die-area goal, so the miss stands in
signoff/pending. Flat timing and BIST on the routed netlists need a top
and were not run.

4 Router: run 71 to global routing
==================================

Run 71 built the router from synthesis with the RTL of 519f66b. The flush
pointers add 57 um2 at synthesis (8,361.7 to 8,419.0 um2).

.. code-block:: text

   3_place.log   worst slack max 0.6    utilization 53.2%: 66592 cells of 9728.1 um2
   4_cts.log     worst slack max -4.1   worst slack min 5.3   utilization 57.4%
                 [INFO RSZ-0032] Inserted 3722 hold buffers.
   5_1_grt.log   Total 2247692 1444447 64.26%  6 / 0 / 342   (first global route)
                 [INFO RSZ-0038] Inserted 3809 buffers in 2655 nets.
                 worst slack max -153.1   tns max -6207.4   worst slack min 3.7
                 flavour SL 1238 cells 1.6%
                 utilization 60.4% (target 52%): 77578 cells of 11048.5 um2
                 run time 5466 s

==============================  ============  ============
Figure                          Run 67        Run 71
==============================  ============  ============
Setup at placement              +1.3 ps       +0.6 ps
Setup after the clock tree      -2.7 ps       -4.1 ps
Setup at the end of GRT         -74.7 ps      -153.1 ps
TNS at the end of GRT           -3.56 ns      -6.21 ns
Hold at the end of GRT (FF)     -2.5 ps       +3.7 ps
Utilization at the end of GRT   60.1%         60.4%
Gcells over 100% (M2, M4)       350           334
SLVT cells                      1,958 (2.6%)  1,238 (1.6%)
==============================  ============  ============

The worst path at the end of global routing runs from the input port
bank0_wake_warp[8] through three HB4xp67 hold buffers into
u_wake.lane_warp_q[8]_reg. The buffers take 367 ps, and the middle one
drives 11.9 fF of wire at a slew of 172.5 ps, so the port's hold padding
was legalized away from its register. The next paths (-136.3 ps) run from
event_set[25]_reg into the set filter's overflow registers and the queues'
valid registers, again behind a hold buffer on the start flop's output and
a chain of wire buffers. The horizontal layers are crowded under the SM
pins as in run 67 (wam_router_grt_run71_congestion_horizontal.png: 334 of
59,020 gcells over 100%, worst 112.0%; vertical 2 gcells, worst 103.7%).

With 342 overflows and -153.1 ps of setup the detailed route was not
started: run 67, from a better global route, reached 2,961 violations after
13 rounds and 3 hours 19 minutes. The router therefore has no routed
database on the current RTL, and its utilization at global route (60.4%)
is over the specification's 52%.

5 What was not run
==================

- The router's detailed route, ECO, views and sign-off on the current RTL.
- The top, and with it flat timing, BIST on the routed netlists, the top's
  drop check and its failing case, and the top's scan shift and targets.
