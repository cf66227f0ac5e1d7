.. ============================================================================
.. release_run.rst: every level from one clean clone
.. ============================================================================

==========================================
Runs 61 to 64: the first clean full run
==========================================

1 What was run
==============

Commit 016a215 was cloned with an empty build folder beside the checkout,
and `make -j 4 signoff` built every level from synthesis (make ended after
4 h 12 min). The bank (run 61) and the router (run 62) came out
byte-identical to runs 55 and 54 in every database and view, so the flow
repeats at its pinned thread counts. The top (run 63) is new: each bank's
scan pins stand on the south edge below the bank's own, and the top's flow
and ECO keep 20 ps of hold margin. A trial build of the same commit on runs
54 and 55 gave identical top databases up to the detailed route.

The run's own checks stopped at the router's known utilization miss and
held nothing else back only by chance, so `make signoff` now runs every
own check after every level's sign-off (commit 5e732fd). The own checks
were then run with that target in the same clone.

2 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS wam_bank: 28 passed                       (run 61)
   signoff run --release: SIGNOFF PASS wam_bank: 29 passed
   SIGNOFF OPEN wam_router (not signed off): 26 passed; open: clocks, electrical   (run 62)
   SIGNOFF FAIL wam_top (not signed off): 26 passed; failed: crossings; open: ir, levels   (run 63)
                setup_slack_ns=0.06867 hold_slack_ns=0.018692 power_mw=216.35

The top failed crossings because placement now ends the hclk scan chain
on access_wdata[7]_reg, where the configuration's entry named the access
index flops of run 27. The entry now names the access data flops (commit
da3a6fa, where a first fix that named all three access registers failed,
since every pattern must match a crossing). A run of crossings alone on
run 63 passes with it. The full sign-off of the top on that commit was
started but had not ended when work stopped, so run 63's recorded verdict
is the FAIL above. The router's open items are those of run 54.

3 Own checks
============

.. code-block:: text

   SCAN PASS wam_bank, wam_router, wam_top (8, 22 and 58 chains)
   TARGETS PASS wam_bank, wam_top; TARGETS FAIL wam_router (utilization 56.1%)
   func_SS   FLAT setup WNS 10.2 ps   hold WNS -1.2 ps   3 partition ports miss their budgets
   func_FF   FLAT hold WNS -3.5 ps
   shift_SS  FLAT_TIMING PASS
   shift_FF  FLAT hold WNS -1.5 ps
   BUDGET u_bank0 worst input scan_in[4] 569.2 ps against 500.0 ps
   BUDGET u_bank1, u_bank2, u_bank3: every scan input within 500 ps (worst 487.0 ps)

The moved scan pins took the bank scan-input misses from 28 to 3, all on
bank0, whose scan_in[2], [4] and [7] carry an HB4xp67 hold buffer from the
clock-tree stage (77.5 ps at SS) although their hold slack at FF is over
50 ps without it. Hold misses -1.2 ps at SS (sm3_snp_data[105] into the
router) and -3.5 ps at FF (l2_in_mask[26] into tap_mask[26]_reg). BIST on
the netlists, make handoff and the layout picture were not run on this
build.

4 Router slew ECO probe (run 64, scratch)
=========================================

On run 54's routed database, repair_design limited to the 11 nets of the
slew pins put 10 buffers on them with the global router's incremental
state open, and no GRT-0703 followed. The detailed route over the kept
wires stopped on DRT-1231 at a scan-enable pin of an untouched net. With
a full global route for guides and the wires of all 284 scan-enable nets
removed as well, it reached 30 markers by its third round and stood there
to round 20, when it was stopped. The estimate after the repair still
showed 499 ps at the queue entry pins. It is not in the flow.
