.. ============================================================================
.. bank_free_way.rst: bank placement with the registered free-way vector
.. ============================================================================

==========================================
Run 5: bank with a registered free-way vector
==========================================

1 Cause and fix
===============

Run 2 missed the period by 129 ps on the path from the feed pins through the
64-way choice of the set's free way into the macros' write-enable registers. The
bank now keeps a registered one-hot vector of each set's first free way, updated
every cycle with the park and free bypasses, so that behind the feed pins only
the set decode and one AND-OR per way remain. The flow's checkpoint after global
placement is now legalized, so that the sign-in checks see legal cells.

2 Results
=========

The table below compares the two runs (``make place-wam_bank``, 4 threads,
build/wam_bank/3_place.log).

=========================  ============  ============
Figure                     Run 2         Run 5
=========================  ============  ============
WNS at SS (ns)             -0.129        -0.042
TNS at SS (ns)             -0.570        -4.396
Cells                      22,469        24,560
Flops                      3,568         3,889
Utilization                54.0%         59.4%
=========================  ============  ============

The tool's own lines:

.. code-block:: text

   worst slack max -42.2
   tns max -4395.6
   utilization 59.4% (target 54%): 24560 cells of 3310.3 um2, core 7728.2 um2, macros 2154.1 um2

3 Open
======

The worst path still starts at ``feed_set`` and ends at a record macro's write
enable. The TNS grew because many paths now end a few ps short, and the 321
free-way flops and the repair buffers raised the utilization to 59.4%, over the
54% target: the floorplan check fails on it, so the bank's core must grow by
about 10% at the next floorplan. Hold and macro-path slack were not judged.

4 Run 6: the widened core
=========================

The same RTL was placed on the widened core (8,285.6 um2) in a scratch build
(build/bank_timing/final2, the flow of that hour). It gave a WNS of -36.1 ps and
a TNS of -3.639 ns at 54.1% utilization. 240 of the 245 failing endpoints are
the new free-way flops, which the feed pins also reach. The project build
(build/wam_bank) has not been placed on the widened core yet, so this figure
rests on a scratch build.
