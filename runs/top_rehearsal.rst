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

3 Run 15: the top's own tree
============================

The top's flow ran again in a scratch build (build/scratch/top2), on the
bank's views of run 11 and the router's views written from its clock-tree
database of run 14 with placement parasitics. The clock-tree stage now builds
the register tree without sink clustering, with the partitions' clock pins
off the net, and then gives each partition a branch of its own
(flow/scripts/partition_clock.tcl, specification section 5.1). The first
pass balanced every partition's flops to the registers' mean:

.. code-block:: text

   partition clock: clk_registers 4 delay buffers, 308.7 ps against 314.1 ps
   partition clock: clk_u_router 0 delay buffers, 314.1 ps against 308.7 ps
   [INFO RSZ-0032] Inserted 1052 hold buffers.
   worst slack max 99.1   tns max 0.0   worst slack min 10.0

Global routing then did not converge: 38 of 100 rounds took 40 minutes, and a
probe with five rounds left 16,233 overflows, 9,786 of them on M6 over the
router's west and east edges. Hold repair had put about 420 buffers on SM
inputs, which lead straight from the top's north edge to the router, and
placed them in the strip and the channels. Their detours crossed the router on
M6. The bank2 and bank3 feeds also jog 4 to 10 um in the east channel, since
the router's east pins start at 46 um, above the directory, and the bank's at
36 um.

The SM nets are now kept out of hold repair at the top, since the router's own
budget covers them, and the partitions are clocked 10 ps ahead of the top's
registers (``partition_clock_lead``), which the SM inputs' hold needs. The
second pass:

.. code-block:: text

   4_cts.log     [INFO RSZ-0032] Inserted 643 hold buffers.
                 worst slack max 100.3   tns max 0.0   worst slack min 9.9
   5_1_grt.log   Total overflow 0
                 worst slack max 28.1   tns max 0.0   worst slack min 8.0

The table below compares the two passes.

=====================  =============  =============
Figure                 First pass     Second pass
=====================  =============  =============
Hold buffers (tree)    1,052          643
Global route overflow  16,233 (5)     0
Setup after routing    ---            +28.1 ps
=====================  =============  =============

4 Run 17: the top in the project build
======================================

The top was then built in build/wam_top from synthesis to fill and
extraction, on the bank's views of run 11 and router views written with
placement parasitics from run 14's global-route database (the router's netlist
is final there, but it is not routed). Its figures therefore are estimates.

A first build's final report read 408 warnings that the extracted parasitics
named pins that do not exist (STA-1652): insert_buffer had given the delay
chain's buffers and nets the same names (clk_registers_delay4647), so the
SPEF's nodes of those nets read as pins of the buffers, and those clock nets
were timed without their wires (setup +82.1 ps, hold -3.8 ps). The chain's
nets are now named apart (``*_delayed``), and the build was repeated from the
clock tree:

.. code-block:: text

   3_place.log     worst slack max 109.6   utilization 5.7%: 10457 cells
   4_cts.log       partition clock: clk_u_router 0 delay buffers, 314.2 ps against 317.9 ps
                   [INFO RSZ-0032] Inserted 645 hold buffers.
                   worst slack max 101.2   worst slack min 10.0
   5_1_grt.log     Total overflow 0   worst slack max 40.7   worst slack min 6.0
   5_2_route.log   detailed route: 0 violations left   (1,648 s)
   6_final.log     worst slack max 75.6   worst slack min -4.4   tns min -13.6
                   5 pins over the 320 ps slew limit, worst 355.5 ps

No STA-1652 warning is left. Hold misses by 4.4 ps at FF after extraction,
and five pins break the slew limit. Sign-off was not run on the top, and its
GDS waits for the router's.

5 Run 23: the top on the signed-off bank
========================================

The top was built again from its floorplan, on the bank's views of run 19
and the same router views as run 17 (written from run 14's global-route
database), since the router's routed views of run 22 came later. Its GDS
holds the bank's GDS of run 19 and the router's of run 22.

.. code-block:: text

   3_place.log     worst slack max 187.6   utilization 5.8%: 10491 cells
   4_cts.log       [INFO RSZ-0032] Inserted 639 hold buffers.
                   worst slack max 104.9   worst slack min 10.1
   5_1_grt.log     Total overflow 0   worst slack max 39.1   worst slack min 9.4
   5_2_route.log   detailed route: 0 violations left   (1,946 s)
   6_final.log     worst slack max 81.7   worst slack min 5.1

The top now meets hold at FF in the flow's report (-4.4 ps in run 17).
Sign-off times it against the router's routed views. Its first run was
stopped after 24 checks because the configuration lacked the register
crossings and the unread AHB inputs. It reported 3 data pins over the slew
limit at SS (362.0 ps), 1,921 SM ports without a top buffer, an IR drop of
2.46% on VDD and 6.91% on VSS at bank1 against 2%, and 7 clock pins over
60 ps at TT (66.9 ps). A second run on the corrected configuration passed
its first 21 checks, crossings among them, and had not finished drc, lvs,
electrical, clocks, ir, mutants and levels when work stopped.
