.. ============================================================================
.. port_skew.rst: router clock tree rebuilt for port skew, and the top
.. ============================================================================

===================================================
Runs 57 to 60: port skew at the router's clock tree
===================================================

1 What was run
==============

Run 54 left three open items at the router: port skew (73.0 ps against
50 ps at SS, on 330 of 4,044 port registers), slew on 41 pins (worst
613.0 ps at SS) and one clock pin at 98.3 ps of slew at TT. All three were
traced on run 54's databases with scratch scripts. The fixes went into
the clock-tree, global-route and ECO stages (commits 962ece2 and
9f28279), and the router was rebuilt from its clock tree in a clone of
main, with the stages up to placement copied from run 54's clone under
matching stamps:

- run 57: the router to the end of global routing, stopped there;
- run 58: the bank from its clock tree, whose stage scripts had changed
  text;
- run 59: the router again from its clock tree, without run 57's second
  slew repair;
- run 60: the top from synthesis on runs 54 and 55, with a new budget for
  its scan inputs and more hold margin (commit 6b93a20), in a clone of
  9f28279 with three threads.

The router's changes were then taken out again (commit 2e88969), since
they cost far more setup than the ECO stage can recover, and so were the
top's (commit 3aedb0f), since the new scan-input budget breaks the
specification's bound. Runs 54 to 56 stay the levels of record, and run
58 repeats run 55's databases.

2 Diagnosis
===========

2.1 Port skew
-------------

Sign-off counts port skew from the mean clock arrival of all 12,389
registers, the same mean that the port budgets count from, and the
queues' twenty entry trees set it. The port registers were found by a
walk through logic from every port but the clock and the mode ports,
forward from inputs and back from outputs. It gave sign-off's 4,053
instances exactly, 4,044 of them registers and the rest clock gates. The
scratch trial of run 54 had counted skew from the port registers' own
mean (334.1 ps against sign-off's 351.4 ps), so it read the skew on the
wrong side.

Against the right mean, run 54 at SS had 317 port registers early and 17
late. The early ones were nearly all of SM0's snoop data tree (51 ps
before the mean) and parts of bank 0's and bank 1's feed trees. The late
ones sat on five leaves, three of them under one ungated branch buffer
(clkbuf_5_9_0_clk_regs, up to +73.0 ps at sm0_wake_warp[11]_reg).

The clock-tree stage's estimate and the routed extraction were compared
register by register. The mean of all registers moved from 319.9 ps to
351.4 ps. The gated port trees moved 12 to 23 ps less than that mean,
while the late leaves moved 45 to 73 ps more. Scaling the clock wires'
resistance by 1.5 to 2.5 in the estimate did not find those leaves (each
scale left a worst error of 72 ps), and neither did the global route's
parasitics (event_data[800]_reg: +3.4 ps at global route, +78.7 ps
routed), so their extra delay comes with the detailed route.

The clock pin at 98.3 ps of slew and the earliest port registers
(event_data[554]_reg at -66.1 ps) share one cause: the tree builder left
registers on branch nets that also drive buffers, a level above the other
registers of their tree.

2.2 Slew
--------

At the end of run 50's global route 29 pins were already over the slew
limit, the worst of them at 730.4 ps. The worst net (net5916) is driven by
a BUFx12 from placement and runs 97 um to its one load, with 50.2 fF of
extracted wire. The long-wire repair before the setup repair splits such
nets, and the setup repair then took 93 buffers out again.

3 Router changes tried (runs 57 and 59)
=======================================

- Clock tree: registers on branch nets moved behind leaf buffers of their
  own (313 nets). The port registers were then balanced against the mean
  of all registers at SS: a clock gate whose earliest port register lay
  more than 20 ps early got a BUFx4 on its gated clock, one buffer of the
  builder's delay chain ahead of the ungated tree was taken out while that
  tree's port registers lay late on average, and a leaf more than 15 ps
  late took its input from one level up.
- Global route: the setup repair kept its buffers (-skip_buffer_removal).
  Run 57 also ran the slew and long-wire repair again after it.
- ECO: before the other threshold swaps, a clock buffer above port
  registers more than 42 ps from the mean at SS would take its SLVT or
  RVT twin, if it had at most 100 port registers below it. On run 54's
  routed router, scratch runs of this step gave -51.3 to +42.0 ps without
  that limit but left hold at -48.6 ps, and -54.9 to +53.8 ps with it,
  with hold at +2.1 ps.

The clock-tree stage met its aim. The table below compares it with run
54's (run 50's tree), from the stage's own reports at SS.

==============================  ==============  ==============
Figure                          Run 54          Runs 57, 59
==============================  ==============  ==============
Port registers from the mean    ---             -19.6 to +15.0 ps
Hold buffers                    3,949           4,439
Worst setup                     -23.8 ps        -22.9 ps
Utilization                     53.0%           53.6%
==============================  ==============  ==============

The cost showed at global routing. Setup repair started there from 1,450
failing endpoints (719 in run 54) and ended near run 54's figure, but hold
repair then found 1,642 endpoints short (838 in run 54). Its buffers went
onto the bank inputs (bank0_wake_warp into u_wake.lane_warp_q,
bank1_occupancy into SM0's occupancy registers), where a hold buffer beside
the pin drives the long wire to the register.

.. code-block:: text

   run 54   5_1_grt.log   worst slack max -70.6    tns max -546.5     slew pins 29
   run 57   5_1_grt.log   worst slack max -208.2   tns max -21218.2   slew pins 11   second slew repair: 878 buffers on 804 nets
   run 59   5_1_grt.log   worst slack max -226.5   tns max -11168.7   slew pins 25   utilization 57.1%

   run 59   bank0_wake_warp[7] (in)            650.0 input external delay
            hold18765/Y (HB4xp67_ASAP7_75t_L)   94.1
            hold10428/Y (HB4xp67_ASAP7_75t_L)  181.6   15.1 fF
            input129/Y (BUFx2_ASAP7_75t_L)      97.3
            hold10429/Y (HB4xp67_ASAP7_75t_L)  133.6
            slack -226.5 ps into u_wake.lane_warp_q[7]_reg

The ECO stage's threshold swaps took run 50 from -61.1 ps to +7.2 ps, so
a route from -226.5 ps cannot close. The changes were therefore taken out
of the flow.

Part of the added hold requirement was traced on the two clock-tree
databases with the placement estimate at FF. The input delays count from
the one register that the constraints pick as nearest the mean at every
corner. In run 54 that register (u_wake.g_sm[0].u_port.returned_q[3]_reg)
is clocked 12.0 ps before the mean of 183.6 ps at FF, and in run 59
(pending[187]_reg) 18.1 ps before the mean of 183.3 ps, since the balance
at SS moved the trees' arrivals at FF apart by other amounts. Every input
therefore reaches its register 6.4 ps earlier at FF against the same
clock, and hold repair has that much more to add on each input path. The
rest of the doubling (the delayed gated trees' own inputs, the corners'
spread) was not traced.

4 Top (run 60)
==============

The top's scan inputs run straight to the partitions' scan inputs, whose
share outside a bank is 500 ps. With 400 ps for the chip outside the top,
flat timing of runs 54 to 56 found 28 bank scan inputs late at SS (worst
597.6 ps), so run 60 gave the chip 250 ps. Flat timing also counts the
top's inputs from the mean of every register of both levels, most of them
the partitions' flops, and an L2 input missed hold into its tap register
by 7.6 ps at FF with 10 ps of hold margin in the flow, so run 60 kept
20 ps.

.. code-block:: text

   run 56   4_cts.log   Inserted 661 hold buffers.    5_1_grt.log   worst slack max 63.5   worst slack min 9.2
   run 60   4_cts.log   Inserted 1470 hold buffers.   5_1_grt.log   worst slack max 65.1   worst slack min 20.1
   run 60   6_final.log worst slack max 72.0   worst slack min 18.7

The early sign-off in CI and the sign-off of run 60 both fail sdc on the
new budget, which the specification bounds from below:

.. code-block:: text

   FAIL  sdc          27 of 30 items passed, 695 s
        fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 54 more: [0, 0.25] ns against the mean clock arrival at SS (min at most 0, max at least 0.4)

Everything else in the top's sign-off passes, drc and lvs included, with
ir on the tool's model and levels on the router as in run 56:

.. code-block:: text

   SIGNOFF FAIL wam_top (not signed off): 26 passed; failed: sdc; open: ir, levels
   setup_slack_ns=0.070248 hold_slack_ns=0.018717 power_mw=216.47

Flat timing of runs 54, 55 and 60 (`make flat-timing` in func and shift)
meets setup, hold and every partition budget at SS and FF, and its two
failing cases fail as they must. The 20 ps of hold margin cleared the L2
and SM input hold misses of runs 54 to 56.

.. code-block:: text

   func_SS    FLAT setup WNS   10.2 ps   hold WNS  3.3 ps   PASS
   func_FF    FLAT setup WNS  238.8 ps   hold WNS  4.2 ps   PASS
   shift_SS   FLAT setup WNS 2133.6 ps   hold WNS 14.7 ps   PASS
   shift_FF   FLAT setup WNS 2235.4 ps   hold WNS  4.9 ps   PASS

The bist mode, scan shift, BIST on the netlists and the targets were not
run on run 60.

The top's constraints and settings were therefore put back to run 56's,
the hold margin with them, since a top with the margin alone has not been
built. The scan inputs' lateness at the banks needs a faster path across
the top within the 100 ps that the two budgets leave, not a smaller
budget.
