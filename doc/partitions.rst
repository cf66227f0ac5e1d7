.. ============================================================================
.. partitions.rst: partition ports, timing and budgets
.. ============================================================================

==========================================
Penpont-WAM partition interfaces
==========================================

1 Partitions
============

wam_top holds four watch banks (``u_bank0`` to ``u_bank3``, module wam_bank) and
one router (``u_router``, module wam_router), with the top's own logic between
them. Every partition input is registered inside the partition, and every
partition output comes from a register, so each crossing is flop to flop. All
partition ports are on ``clk``.

The SM ports of wam_top go straight to the router's ports of the same names. The
L2 channel registers, the AHB-Lite slave, the register file, the BIST controller,
the reset synchronizers and the epoch tick are the top's own logic.

2 Budgets
=========

Of the 1.000 ns cycle, the launching partition gets 0.300 ns from its clock to
the pin, the top's wire 0.250 ns, and the capturing partition 0.350 ns from its
pin to a register, setup included. The remaining 0.100 ns is held for
uncertainty and margin. A partition's constraints therefore carry an input delay
of 0.650 ns and an output delay of 0.700 ns on every port that faces another
partition or the top's own logic. A port that faces a top pin adds 0.100 ns of
top wire, so the router's SM inputs carry 0.500 ns of input delay (0.400 ns
outside, 0.100 ns top wire) and its SM outputs 0.500 ns of output delay.

The router's feeds to the banks are split differently. The bank updates its
free-way flops from the feed in the feed's first cycle, which takes about
0.400 ns after placement, while the router drives each feed straight from its
feed register. The router therefore launches a feed within 0.250 ns, the top's
wire takes 0.200 ns, and the bank has 0.450 ns, with the same 0.100 ns of
margin.

The table below gives the budget of every port group.

=====================  =========  ==============  ==============  ===================
Group                  Level      Input delay     Output delay    Faces
=====================  =========  ==============  ==============  ===================
smK_snp_*              router     0.500 ns        ---             top pins
smK_park_*             router     0.500 ns        0.500 ns        top pins
smK_wake_*             router     0.500 ns        0.500 ns        top pins
tap_*                  router     0.650 ns        ---             top L2 register
bankB_feed_*           router     ---             0.750 ns        bank B
bankB_wake_*           router     0.650 ns        ---             bank B
bankB_occupancy        router     0.650 ns        ---             bank B
bankB_service_req      router     0.650 ns        ---             bank B
bist_*                 router     0.650 ns        0.700 ns        top BIST controller
stat_*                 router     ---             0.700 ns        top register file
rst_sync_n             all        0.650 ns        ---             top reset logic
feed_*                 bank       0.550 ns        ---             router
wake_*                 bank       ---             0.700 ns        router
occupancy              bank       ---             0.700 ns        router
service_req            bank       ---             0.700 ns        router
tick                   bank       0.650 ns        ---             top epoch tick
bist_*                 bank       0.650 ns        0.700 ns        top BIST controller
scan_in, scan_out      bank       0.500 ns        0.500 ns        top scan pins
scan_in, scan_out      router     0.650 ns        0.700 ns        top scan pins
=====================  =========  ==============  ==============  ===================

Scan ports are timed in every mode, at the same shares of the 5.000 ns shift
period in the shift mode. The bank's scan ports carry the SM ports' 0.500 ns,
since they lead straight to the top's scan pins. The router's still carry the
general budget, which its layout was built with.

3 wam_bank
==========

3.1 Ports
---------

The table below lists the bank's ports. ``WAYS`` (2 to 4) sets the ways; lanes
and mask bits above ``WAYS`` are tied low.

=================  ====  =====  ======================================================
Port               Dir   Width  Description
=================  ====  =====  ======================================================
clk                in    1      Core clock
rst_sync_n         in    1      Synchronized core reset, active low
scan_en            in    1      Scan shift enable and clock-gate test enable
scan_in            in    8      Scan chain inputs
scan_out           out   8      Scan chain outputs
feed_valid         in    1      An operation is on the feed
feed_op            in    3      0 write, 1 atomic, 2 park, 3 remove, 4 flush
feed_set           in    6      Set
feed_tag           in    23     Partial tag of a write, an atomic or a park
feed_mask          in    32     Byte mask of a write or an atomic
feed_data          in    256    Sector data, or the park or removal fields
tick               in    1      Epoch tick, one cycle high
wake_valid         out   4      Lane w carries a wake from way w
wake_warp          out   32     Lane w's warp in bits [8w+7:8w]
wake_reason        out   8      Lane w's reason in bits [2w+1:2w]
occupancy          out   64     Set s holds at least one valid way
service_req        out   1      A timeout is waiting for a free feed cycle
bist_mode          in    1      Collars select the BIST bus
bist_ce            in    1      BIST chip enable
bist_we            in    1      BIST write enable
bist_addr          in    6      BIST address
bist_wdata         in    1      BIST write bit, copied to every data bit
bist_cmp           in    1      Compare this read
bist_exp           in    1      Expected bit, copied to every data bit
bist_fail_clr      in    1      Clear the fail flags
bist_exit          in    1      Clear valid, value-lost, timeout and expiry state
bist_fail          out   9      Sticky fail flag of macro m
=================  ====  =====  ======================================================

Every valid wake lane of one cycle carries the same reason, because one
operation raises them all. The router decodes one reason for each bank.

A park or removal carries its fields in ``feed_data``:

=============  ==========  ======================================================
Field          Bits        Description
=============  ==========  ======================================================
value          [63:0]      Compare value (park)
warp           [71:64]     Warp number in the cluster, {SM, warp} (park, removal)
pred           [75:72]     Predicate code (park)
space          [76]        0 global, 1 shared (park)
width          [77]        0 for 32 bits, 1 for 64 bits (park)
offset         [80:78]     32-bit word of the sector (park)
timeout        [85:81]     Timeout in epochs (park)
=============  ==========  ======================================================

The tag word of way w is {valid, tag[22:0], offset[2:0], width}, with valid in
bit 27. The valid bit and the record's zero bits are written from tie cells, the
only macro inputs that no register drives. The record word is {8'b0, space, pred[3:0], warp[7:0]}. The value word
holds way w's compare value in bits [64w+63:64w]; a park writes its value into
every lane.

3.2 Timing
----------

An operation on the feed port in cycle F is captured at the end of F and reads
or writes the macros in cycle F + 1. Its wakes are on the wake port in cycle
F + 5. A park's way shows on ``occupancy`` from cycle F + 3 at the latest. A
way freed by an operation on the feed in cycle F shows on ``occupancy`` until
cycle F + 5 at the latest.

Every operation takes a way mask from the valid flops in its macro cycle. Each
free of a way clears that way's bit in every operation in flight on the same
set, and the wake decision acts only on the ways still in the mask. A park takes
only a way that no operation in flight holds, so an allocation needs no clear.
A park decides its way from the valid flops at the start of cycle F, with a
bypass of the park before it, so a way freed in cycle F is not yet free to it.
A way freed by an operation on the feed in cycle F is free to a park on the feed
from cycle F + 5.
Feed op codes 5 to 7 do nothing.

A park on the feed in cycle F counts the ticks on ``tick`` from cycle F + 1.
A timeout operation is started only in a cycle in which ``feed_valid`` is low.
``service_req`` is high while an expired way waits for one. It is a register,
so it rises about two cycles after the tick and may stay high for one cycle after
the last expired way is taken.

A timeout operation wakes the expired ways of one set on ``wake_*`` with reason
timeout. Its set is the lowest set with an expired way above the set of the
previous timeout operation, even when that operation started in the cycle
before, or the lowest such set when none is above it. After reset the order
starts at set 0.

BIST bus inputs are registered at the bank's edge, and that register drives each
macro through its collar mux in the next cycle. A read's data is compared in the
cycle after the macro cycle. ``bist_mode`` may rise only while no way of the bank
is valid, as after the flushes that start a BIST run, because a timeout
operation in flight would read its records through the collars.

4 wam_router
============

4.1 Ports
---------

The router carries every SM port of wam_top under the same names (Penpont-WAM
interface datasheet, sections 3 to 5). The table below lists its other ports. B is 0 to 3.

=====================  ====  =====  ===================================================
Port                   Dir   Width  Description
=====================  ====  =====  ===================================================
clk                    in    1      Core clock
rst_sync_n             in    1      Synchronized core reset, active low
scan_en                in    1      Scan shift enable and clock-gate test enable
scan_in                in    22     Scan chain inputs
scan_out               out   22     Scan chain outputs
tap_valid              in    1      L2 channel first register: valid
tap_op                 in    4      op
tap_sector             in    44     sector
tap_mask               in    32     mask
tap_data               in    256    data
bankB_feed_valid       out   1      Bank B feed (section 3.1)
bankB_feed_op          out   3
bankB_feed_set         out   6
bankB_feed_tag         out   23
bankB_feed_mask        out   32
bankB_feed_data        out   256
bankB_wake_valid       in    4      Bank B wakes
bankB_wake_warp        in    32
bankB_wake_reason      in    8
bankB_occupancy        in    64     Bank B occupied sets
bankB_service_req      in    1      Bank B waits for a free feed cycle
bist_hold              in    1      Hold parks and flush every set
bist_drained           out   1      Hold set, and no warp parked, flush or request left
bist_mode              in    1      Collars select the BIST bus; drop snoops
bist_ce                in    1      Directory BIST bus (section 3.1)
bist_we                in    1
bist_addr              in    8
bist_wdata             in    1
bist_cmp               in    1
bist_exp               in    1
bist_fail_clr          in    1
bist_exit              in    1      Clear in-flight and flush bits
bist_fail              out   1      Directory fail flag
stat_lookups           out   4      Bit B: a lookup went to bank B this cycle
stat_drops             out   3      Events dropped by the filter this cycle
stat_overflows         out   3      Events that set a flush bit this cycle
stat_park_err          out   1      A park was a protocol error
stat_op_err            out   1      A request had a reserved op
stat_err_warp          out   8      Warp of that error
=====================  ====  =====  ===================================================

4.2 Timing
----------

An event on an SM snoop port in cycle S, or on the tap in cycle S, is on its
bank's feed port in cycle S + 3 when no other operation waits for that bank. A
park or removal accepted in cycle P is chosen for the directory in a cycle Q
from P + 1 to P + 5 and is on its bank's feed in cycle Q + 3. From cycle Q + 1
to cycle Q + 7 the set filter treats the park's set as occupied, whatever the
occupancy input shows meanwhile. The bank shows the park from cycle Q + 6 and
the router sees that a cycle later. The hold must not end early when the set
already shows as occupied, because another waiter of the set can be freed in
the meantime. Parks and removals go ahead of queued events. A wake on a bank's wake port in
cycle W is on its SM's wake port in cycle W + 3 without contention.

While a bank's ``service_req`` is high, or it has flush work, the router keeps
at least one cycle in every 16 of that bank's feed for it, and no lookup, park
or removal takes that cycle. While a queue of the bank holds an event and the
bank has fed no lookup for 4 cycles, the router keeps a cycle for lookups, which
no park or removal takes, after the service work when both are due. A park or
removal for the bank is not chosen for the directory in the cycle whose feed
slot is kept, and waits one cycle more. Kept slots of every bank come only in
one fixed cycle of every five, counted from reset, so at most one choice is put
off in any five cycles and Q stays within P + 5. Without these rules a stream of
parks and removals to one bank could starve its timeouts, flushes and lookups.
Flush operations and free cycles alternate when a bank has both kinds of work.
A flush operation on ``bankB_feed_*`` carries the set at bank B's flush
pointer when that set is marked, or else the lowest marked set of bank B. The
pointer is 0 after reset and steps to the next set, from 63 back to 0, with
every flush operation of the bank.

``bist_drained`` is a register, high only while ``bist_hold`` is high and no
warp is parked, no flush bit is set, no request is buffered or in flight and no
park, removal or flush has been sent on a feed for 8 cycles. Lookups do not
count.

5 Top logic
===========

The top registers the L2 channel twice (``l2_in`` to stage 1 to stage 2 to
``l2_out``) with no reset, and drives the router's ``tap_*`` from stage 1. It
holds the reset synchronizers, the epoch tick (``EPOCH`` cycles apart), the
AHB-Lite slave on ``hclk``, the register crossing, the register file and the
BIST controller, whose bus outputs to each partition come from registers. The
BIST controller runs one 6-bit March C- sequencer for the four banks and one
8-bit sequencer for the directory, side by side.
