.. ============================================================================
.. routed_checks.rst: flat timing and BIST on the routed netlists
.. ============================================================================

==========================================
Run 24: flat timing and BIST after routing
==========================================

1 Inputs
========

Both checks read each level's final netlist and SPEF from the flow: the bank
of run 19, the router of run 22 (routed with 104,990 markers left, so its
parasitics are those of a layout with shorts) and the top of run 23. Flat
timing links the top with four bank copies and the router, reads each SPEF
with its instance path, and times every mode at SS and FF
(``make -j 3 flat-timing``). BIST runs the top bench's BIST tests on the
same netlists (``make GATE_STAGE=6_final bist-netlist``).

2 Flat timing
=============

The first pass took each partition's mean clock latency from the latest
arrival at its register clock pins, which is the falling edge, half a period
after the rising one. Every arrival then read 500 ps early, and the session
with a tightened feed_valid budget passed although it must fail. The script
now takes the rising edge alone, and the tightened session fails as it must
(feed_valid arrives 397.9 ps into a 20 ps budget).

The table below gives the second pass. Budgets are met in every mode at both
corners.

==============  =============  ============  ===============================
Mode, corner    Setup WNS      Hold WNS      Tightest port budget
==============  =============  ============  ===============================
func, SS        -252.7 ps      +6.3 ps       router sm2_snp_data[115], 24.6 ps left of 500 ps
func, FF        +127.8 ps      -10.2 ps      router sm2_snp_data[115], 29.4 ps left of 500 ps
bist, SS        -252.7 ps      +6.3 ps       as func
bist, FF        +127.8 ps      -10.2 ps      as func
shift, SS       +2,157.9 ps    -9.7 ps       bank3 scan_in[6], 308.1 ps left of 2,500 ps
shift, FF       +2,306.4 ps    -0.3 ps       router sm2_snp_data[115], 418.5 ps left
==============  =============  ============  ===============================

The setup misses are the router's own (its wake logic, as in its sign-off).
Hold misses at FF by 10.2 ps (TNS -80 ps) from the top's SM input ports to
the router's input registers (sm3_snp_data[112] to event_data[880]), which
neither level sees alone: the top leaves the SM pass-through nets without
hold buffers, and the router's own sign-off times them against its own mean
clock arrival. The shift-mode hold miss at SS (-9.7 ps) was not traced
further. 780 drivers without a load carry no parasitics, as the note says.

3 BIST
======

.. code-block:: text

   PASS  bist: BENCH PASS, FIGURE bist_cycles 2680 as in RTL
   PASS  fault_22: BIST_STATUS and the fail masks name the macro
   PASS  fault_36: BIST_STATUS and the fail masks name the macro
   PASS  hidden_fault fails, as it must: BENCH FAIL cycle 2867
   bist_netlist: 6_final, 1048 s in all

BIST runs in 2,680 cycles on the routed netlists of all levels, as in RTL.
The netlists are simulated without delays, so the router's shorts are not
seen here.
