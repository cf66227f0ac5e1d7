.. ============================================================================
.. bank_route.rst: the bank from clock tree to GDS
.. ============================================================================

==========================================
Runs 9 to 11: the bank to GDS
==========================================

1 Run 9: clock tree with a 350 ps feed budget
=============================================

The bank's first clock tree (``make cts-wam_bank``) left the setup slack at
-70.9 ps with a TNS of -12.6 ns. Every failing endpoint was a free-way flop
fed from the feed pins:

.. code-block:: text

   193    -75.3  port:feed_op -> u_valid.first_free_reg
    47    -72.3  port:feed_op -> u_valid.any_free_reg
    59    -67.1  port:feed_set -> u_valid.first_free_reg

The bank updates the free-way flops from the feed in the feed's first cycle,
about 10 cells deep, and the tree's 5% derate on 230 ps of insertion delay took
another 20 ps. The router launches its feeds straight from registers, so the
budget moved: the router's feeds now leave within 250 ps (0.750 ns output
delay), the top wire keeps 200 ps and the bank's feed inputs get 450 ps (0.550
ns input delay). The first try also put two SRAM clock pins on a gated leaf,
since the flow took any clock buffer as a leaf; it now walks the ungated tree
from the clock port.

2 Run 10: the bank routed and judged
====================================

With the new budget the bank placed at +19.6 ps, met setup after the tree
(+0.3 ps, hold +9.8 ps with 1,971 hold buffers), and routed with no violation.
Extracted timing in the flow gave -11.3 ps (TNS -22.6 ps) and a hold slack of
+3.1 ps. The full ``signoff run signoff/wam_bank.toml`` passed 23 checks,
among them drc, lvs, equiv, gatesim, coverage, mutants and routing, and failed
five:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst _32667_/A 0.3201 ns (at most 0.32)
   fail output_setup/func/SS: -0.01337 ns (at least 0), s1_data[157]_reg/QN to scan_out[7]
   fail setup/func/SS: -0.007164 ns (at least 0), feed_set[0] to g_way3.u_record3.u_collar.we_reg/D
   fail slew/func/TT: 131.9 ps (at most 60), u_timeout.counter[108]_reg/CLK; 51 of 3889 pins over
   fail drop/VDD: 1.9167 % (at most 1), 13.4 mV at clkbuf_leaf_23_clk_regs (9.072, 92.61)
   error run: runs/signoff.csv has no row for wam_bank: run once with --record, and commit it

The drop lay on one row over each tag macro: the macro grid's 2 um halo had
taken the row's vias to the M5 straps, so 14 um of bare M1 and M2 rails fed a
clock buffer (25 pins over 1%, all in that row). The clock slew came from
leaves of 20 sinks spread over 40 um. The scan output missed a 0.700 ns output
delay in the functional mode, where the specification times scan ports like
the top's scan pins.

3 Run 11: fixes
===============

The macro grid's halo shrank to 1.0 um across and 0.5 um along the rows,
inside the placement halo, leaves to 10 sinks over 20 um with every clock net
on a double-width rule, and the partitions' scan ports got the 0.500 ns that
the SM ports carry. The run's figures follow in the run table.
