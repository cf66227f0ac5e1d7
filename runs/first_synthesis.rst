.. ============================================================================
.. first_synthesis.rst: cell counts of the first synthesis and WAYS
.. ============================================================================

==========================================
Run 1: first synthesis and the choice of WAYS
==========================================

1 Run
=====

Every level was synthesized at full size with the project's flow (Yosys,
read_slang, ASAP7 LVT at SS, flat, macros and clock gates kept), and the bank
also with ``WAYS`` set to 2 and 3 in a scratch build. The counts come from Yosys
``stat`` (build/LEVEL/1_synth_stat.txt).

The table below gives the counts.

==============  =====  ========  ======  ======
Level           WAYS   Cells     Flops   Macros
==============  =====  ========  ======  ======
wam_bank        2      11,211    2,130   5
wam_bank        3      16,017    2,814   7
wam_bank        4      20,617    3,498   9
wam_router      ---    54,330    12,331  1
wam_top own     ---    3,461     1,191   0
==============  =====  ========  ======  ======

With four banks, the router and the top's own logic, the totals are 102,635
cells at ``WAYS`` = 2, 121,859 at 3 and 140,259 at 4.

2 Decision
==========

``WAYS`` = 3 comes nearest the planned 123,000 cells. ``WAYS`` stays at 4,
because the memory requirement fixes four 64x28 tag arrays and four 64x21
record arrays in each bank (37 macros in all), and ``WAYS`` = 3 would drop eight
of them. The count is off because the router holds 2.6 times its planned
21,000 cells: its 20 source-and-bank queues of 318 bits, the five input
registers and the four feed registers alone come to about 9,400 flops. The
planned size moves, not the function. The bank holds 20,617 cells against
23,000 planned and the top's own logic 3,461 against 10,000.

The locked cell settings allow 1.5 times twice the planned size at each level,
so all three levels lie within the size bar.

3 Not checked
=============

The counts include the buffers that ABC inserts (5,942 in the router). No count
was taken after a resynthesis with a different ABC script.
