.. ============================================================================
.. spec.rst: Penpont-WAM specification
.. ============================================================================

==========================================
Penpont-WAM specification
==========================================

1 Design
========

Penpont-WAM is the wait-on-address monitor of one shader cluster. It serves the
cluster's four SMs in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). A warp parks on a
32- or 64-bit word of shared or global memory with a predicate and a timeout. The
monitor wakes it when a full write makes the predicate true, when an atomic or
partial write touches the word, when the timeout expires or when the SM removes
the park. Spurious wakes are legal and missed wakes are not. What is seen at the
ports and registers is given in the Penpont-WAM interface datasheet, and the
partition ports and their budgets in the Penpont-WAM partition interfaces.

The design has two levels. The table below lists the partitions and the top with
their planned sizes, counted as placed cells without fill, decap or tap cells.

=============  ==================  =============  ===================================
Level          Instances           Cells planned  Macros
=============  ==================  =============  ===================================
wam_bank       u_bank0 to u_bank3  23,000 each    4 x 64x28, 4 x 64x21, 1 x 64x256
wam_router     u_router            21,000         1 x 256x32
wam_top        1                   10,000 own     none of its own
total                              123,000        37
=============  ==================  =============  ===================================

The ways of a bank are set by the parameter ``WAYS`` of wam_bank (2 to 4). Each
way holds one waiter for each of the bank's 64 sets.

The RTL is frozen at commit 3533503. A later change of the RTL needs a reason
from a report, a design review finding or a failing test, and is recorded in the
design review. At the freeze the outline of section 7 became a sign-off goal on
each level's die area.

2 Units
=======

2.1 Snoop router
----------------

The router takes five event sources, the four snoop ports and the tap of the L2
channel. For each event it forms the bank (sector bits [1:0]), the set (sector
bits [7:2]) and a 23-bit partial tag. A shared-space tag is exact: the space
bit, the SM and sector bits [17:8]. A global-space tag folds sector bits [43:8]
into 22 bits by XOR (tag bits [21:0] are sector bits [29:8] XOR sector bits
[43:30], bit 30 onto bit 8), so two global words can share a tag and cause a
spurious wake, never a missed one.

An event whose set holds no waiter is dropped by the set filter, the OR of the
banks' registered occupancy outputs and the router's own in-flight park bits.
The filter may see a set as occupied when it is empty, never the reverse. Every
other event waits in a one-entry queue of its source and bank, so that no bank
waits behind another bank's event. There are 20 such queues. When an event finds
its queue full, its bank and set are marked in a 256-bit flush vector, and the
bank later wakes every waiter of that set with reason spurious. No event is
lost. Each bank's flush pointer steps one set with every flush, and a flush
takes the set at the pointer when it is marked, else the lowest marked set, so
that lower sets marked again and again cannot hold a higher one back.

Each bank takes one operation a cycle. A park or removal goes first, then the
queued events by round robin over the sources, then a flush or a free cycle for
the bank's timeouts. While a bank has flush or timeout work, at least one cycle
in every 16 is kept for that work, free of parks, removals and lookups. While
its queues hold an event and it has fed no lookup for 4 cycles, a cycle is kept
for lookups and free of parks and removals, after the service work when both
are due. So a bank feeds a lookup at least once in every 17 cycles while events
wait, and an event waits in its queue at most 85 cycles (five lookups), whatever
parks and removals the ports carry. Kept cycles of every bank fall in one fixed
cycle of every five, counted from the core reset, so at most one park or removal
choice is put off in any five cycles. While BIST holds the park ports, a bank's
flushes go ahead of its lookups, and an event that finds its queue full marks no
set, because every set that can hold a waiter is then already marked.

2.2 Park controller
-------------------

The park controller holds a one-entry buffer behind a registered ready on each
park port and chooses one buffered request a cycle by round robin, because the
256x32 warp directory is single-ported. A park writes the directory entry of its
warp (bank, set and its fields) in the cycle after it is chosen and is sent to
its bank with a fixed latency. A removal reads the directory and sends set and
warp to the bank, which frees the way whose valid record holds that warp.

Wakes from the banks set a pending bit for each warp (256 bits, each with a
2-bit reason) and clear its parked bit. A bank's wakes of one cycle come from
one operation (a lookup, a removal, a timeout, a flush, or a park that finds
its set full), so they carry one reason, and the router decodes one reason for
each bank rather than one for each of the 16 lanes. Each SM's wake port sends up to four
pending wakes a cycle while it holds credits. Because a warp is parked at most
once, the pending bits cannot overflow.

2.3 Watch bank
--------------

Each bank holds ``WAYS`` x 64 waiters. Flops hold the valid bits, the value-lost
bits and a 5-bit epoch timeout counter for each waiter. The macros hold one tag
word and one record word for each way and set, and one 256-bit value word for
each set with each way's 64-bit compare value in its own lane.

A lookup reads every way's tag and record words and the set's value word,
compares the partial tags, extracts each way's 32- or 64-bit word from the
snooped sector, evaluates the four predicates and wakes every way that the write
makes true, that an atomic or partial write touches, or that is value-lost and
touched. Woken ways are freed.

The 64x256 has no write mask, and a read, merge and write would cost a park two
bank cycles. A park therefore writes the whole value word in its one cycle, with
its compare value in every lane, and marks every other valid way of the set
value-lost. A value-lost way is woken by any write that touches its word, as an
atomic would wake it, which is a legal spurious wake. A park on a full set
writes no macro and marks no way value-lost.

Timeouts count epoch ticks from the register file. An expired waiter is woken by
a timeout operation, which the bank starts only in a cycle in which its feed is
empty. Each timeout operation serves the expired waiters of one set. The sets
that hold an expired waiter are served in cyclic set order, starting from the
set above the one served last (set 0 after a core reset).

2.4 Top logic
-------------

The top registers the L2 channel twice with no reset and taps the first
register. It holds the reset synchronizers, the epoch tick, the AHB-Lite slave on
``hclk``, the register crossing, the register file and the BIST controller.

3 Pipeline
==========

3.1 Snoop to wake
-----------------

The table below gives the pipeline of a snoop without contention, counted from
the cycle in which the write is on its snoop port. Each row's work ends in a
register at the end of its cycle.

=====  =======  ===========================================================
Cycle  Unit     Work
=====  =======  ===========================================================
1      router   input register
2      router   set filter, partial tag, source queue
3      router   bank arbitration, feed register
4      bank     feed input register
5      bank     macro read (tags, records, values), way mask from valid
6      bank     partial-tag compare, word extraction, byte-mask test
7      bank     predicate evaluation
8      bank     wake decision on the way mask, free, wake register
9      router   wake input register
10     router   pending bit set
11     router   wake port register
=====  =======  ===========================================================

The wake is on the wake port in cycle 12, 11 cycles after the write. The L2 tap
enters the router one cycle later, behind the channel's first register, so an L2
write takes 12 cycles. Both lie within the bound of 13. The cluster fixes the
bound and the two-cycle channel, so neither can absorb more pipeline stages.

3.2 Park and removal
--------------------

The table below gives the path of a park accepted in cycle P.

=============  =====================================================================
Cycle          Work
=============  =====================================================================
P              valid and ready high; the request enters the port buffer
Q (P+1..P+5)   chosen by round robin; in-flight bit set; directory inputs registered
Q + 1          directory written (park) or read (removal)
Q + 2          feed register
Q + 3          on the bank's feed; bank input register
Q + 4          macro write (park) or read (removal)
=============  =====================================================================

A snoop on its port in cycle S passes the filter in cycle S + 1 and reaches the
feed in cycle S + 3 at the earliest. It is evaluated against the park when it
passes the filter after the in-flight bit is set and reaches the bank after the
park, which holds for S >= Q. Because Q <= P + 5, every snoop from cycle P + 5 on
is seen. The interface gives the arming cycle as P + 6, which leaves a cycle of
margin for the implementation. An L2 write enters one cycle later and is seen
from cycle P + 5 on ``l2_in``.

3.3 Hazards
-----------

Every bank operation (lookup, park, removal, timeout and flush) keeps feed order
and can be in flight with others on the same set. Each carries a way mask,
taken from the valid flops in its macro cycle. Each free of a way clears that
way's bit in every operation in flight on the set, and cycle 8 acts only on the
ways still in the mask. A park takes only a way that no operation in flight
holds, so its allocation needs no clear. So a way freed by one operation is not woken
twice, and an operation that read a way's old record never wakes or frees the
park that has since taken the way. Parks are never held back.

4 Memories and BIST
===================

4.1 Macros
----------

The table below lists the macros and what each word holds.

===========  ======  ===============  ================================================
Macro        Count   Wrapper          Word
===========  ======  ===============  ================================================
64x28        16      wam_sram_64x28   {valid, tag[22:0], offset[2:0], width}
64x21        16      wam_sram_64x21   {8'b0, space, pred[3:0], warp[7:0]}
64x256       4       wam_sram_64x256  four 64-bit compare values, way w in lane w
256x32       1       wam_sram_256x32  {10'b0, timeout, offset, width, space, pred,
                                      set, bank}, indexed by warp
===========  ======  ===============  ================================================

Every macro sits behind its wrapper, which holds the collar. In functional mode
the collar adds one 2:1 mux at each macro input and nothing on read data, and
every macro input is driven by a register through that mux alone. Read data also
feeds the collar's compare, an XOR and OR tree into a sticky fail flag.

The behavioural models of the four macros are the project's own. The kit's
models OR write data into the old word and read X without chip enable, so March
C- and record overwrites would fail in simulation. The project's models replace
the word on a write, return the old word during a write and hold the output
without chip enable. The macros' Liberty views hold a typical corner only, so
every timing figure on a macro path is an estimate.

4.2 BIST
--------

The BIST controller in the top runs March C- (10 operations an address) on all
37 macros at once. It drives a registered bus to each partition (mode, chip
enable, write enable, address, one data bit, compare enable, one expected bit,
fail clear and exit), with a 64-address sequence for the banks and a
256-address sequence for the directory side by side. The bank macros finish
after 640 cycles and the directory after 2,560.

A run first holds every park port's ready low, lets accepted requests finish,
flushes all 256 sets with spurious wakes and waits until no warp is parked and
no park, removal or flush has entered a bank for 8 cycles. Lookups do not delay
it. Only then does it switch the collars. Snoops are dropped while the collars are
switched, since no waiter is left. At the end the valid, value-lost, in-flight
and flush bits are cleared, the results are written to the register file and the
park ports open again. The interface datasheet gives the register map and the
macro numbers.

5 Clocks, resets and crossings
==============================

5.1 Clocks
----------

The table below lists the clocks in each mode.

=====  =========================================  ==========  ==========  ==========
Clock  Drives                                     func        bist        shift
=====  =========================================  ==========  ==========  ==========
clk    partitions, L2 channel, BIST, registers    1.000 ns    1.000 ns    5.000 ns
hclk   AHB-Lite slave                             2.500 ns    2.500 ns    5.000 ns
=====  =========================================  ==========  ==========  ==========

The two clocks are asynchronous. Setup uncertainty is 30 ps and hold
uncertainty 8 ps in every mode.

Each partition builds its own tree for ``clk`` from its clock pin, with LVT
buffers (BUFx12 at the root, BUFx4 to BUFx12 below) and clock wires estimated
on M5. The SRAMs' clock pins are taken off the net while the tree is built and
then joined to the leaf net of the nearest buffer of the ungated tree, so that
the macros are clocked with the flops around them rather than on an early tree
of their own. In the bank each SRAM's clock pin (25 fF) hangs on that leaf
through a BUFx4 of its own, since the pin alone took a leaf over the slew
limit. The leaves hold at most 10 sinks within 20 um, to keep the clock
slew at the registers under 60 ps at TT. No clock net takes a wider routing
rule, because global routing then dropped the rule net by net, each time with a
new round of congestion repair, and stalled.

The top builds its register tree without sink clustering, with the partitions'
clock pins taken off the net. Each partition's clock pin then gets a branch of
its own from the clock port, and delay buffers at the register tree's root and
in each branch bring every partition's flops (pin arrival plus the midpoint of
the clock pin's clock-tree-path arcs in its timing view) to the mean arrival of
the top's registers, averaged over SS and FF. The router, whose own tree is the
deepest, is driven first.

5.2 Resets
----------

Each reset pin passes a two-flop synchronizer in its own domain, and every other
flop uses a synchronous reset from it, so every flop can be a scan flop (ASAP7
has no scan flop with an asynchronous reset). The partitions take the
synchronized core reset as a registered port. Datapath registers carry no reset.
The L2 channel's pass-through registers have no reset either, so the channel
forwards through a core reset. Only the router's tapped copy is reset.

Each reset is also synchronized into the other domain, and either reset clears
both ends of the register handshake. The minimum length of each reset is 8
periods of ``hclk`` (20 ns). It is made up of the synchronizer in the reset's
own domain (2 cycles), the registered reset port of the partitions (1 core
cycle), the synchronizer into the other domain (2 cycles of that clock) and three
``hclk`` periods for the handshake to clear, rounded up.

5.3 Register crossing
---------------------

Register accesses cross from ``hclk`` to ``clk`` by a request toggle and back by
an acknowledge toggle, each through a two-flop synchronizer. The address, write
data and read data are held stable while they cross, so only the toggles are
synchronized. A reset of one domain alone clears both ends of the handshake, so
no access is replayed or lost beyond what the interface datasheet allows.

6 Scan
======

Scan chains are built for each clock domain, so no chain needs a lockup latch.
Each chain stays within one partition instance or the top and holds at most 600
flops, a margin of 100 under the rule of 700. The table below gives the chain
counts, which the RTL fixes in its scan ports.

==============  ======  =====================================================
Level           Chains  Contents
==============  ======  =====================================================
wam_bank        8       bank flops, clk
wam_router      22      router flops, clk
wam_top own     3       L2 channel (704 flops) and top logic, clk
wam_top own     1       AHB-Lite slave and fabric side of the handshake, hclk
==============  ======  =====================================================

The top's ``scan_in`` and ``scan_out`` carry all 58 chains: bank b takes bits
[8b+7:8b], the router bits [53:32] and the top bits [57:54]. The counts were set
from the flop counts of the first synthesis and placement (3,568 flops a bank,
12,385 in the router, 1,191 of the top's own), so that no chain exceeds 600. Clock gates are ICG
cells behind the wrapper wam_clock_gate, with the test enable on ``scan_en``.

7 Floorplan
===========

The die is a 3:1 rectangle. The banks and the router stand in one row with the
router in the middle, so that the SM pins on the north edge land on the router
and every bank is one hop from it. Bank2 and bank3 are mirrored (MY) so that
their feed pins face the router. A strip along the south edge holds the L2
channel registers, which enter on the west edge and leave on the east edge, and
the top's own logic, which also takes the channel below the router. Each SM
port passes a buffer of the top in a band of rows between the router and the
north edge, since sign-off asks for a buffer at every port.

The table below gives the sizes and how each was derived.

==============  ====================  ================================================
Region          Size                  Derivation
==============  ====================  ================================================
wam_bank        67.176 x 129.60 um    3,310 um2 of placed cells at 54% need 6,130 um2;
                                      with 2,154 um2 of macros the core is 8,284 um2,
                                      and its height is the bank row of the die
wam_router      148.446 x 129.60 um   about 9,500 um2 of placed cells at 52% with the
                                      351 um2 directory; as tall as the bank row, so
                                      that the crossbar's horizontal and vertical
                                      wiring balance
die             466.56 x 155.52 um    height: 1.08 um margin, 17.28 um strip, 2.16 um
                                      channel, 129.6 um bank row and a 5.4 um band
                                      for the SM port buffers; width three times the
                                      height
channels        11.27 um              the width left by four banks and the router
                                      after 2.16 um margins, shared by four channels
==============  ====================  ================================================

The bank's macros form one column on its west edge, away from the router, with
the 64x256 at the bottom and each way's tag and record macros above it. Their
pins, all on one edge, face the logic. The bank's feed, wake and occupancy pins
stand on its east edge level with the tag and record macros, where the feeds of
bank0 and bank3 cross bank1 and bank2 on M6. The router's SM pins are on its
north edge on M3 and M5, its feeds to bank0 and bank1 on its west edge and to
bank2 and bank3 on its east edge, and its tap and BIST pins on its south edge.

Partitions route on M1 to M5 with supply pins on M5. The top routes signals up
to M7. Utilization is the standard-cell area with taps over the core less the
macros. The channels between the blocks are plain: soft placement blockages
keep the placer out of them, so they hold only the top's wires and repeaters,
and the target check fails on any other cell there.

8 Power grid
============

Each partition has M1 and M2 rails and M5 straps at a 5.4 um pitch, which are
also its supply pins. The grid over each macro keeps a halo of 1.0 um across
and 0.5 um along the rows, inside the placement halo, so that the first row
beside a macro keeps its vias to the straps. M4 carries no straps, because it takes the macros' pin
escapes and the feeds, and one strap over the rails would cut their stacked vias
to M5. The M5 straps cross every macro at a pitch below the narrowest macro's
width (5.51 um), so each macro's own M4 supply bars are joined.

The top has M1 and M2 rails for its own cells with M5 straps under them, and M8
and M9 straps over the whole die with its supply pins on M9. The M8 straps are
1.2 um wide in pairs 0.4 um apart at a 10.8 um pitch, placed so that one pair
lies in the band between the router and the north edge, whose M5 straps have
no other way up. Over the blocks the M8 straps drop straight to the blocks' M5
supply pins. The grid over the blocks keeps 0.5 um from them, inside the
placement halo, so that the rails of the first row beside a block keep their
vias to the M5 straps. M6 and M7 carry no
straps, so the feeds to the far banks keep their tracks. The static drop of 3%
is shared as 2% for the top and 1% for each partition, counting 3.0 mW for each
64x256, 0.6 mW for each 64x28 and 64x21 and 1.2 mW for the 256x32. The
sign-off figures are in the run table.

9 Budgets
=========

Every partition port is registered inside its partition, so each crossing is
flop to flop. The Penpont-WAM partition interfaces give the budget of every
port group, and each level's sign-off configuration carries them as its port
limits.

10 Verification
===============

The reference models (model/) come with the testbenches: an exact bank model
that predicts every wake lane by lane, a router model and the cluster-level
model that the top testbench's scoreboard follows. The park protocol and the
bank pipeline are model-checked in Murphi, as the Penpont-WAM model check
describes, and each counterexample is a case of the top testbench's races run.
Each level has its own testbench, and the top testbench was written from the
interface datasheet apart from the RTL. A four-state Icarus run of the top shows
every control output known 20 cycles after reset.
