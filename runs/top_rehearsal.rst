.. ============================================================================
.. top_rehearsal.rst: the top's flow on earlier partition views
.. ============================================================================

==========================================
Run 13: a rehearsal of the top
==========================================

1 Run
=====

The top's flow ran in a scratch build (build/scratch/top_r, the project's
Makefile with BUILD pointed there) on the bank's views from run 10 and
views of the router written from its clock-tree database of run 12, since the
router was not routed yet. It found two faults in the settings, which were
fixed: the L2 pin groups were 1.5 um too short for 352 pins, and hard
blockages over the channels left taps in the blocked rows, while cutting those
rows left channels that pdngen could not repair (PDN-0179), so the channels
stay on soft blockages.

The top then placed at SS with ideal clocks:

.. code-block:: text

   worst slack max 136.6
   tns max 0.0
   utilization 5.8% (no target): 10482 cells of 994.4 um2, core 71220.4 um2, macros 54062.6 um2

Its clock tree stopped:

.. code-block:: text

   532.96 source latency tap_data[12]_reg/CLK ^
  -158.12 target latency u_router/clk ^
   [INFO RSZ-0046] Found 2377 endpoints with hold violations.
       final |       0 |    2121 |            0 |    +0.3% | -94.044 | -46751.152 | tap_data[5]_reg/D
   [ERROR RSZ-0060] Max buffer count reached.

2 Diagnosis
===========

The tree builder reads each partition's insertion delay from its timing view
(257 to 267 ps) and drives the partitions' clock pins about 160 ps after the
root. To balance, it delayed the top's own register tree with delay buffers,
whose branches then spread from under 100 ps to 533 ps, so the top's own flop
to flop paths (the L2 channel registers and the tap) need hold buffers by the
thousand. A first rehearsal on the router's earlier view, whose tree reached
407 ps, failed the same way with the SM inputs at the router's pins missing
hold by up to 104 ps.

3 Open
======

The top needs its own tree built as a balanced register tree first, with the
partitions' clock pins driven from a branch whose delay matches their
insertion delay, rather than the stock macro balancing. This is the next step
for the top. The top in build/wam_top has not been rebuilt on the current
floorplan.
