.. ============================================================================
.. clean_rebuild.rst: rebuild from a clean clone of commit 2341594
.. ============================================================================

==========================================
Runs 43 and 44: rebuild from a clean clone
==========================================

1 What was run
==============

Commit 2341594 was cloned into an empty folder with an empty build folder,
and the bank (run 43) and the router (run 44) were built from synthesis
with the committed settings. The bank was built to GDS and its views, and
`make signoff-wam_bank` ran sign-off on it. The router was built to the end
of global routing and stopped there, since its detailed route took over
four hours in run 42. The top was not built. The clone sat outside the
project's checkout, where sign-off finds no lock file, so its lock check
reads not applicable.

2 Bank
======

The rebuild repeats run 19 exactly: the same cell count and utilization
after global routing, the same final slack, and sign-off's figures to the
femtosecond.

.. code-block:: text

   5_1_grt.log   utilization 56.9% (target 54%): 25993 cells of 3488.9 um2
   6_final.log   worst slack max 1.8   worst slack min 3.8
   signoff       setup_slack_ns=0.003031 hold_slack_ns=0.001628
   SIGNOFF PASS wam_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

3 Router
========

The router's placement ran with the flow's eight threads (run 36, whose
placement run 42 took, ran with three) and gave the same cells,
utilization and slack at every stage that both reached, through the end of
global routing:

.. code-block:: text

   3_place.log   utilization 48.6% (target 52%): 58318 cells of 8892.6 um2   (run 36: the same)
   4_cts.log     worst slack max -25.2   tns max -32.1   worst slack min 7.9  (run 42: the same)
   5_1_grt.log   Total   2248581   1369412   60.90%   5 / 1 / 213          (run 42: the same)
                 [INFO RSZ-0038] Inserted 4007 buffers in 2748 nets.     (run 42: the same)
                 worst slack max -50.0   tns max -622.0   worst slack min -4.4
                 utilization 55.9% (target 52%): 69606 cells of 10216.6 um2   (run 42: the same)

Not done: the router's detailed route, final stage, views and sign-off,
the whole top, and the own checks. The router's settings now take twelve
threads, the count of run 42's detailed route.
