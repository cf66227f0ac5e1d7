.. ============================================================================
.. model_check.rst: Murphi models of the park protocol and bank pipeline
.. ============================================================================

==========================================
Penpont-WAM model checking
==========================================

1 Models
========

Two Murphi models cover the park, wake, removal and timeout protocol and the
hazards of the watch bank pipeline. They are checked with Rumur at the
smallest sizes at which requests collide. ``murphi/wam_protocol.m`` is a
message model of the park ports, the park controller, the set filter, the
router's source queues and flush bits, one bank taking one operation at a time,
and the SMs. ``murphi/wam_bank_pipeline.m`` steps the bank pipeline of one set
cycle by cycle, with its valid, value-lost and timeout flops, the record and
value words, and the way mask of every operation in flight.

``make -C murphi model`` installs the apt package rumur when it is missing,
generates each verifier in ``build/murphi``, compiles it with
``cc -O2 -mcx16 -pthread`` and runs it on 4 threads. A check passes only when
its verifier reports no error within 300 s. A check is one model with some of
its constants changed, and the make run fails when any check fails.

2 Message model
===============

2.1 Contents
------------

Each SM holds one request in its park port. The directory takes one request at
a time, records the park's set and the parked bit, and puts the park or removal
on the bank feed ahead of every queued event. A park of a warp whose parked or
pending bit is set is discarded as a protocol error. A write changes the word
and passes the set filter at once. It is queued, dropped by the filter, or
marks its set for flush when the queue is full. The bank places a park in the
lowest free way or wakes it as spurious when the set is full, and serves
writes, removals, flushes and timeouts. A wake clears the parked bit and sets
the pending bit. The wake port sends the pending warps of its SM one at a time,
in cyclic warp order after the last warp it sent. The model forgets that warp
while the port has no pending wake, so the first wake after an idle port may be
any pending warp of its SM, which keeps the state count down.

A park arms once it is on the feed. The SM then reads the word again and
removes the park when the predicate already holds. Any message that arrives in
a state that does not expect it stops the check.

2.2 Sizes
---------

The table below lists the sizes of the message model.

==================  =======================================================
Item                Size
==================  =======================================================
Banks, sets, ways   1 bank, 1 set, 2 ways
Warps               3 (warps 0 and 1 of SM0, warp 0 of SM1)
Word                1 global word with values 0 and 1
Predicates          EQ, warps 0 and 2 of the model wait for 1, warp 1 for 0
Timeout             1 epoch for model warp 0, none for the others
Source queue        1 entry
Feed                1 operation between the router and the bank
==================  =======================================================

2.3 Properties
--------------

The table below lists what the message model checks.

============  ==================================================================
Kind          Property
============  ==================================================================
Ownership     A warp is held by at most one way. A held way belongs to a parked
              warp with no pending wake. A parked bit belongs to a waiting warp.
              No park reaches the bank for a warp that is already held.
Data          A timeout wake comes from a park with a timeout. A removed wake
              comes from a warp that sent a removal. A protocol error is
              flagged only for a faulty park.
Missed wake   When every port, queue, flush bit and the feed are empty, no
              armed waiter is still owed a wake by a write that made its
              predicate true, an atomic on its word, or its own removal.
Order         A park is on the feed before it arms. A removal is taken only
              after its park's directory write, reads that park's entry and
              reaches the set that holds the warp.
Liveness      From every state a state with every warp idle can be reached
              (check ``protocol_errors`` only).
============  ==================================================================

3 Pipeline model
================

3.1 Contents
------------

One rule firing is one clock cycle with one feed input and an optional epoch
tick. An operation on the feed in cycle F takes its way mask from the valid
flops and reads the record and value words in F + 1, and makes its wake
decision on the mask in F + 4. A park allocates the lowest way that its valid
flops show free in F + 1, writes its value into every lane and sets value-lost
on every other valid way. Every allocation or free clears that way in the mask
of every operation in flight. A timeout operation starts only in a cycle with
no feed input. The router's feed rule is modelled as a constraint on the
inputs.

Check ``pipeline_lookup`` adds the cycles that the router keeps for lookups.
Kept cycles then fall only on every second cycle from reset, and a cycle is
also kept for a waiting event once a cycle has passed without a lookup, unless
timeout work is due in it. No park, removal or idle input takes a cycle kept
for an event. One flag stands for the events of all of the bank's queues, and a
lookup may empty them.

A reference runs beside the pipeline. Each way carries a generation bit that
toggles on allocation, and each operation records which ways it saw and their
generations. At the decision the mask must equal the set of ways that are
still held by the parks it saw, and every wake is compared with what a bank
taking one operation at a time would do.

3.2 Sizes
---------

The table below lists the sizes of the pipeline model.

==================  ====================================================
Item                Size
==================  ====================================================
Set, ways           1 set, 2 ways
Warps               3, each parked at most once
Word                1 word with values 0 and 1, all parks on it
Timeout             1 epoch for warp 0, none for the others
Free cycle          1 in every 3 cycles, 4 in ``pipeline_lookup`` (16 in
                    the design)
Kept cycles         every cycle, every 2nd in ``pipeline_lookup`` (every
                    5th in the design)
Lookup kept         after 1 cycle without a lookup (4 in the design)
Feed inputs         idle, full write, flush, park, removal
==================  ====================================================

3.3 Properties
--------------

The table below lists what the pipeline model checks.

============  =================================================================
Kind          Property
============  =================================================================
Ownership     A warp is held by at most one way, and a held way belongs to a
              live park. No way is freed and allocated in one cycle.
Mask          At every decision the way mask equals the ways still held by the
              parks that the operation saw. No warp is woken twice, and a wake
              never names the earlier owner of a reused way.
Data          A full write wakes every way whose predicate it makes true. A
              removal wakes exactly its warp and a flush every held way. A
              timeout wakes only a way whose own park has had its ticks. A way
              without value-lost holds its compare value in its lane.
Occupancy     A placed park shows on ``occupancy`` in F + 3.
Timeout       A waiting timeout starts within one window of feed cycles.
Lookup        While an event waits, a lookup is fed at least once in every
              five cycles (check ``pipeline_lookup`` only).
============  =================================================================

4 Results
=========

The table below lists the checks that ``make -C murphi model`` runs and their
results. The first check of each model keeps the rules of the Penpont-WAM
partition interfaces as written, and the others add the fixes of section 6.
``pipeline_lookup`` also keeps cycles for lookups (section 3.1). The times were
taken on 4 threads pinned to three cores of a shared 15-core machine and vary
with its load. The state count of a failing check varies with thread timing.

==================  ===================================  ======  ==========  ======
Check               Constants changed                    Result  States      Time
==================  ===================================  ======  ==========  ======
protocol            none                                 fail    136,122     1 s
protocol_hold       HOLD_FILTER                          pass    6,066,704   106 s
protocol_errors     HOLD_FILTER, WARPS 2, ROGUE_PARKS,   pass    1,158,683   26 s
                    CHECK_LIVENESS
pipeline            none                                 fail    189,917     2 s
pipeline_reserved   RESERVE_FREE_CYCLE, no flushes       pass    4,822,521   130 s
pipeline_flush      RESERVE_FREE_CYCLE, no timeouts      pass    3,775,365   108 s
pipeline_lookup     RESERVE_FREE_CYCLE, no flushes,      pass    5,137,577   109 s
                    WARPS 2, WINDOW 4, PHASE 2,
                    KEEP_LOOKUPS
==================  ===================================  ======  ==========  ======

Both failures are faults of the specified protocol (section 6). The checks
``protocol`` and ``pipeline`` stay in the run and fail until the
specification takes the fixes, and their constants then change to the fixed
rules.

5 Decisions
===========

These points are not fixed by the specification and were decided as follows:

1. A park arms once it is on the bank feed. Arming at A = P + 6 falls at or
   after cycle Q + 2, and a park reaches the feed at Q + 3 while an event of
   cycle A reaches it at A + 3, so every event that must see the park is
   behind it on the feed.
2. The SM's second read is taken in the step in which the park arms.
3. The protocol error is judged when the directory takes the park. A faulty
   park that waits in its port while the earlier wake leaves is taken as a new
   park.
4. A removal of a warp that is not parked is dropped at the directory. A bank
   would find no record for it.
5. The wake reaches the pending bits in one step, because the wake path has a
   fixed latency and nothing overtakes it.
6. The router sees occupancy after any delay. Under the rule as written the
   in-flight bit of a set clears once the router sees that set occupied.
7. A park sets its valid flop in its macro cycle F + 1, and a free clears it in
   the decision cycle F + 4. The free also clears the way in the operation that
   reads the valid flops in that same cycle. A model without this bypass fails
   the mask check.
8. A park sets the value-lost flops in its macro cycle, and a write samples
   them, with the lanes, in its own macro cycle. A model in which the park sets
   no value-lost flop fails the lane check.
9. A timeout operation takes the expired flags in its macro cycle.
   ``service_req`` is high while an expired way is held and no timeout
   operation in flight has it in its mask. A tick in the cycle of a park's load
   is ignored for that way.
10. An atomic leaves the word unchanged in the message model, since a later
    full write can set any value. In the pipeline model a flush stands for an
    atomic or partial write, as every operation is on one word.

6 Counterexamples and testbench cases
=====================================

6.1 In-flight bit cleared by another waiter
-------------------------------------------

Check ``protocol`` fails the missed-wake property. In short:

1. Warp X parks on word W, with a timeout, and is placed.
2. The directory takes the park of warp Y on W and sets the set's in-flight
   bit. Y arms, and its second read finds the predicate false.
3. The router sees the set occupied by X and clears the in-flight bit.
4. X times out and its way is freed. The router sees the set empty.
5. A store makes Y's predicate true. The filter finds the set neither occupied
   nor in flight and drops the store.
6. Y's park is placed and nothing wakes it.

In cycles, a park taken in cycle Q shows on occupancy by Q + 6 at the latest,
so the filter may not see it before Q + 7. A store presented on ``l2_in`` in
cycle A - 1 reaches the filter in cycle A + 1, which is at most Q + 6. A way
freed at or before Q + 3 can leave that window empty.

The fix proposed for the Penpont-WAM partition interfaces, section 4.2, is that
every park keeps its set in flight from cycle Q + 1 until the filter sees the
occupancy that the bank shows in cycle Q + 6, whatever occupancy shows
meanwhile. A count per park, or a delay line of the (bank, set) of the last
seven parks, meets it. Check ``protocol_hold`` passes with this rule.

The testbench case below becomes the directed case filter_race. P is the
acceptance cycle of Y's park and W is a global word of bank 0.

=============  ================================================================
Cycle          Stimulus
=============  ================================================================
0              SM0 parks warp 1 on W, EQ 2, no timeout. Its second read returns
               0 and it never removes.
P - k          ``l2_in`` stores W = 2 (one run for each k from 2 to 8).
P              SM1 parks warp 0 on W, EQ 1, no timeout. In a second set of runs
               SM2 and SM3 present requests in cycles P - 1 and P so that the
               directory takes the park as late as it may.
P + 5 + j      ``l2_in`` stores W = 1 (one run for each j from 0 to 4). SM1's
               second read is ordered ahead of this store and finds 2, so it
               never removes.
=============  ================================================================

Every run must end with exactly one wake of SM0 warp 1 and one of SM1 warp 0,
both with reason write, each at most 13 cycles after its store on ``l2_in``.

6.2 Free cycle taken by parks and removals
------------------------------------------

Check ``pipeline`` fails the timeout-wait property. Warp 0 parks with a timeout
and expires after one tick. The router then leaves one cycle in every window
free of lookups, as the specification requires, but a removal takes each of
those cycles, so the feed is never idle and no timeout operation starts. A
stream of one park or removal for the bank in every cycle keeps a timeout, and
a flush in the same way, waiting for as long as the stream lasts. This breaks
the statement of the Penpont-WAM interface datasheet, section 5, that a fully
loaded bank serves a set every 16 cycles. The cluster can sustain the stream,
since the directory takes one request per cycle from the four ports and a
removal of a warp that is not parked is legal.

The Penpont-WAM partition interfaces, section 4.2, now close the cycle left
free for a bank to parks and removals for that bank too. A park or removal that
would reach the feed in that cycle is taken by the directory one cycle later, so
a request is chosen at most five cycles after it is accepted. The arming cycle
stays A = P + 6, because a snoop is seen once it is no earlier than the cycle in
which its park is chosen (specification, section 3.2). Checks
``pipeline_reserved`` and ``pipeline_flush`` pass with this rule.

The testbench case below becomes the directed case service_starved. EPOCH is
set to 64, and warps 0 to 7 of SM1 and SM2 first park on words of bank 0 and
are woken by stores, so that their directory entries name bank 0.

=============  ================================================================
Cycle          Stimulus
=============  ================================================================
0              SM0 parks warp 0 on a word of bank 0 with timeout 1.
20 to 2,020    SM1 and SM2 remove their idle warps in turn, one removal
               accepted in every cycle. No write is presented.
=============  ================================================================

SM0 warp 0 must be woken with reason timeout within 30 cycles of the first
epoch tick that follows its park, which covers 16 cycles to schedule the
timeout and the pipeline latency. The same case with a flush bit set
on bank 0 instead of a timeout checks the flush path. A router that drops
removals of warps that are not parked needs a stream of parks and removals of
a rotating group of about 40 warps instead.

7 Left out
==========

The message model leaves out the bank pipeline (covered by the pipeline model),
value-lost, a second set and a second bank, the wake port's lanes and credits,
partial tags, reset and BIST. With one set the directory's set field cannot
send a removal astray, so the order check rests on the removal being taken
after its park's directory write. A run with two sets and two warps passed 14
million states without finishing within the time limit.

The pipeline model leaves out the tag compare, since every park is on one
word, the router and the wake port. Flushes and timeouts are checked in
separate runs to keep each run within the time limit. Check ``pipeline_lookup``
runs with two warps and no flushes, because with three warps it did not finish
within the time limit. The router sees ``service_req`` without the delay of the
partition crossing, and a woken warp may park again in the next cycle, which
covers the real round trip.

The models check fairness only in part. The wake port sends waiting wakes in
cyclic warp order after the last warp it sent, so a waiting wake leaves before
more than 63 wakes of other warps of its SM leave. The message model keeps this
order one wake at a time, but it has no lanes or credits and forgets the last
warp while the port is idle, so it does not check that bound. Check
``pipeline_lookup`` checks that a lookup is fed at least once in every five
cycles while an event waits, the model's form of the 17-cycle bound. The wait of
one event behind the events of the other sources (at most 85 cycles) is not
modelled, because the model has one queue. The router testbench checks the wake
order and both bounds at the router's ports. Both models have one set, so the
order in which a bank's flushes and timeout operations take their sets is not in
them. The top testbench checks that order in +test=flush_order_fairness
and +test=timeout_order_fairness. Spurious write wakes are legal and
are not bounded. Deadlock is checked only by the liveness property of
``protocol_errors``, because a write can always fire in the message model and
an idle feed in the pipeline model.
