.. ============================================================================
.. trial_placement.rst: first placement of every level
.. ============================================================================

==========================================
Runs 2 to 4: first placement of every level
==========================================

1 Runs
======

Each level was taken through floorplan, power grid, scan swap, timing-driven
global placement, scan stitching, repair and detailed placement with the
project's flow (``make place-LEVEL``, 4 threads). Timing is setup at SS with
ideal clocks, 30 ps uncertainty and the derates of the constraints.

The table below gives the results (build/LEVEL/3_place.log).

============  ==========  =========  ========  ======  ==========
Level         WNS (ns)    TNS (ns)   Cells     Util.   Run time
============  ==========  =========  ========  ======  ==========
wam_bank      -0.129      -0.570     22,469    54.0%   73 s
wam_router    -0.012      -0.012     64,609    51.3%   1,009 s
wam_top       +0.210      0.000      11,086    4.4%    65 s
============  ==========  =========  ========  ======  ==========

2 Diagnosis
===========

The bank's worst path runs from the feed pins through the choice of the set's
free way into the way write-enable registers of the macros:

.. code-block:: text

   Startpoint: feed_set[3] (input port clocked by clk)
   Endpoint: u_record1.u_collar.we_reg (rising edge-triggered flip-flop clocked by clk)
                         650.0  650.0 ^ input external delay
   ...
                               1099.4   data arrival time
                                970.0   data required time

The 650 ps input delay of the partition budget leaves 320 ps for a 64-way select
of the free-way bits, which synthesis maps to about ten levels. A registered
one-hot vector of each set's first free way, so that only a decode and an
AND-OR remain behind the pins, is the fix under way in the RTL.

The router's worst path is a scan output in the functional mode, 11.6 ps short
of its 700 ps output delay after a long wire to the port. The first router
placement also showed 689 flops a chain over 18 chains, over the planned 600, so
the router now has 22 chains. The top's own logic meets timing with 209 ps to
spare.

3 Not checked
=============

No clock tree, routing or parasitic extraction was run, and hold was not
judged. The bank figure predates the last RTL changes to the free-way choice.
