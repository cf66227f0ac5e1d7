.. ============================================================================
.. release_build.rst: the build of every level from one clone
.. ============================================================================

==========================================
Runs 45 to 47: one clone, every level
==========================================

1 What was run
==============

Commit a1e1a09 was cloned beside the project's checkout, so that sign-off
compares the lock, and its build folder is the one that runs 43 and 44
filled from an empty folder (a clean clone of 2341594). The commits between
the two change the router's detailed route alone (a new settings section
that stops it after 32 rounds, and the route stage's stamp that counts that
section), so make kept every stage whose inputs' content had not changed
and ran the rest:

- the bank's detailed route, whose stamp now names the new section (run 45),
- the router's detailed route, final stage, GDS and views (run 46),
- the whole top, on those views (run 47),
- `make signoff-wam_bank`, `make signoff-wam_router`, the top's sign-off
  in two parts (drc apart from the rest), and the own checks.

Not done in this build: `make handoff`, and the end of the top's drc run,
which had not finished when these records were written. The release is not
made from it, because the router is not signed off (section 3).

2 Bank (run 45)
===============

The detailed route ran again and gave the same database: the final,
GDS and views stages that follow it found their inputs unchanged, and the
final report and sign-off's figures are run 43's.

.. code-block:: text

   5_2_route.log   Number of violations = 0.          run time 1990 s (4 threads)
   6_final.log     worst slack max 1.8   worst slack min 3.8
   signoff         setup_slack_ns=0.003031 hold_slack_ns=0.001628
   SIGNOFF PASS wam_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With the lock compared, the bank passes 28 checks, one more than in run 43.

3 Router (run 46)
=================

The detailed route repeated run 42's rounds exactly (66,568 markers in
round 0, 15 in round 21, 8 in round 32) and stopped after round 32 with
eight markers, in 2 h 38 min on twelve threads. The final report reads
-123.7 ps of setup at SS, where global routing had ended at -50.0 ps.

.. code-block:: text

   5_2_route.log   Number of violations = 8.   run time 9456 s
   6_final.log     worst slack max -123.7   tns max -25772.5   worst slack min -11.9

Sign-off's results are in the table below, next to run 31's, the last
router that was signed off.

==============================  ==========================  ==========================
Check                           Run 31                      Run 46
==============================  ==========================  ==========================
routing                         pass                        8 markers, all at x 44.6 to 44.8 um
drc                             pass                        2 M4.S.1 at (44.77, 124.21)
lvs                             pass                        4 shorts (the same markers)
setup at SS                     -391.1 ps, 360 endpoints    -123.7 ps, 816 endpoints, 25.7 ns
output setup at SS              -45.4 ps, 4 endpoints       -30.8 ps, 9 endpoints
hold at FF                      -0.05 ps, 1 endpoint        -11.9 ps, 33 endpoints
slew at SS                      246 pins, worst 844.4 ps    76 pins, worst 509.9 ps
==============================  ==========================  ==========================

The worst setup path runs from a park port's held warp into the park
controller's tag register, and the next ones from the set filter into its
overflow flags. The worst hold path is a scan shift within a wake group.
Equivalence, the benches, gate-level simulation, mutants, coverage,
crossings, IR and power pass. The markers are discussed in
runs/router_congestion.rst, section 17.

4 Top (run 47)
==============

The top was built from synthesis on run 45's and run 46's views. Global
routing ended at +41.0 ps of setup and +10.0 ps of hold, the detailed
route with no marker after 39 minutes, and the ECO stage (its resized
clock drivers and repairs, every signal wire routed again) with no marker
either.

.. code-block:: text

   5_1_grt.log     worst slack max 41.0   worst slack min 10.0
   5_2_route.log   Number of violations = 0.   run time 2368 s
   5_3_eco.log     eco route: 0 violations left
                   clock slew at TT: worst 64.0 ps, 6 pins over 60 ps, 6 over 55 ps
                   clock driver clkbuf_7_89__f_clk stays BUFx24_ASAP7_75t_L, the largest of its family

Sign-off ran in two parts, with its own folders: every check but drc
(SIGNOFF FAIL: 25 passed; failed: ir, clocks; open: levels), and drc alone.
Setup, hold, electrical, routing, lvs, equivalence, the benches,
gate-level simulation, mutants, coverage, crossings and power pass.

.. code-block:: text

   FAIL  clocks  slew/func/TT: 63.987 ps (at most 60), l2_out_data[94]_reg/CLK; 6 of 1202 pins over
   FAIL  ir      drop/VDD: 6.2819 % (at most 2), 44 mV at u_bank1 (111.688, 85.344)
                 drop/VSS: 6.4091 % (at most 2), 44.9 mV at u_bank1 (111.88, 85.348)
   OPEN  levels  wam_router: build/signoff/wam_router/report.json says FAIL

The clock slew sits on one leaf whose driver is already the largest
buffer. Run 40, with the same flow on run 31's router, had 43.5 ps.

The ir figure is that of runs 27 and 29, where the tool puts each
partition's whole power into one row of its straps. Run 40's pass
(0.72%, runs/top_closure.rst section 14) does not stand against it.
That run had only the ir check, and its drop script's total power was
13.3 mW, the top's own cells, against 216 mW here with the partitions'
power. The 'tool:' row and the own check `make ir-top` therefore stand
again.

5 Own checks
============

The own checks ran on the final databases of runs 45 to 47. The first
command, `make signoff-own`, stopped at the router's target check, so the
rest ran with `make -k`.

.. code-block:: text

   SCAN PASS wam_bank: 8 chains, 3889 flops, 519 shift cycles
   SCAN PASS wam_router: 22 chains, 12389 flops, 596 shift cycles
   SCAN PASS wam_top: 58 chains, 29147 flops, 596 shift cycles
   TARGETS PASS wam_bank
   FAIL  utilization     55.9% against 52% (window 44% to 55%), 10216.6 um2 of cells over 18291.6 um2
   PASS  macro_paths     worst 153.7 ps at u_park.u_directory.u_macro/rd_out[16] (output), limit 60 ps
   TARGETS FAIL wam_router: 1 checks
   TARGETS PASS wam_top
   PASS  bist: BENCH PASS, FIGURE bist_cycles 2680 as in RTL
   PASS  fault_22: BIST_STATUS and the fail masks name the macro
   PASS  fault_36: BIST_STATUS and the fail masks name the macro
   IR TOP PASS   top/VDD 0.927 %, top/VSS 0.803 %, sum/VDD 1.843 %, sum/VSS 1.613 %

Each check's bad cases failed as they must. `make ir-top` read the top's
sign-off reports from the part run's folder (IR_BUILD pointed at a folder
of links).

Flat timing (`make -j 3 flat-timing`) ran in every mode and corner:

.. code-block:: text

   func_SS   FLAT setup WNS -123.7 ps   hold WNS -5.8 ps    28 partition ports miss their budgets
   func_FF   FLAT setup WNS  187.0 ps   hold WNS -11.9 ps    7 partition ports miss their budgets
   shift_SS  FLAT setup WNS 2142.2 ps   hold WNS -11.6 ps
   shift_FF  FLAT setup WNS 2241.6 ps   hold WNS -11.9 ps
   BUDGET MISS u_bank3/scan_in[5] input arrival 625.1 ps against 500.0 ps
   BUDGET MISS u_router/bank0_feed_op[2] output arrival 279.9 ps against 250.0 ps
   BUDGET MISS u_router/scan_out[12] output arrival 302.6 ps against 300.0 ps

The bist mode gives the func figures. The setup miss and the hold miss at
FF (a scan shift in a wake group) are the router's own. The hold miss at
SS runs from the top's L2 input l2_in_sector[42] into tap_sector[42]_reg
(-11.6 ps in shift). Every SM input meets its budget.
`make handoff` was not run on this build.
