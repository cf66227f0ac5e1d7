.. ============================================================================
.. interface.rst: ports, registers and outcomes of wam_top
.. ============================================================================

==========================================
Penpont-WAM interface datasheet
==========================================

1 Design
========

Penpont-WAM is the wait-on-address monitor of one shader cluster. A warp of one
of the four SMs parks on a 32- or 64-bit word of shared or global memory with a
predicate and a timeout. The monitor watches every write on the four SMs'
shared-memory snoop ports and on the cluster's L2 request channel, and wakes the
warp when a full write makes its predicate true, when an atomic or partial write
touches the word, when its timeout expires, or when the SM removes it. Spurious
wakes are legal. A missed wake is a fault.

All ports except the AHB-Lite slave are synchronous to ``clk``. Every input is
sampled on the rising edge of its clock, and a cycle below means one period of
``clk`` unless stated otherwise.

2 Clocks, resets and test pins
==============================

The table below lists the clock, reset and test pins.

============  ====  =====  ===========================================================
Port          Dir   Width  Description
============  ====  =====  ===========================================================
clk           in    1      Core clock, 1.000 ns
rst_n         in    1      Core reset, active low, asynchronous input
hclk          in    1      Fabric clock, 2.500 ns, asynchronous to ``clk``
hresetn       in    1      Fabric reset, active low, asynchronous input
test_mode     in    1      Test mode: reset synchronizers bypassed by the reset pins
scan_en       in    1      Scan shift enable; also the test enable of every clock gate
scan_in       in    58     Scan chain inputs
scan_out      out   58     Scan chain outputs
============  ====  =====  ===========================================================

Each reset pin passes a two-flop synchronizer in its own domain and a second
two-flop synchronizer into the other domain. Both resets must be held low for at
least 8 periods of ``hclk`` (20 ns). That covers both synchronizers, the
registered reset ports of the partitions and three ``hclk`` periods for the
register handshake to clear. In scan shift both clocks run at 5.000 ns and the
same count of 8 periods of the slower clock applies.

A core reset (``rst_n`` alone) clears every waiter, pending wake, queued event,
credit counter, counter and register of the core domain, and the BIST
controller. Parked warps are discarded without a wake, so the SMs must be reset
with the monitor. The L2 channel's pass-through registers have no reset and
forward the channel unchanged through the core reset (section 6). Outside
``test_mode``, a snoop sampled at the fifth rising edge of ``clk`` after
``rst_n`` rises or later is seen, a request on ``l2_in`` sampled at the fourth or
later is seen, and ``ready`` first rises at the fifth. Earlier snoops and
requests are ignored, and the L2 channel still forwards them.

A fabric reset (``hresetn`` alone) clears the AHB-Lite slave and both ends of
the register handshake. The register file keeps its contents. A register write
that is in flight when ``hresetn`` falls is performed once or not at all, and is
never repeated.

The handshake is safe against a reset of either domain alone while ``hclk``
runs at most half as fast as ``clk``, which the 2.5 ns and 1.0 ns periods meet.

In ``test_mode`` the reset pins bypass the synchronizers, so a tester controls
every reset directly. The partitions' reset still passes one top register and
the partition's own input register.

3 SM snoop port
===============

Each SM K (0 to 3) reports every write to its own shared memory on
``smK_snp_*``, in the cycle in which the write is performed. The port has no
ready and every beat with ``valid`` high is taken, except during a core reset
(section 2).

=====================  ====  =====  ==================================================
Port                   Dir   Width  Description
=====================  ====  =====  ==================================================
smK_snp_valid          in    1      A write is on the port
smK_snp_atomic         in    1      Atomic or reduction: final value not visible
smK_snp_sector         in    18     Shared-memory sector index (byte address [22:5])
smK_snp_mask           in    32     Byte mask, bit i for byte i of the sector
smK_snp_data           in    256    Write data, byte i in bits [8i+7:8i]
=====================  ====  =====  ==================================================

A word is touched when any of its bytes has its mask bit set. A write is full
for a word when every byte of the word is masked and ``atomic`` is low. A write
with no mask bit set is an event that touches no word.

4 Park port
===========

4.1 Signals
-----------

Each SM parks and removes its warps on ``smK_park_*``, a valid and ready
handshake. A request is accepted in a cycle in which both ``valid`` and
``ready`` are high. ``ready`` is a registered output, and ``valid`` may not wait
for it.

=====================  ====  =====  ==================================================
Port                   Dir   Width  Description
=====================  ====  =====  ==================================================
smK_park_valid         in    1      A request is on the port
smK_park_ready         out   1      The port takes a request in this cycle
smK_park_op            in    2      0 park, 1 remove, 2 and 3 reserved
smK_park_warp          in    6      Warp number within the SM
smK_park_space         in    1      0 global, 1 shared
smK_park_width         in    1      0 for a 32-bit word, 1 for a 64-bit word
smK_park_pred          in    4      Predicate code (table below)
smK_park_addr          in    47     Byte address bits [48:2] of the word
smK_park_value         in    64     Compare value; bits [31:0] for a 32-bit word
smK_park_timeout       in    5      Timeout in epochs; 0 never times out
=====================  ====  =====  ==================================================

The warp is named by ``{K, warp}``, 0 to 255 in the cluster. For a shared word
``addr[20:3]`` is the sector index and bits [46:21] are ignored. For a global
word ``addr[46:3]`` is the 44-bit sector address of the L2 channel. In both,
``addr[2:0]`` selects the 32-bit word of the sector. A 64-bit word is the aligned
pair that contains it, and ``addr[0]`` is then ignored. A removal uses only
``op`` and ``warp``.

The predicate compares the word's new value W with the compare value V and
wakes the warp when it is true. Signed codes compare 32-bit words as signed 32-bit
numbers.

======  ======  ============================
Code    Name    Wakes when
======  ======  ============================
0       EQ      W = V
1       NE      W != V
2       LT_S    W < V, signed
3       LE_S    W <= V, signed
4       GT_S    W > V, signed
5       GE_S    W >= V, signed
6       LT_U    W < V, unsigned
7       LE_U    W <= V, unsigned
8       GT_U    W > V, unsigned
9       GE_U    W >= V, unsigned
10-15   ---     Reserved: never true
======  ======  ============================

4.2 Arming and cost
-------------------

A park accepted in cycle P arms in cycle A = P + 6. It is evaluated against
every write on an SM snoop port in cycle A or later, and against every request on
``l2_in`` in cycle A - 1 or later. Writes before these cycles may or may not be
seen. Once the park is armed, the SM reads the word again and removes the park if
the predicate already holds. For a global word this second read must be ordered
at L2 after every request presented on ``l2_in`` before cycle A - 1 (section
11).

A park or a removal takes one cycle of its bank. The four ports share one
directory, which takes at most one park or removal per cycle. Each port takes at
most one request in every two cycles. A request is chosen for the directory at
most four cycles after it is accepted, or five when a bank's feed slot is kept
for its timeouts, flushes or waiting writes (section 5).

4.3 Outcomes
------------

Every accepted park ends in exactly one wake of its warp, unless the park is a
protocol error. A park is a protocol error when its warp is still parked or
still has a wake waiting on the wake port. The erroneous park is accepted and
discarded, the earlier park is unaffected, and ``STATUS.PARK_ERR`` and
``ERR_WARP`` record it. A request with a reserved op is accepted, discarded and
recorded in ``STATUS.OP_ERR``.

A removal wakes its warp with reason removed if the park is still held by its
bank when the removal reaches it. If the warp has been woken already, or was
never parked, the removal does nothing.

A park on a set whose ways are all held is not placed, and its warp is woken at
once with reason spurious.

While the core is in reset, or while BIST runs (section 9), ``ready`` is low on
every park port.

5 Wake port
===========

Each SM's wake port carries up to four wakes a cycle, one in each lane, so every
wake of one event for one SM leaves in the same cycle.

=====================  ====  =====  ==================================================
Port                   Dir   Width  Description
=====================  ====  =====  ==================================================
smK_wake_valid         out   4      Lane i carries a wake
smK_wake_warp          out   24     Lane i's warp number in bits [6i+5:6i]
smK_wake_reason        out   8      Lane i's reason in bits [2i+1:2i]
smK_wake_credit        in    4      Each high bit returns one credit
=====================  ====  =====  ==================================================

The reasons are 0 write, 1 timeout, 2 removed and 3 spurious. A spurious wake
comes from a full set, a queue overflow (flush) or the start of BIST.

The port holds a credit counter that a core reset sets to 8. Each wake takes one
credit and each high bit of ``credit`` returns one. The port never sends more
wakes in a cycle than it has credits, and returned credits beyond 8 are dropped.
The count after a cycle is the lesser of 8 and the count less the wakes that
leave plus the credits returned.
Lanes fill from lane 0 upwards. When more wakes wait than can leave, they leave
in cyclic warp order, starting with the warp after the last one that left the
port (warp 0 after a core reset). One cycle's lanes therefore carry increasing
warp numbers with at most one wrap from 63 to 0. A waiting wake leaves before
more than 63 wakes of other warps of its SM, and so within 64 cycles in which
the port holds a credit.

Snoop-to-wake latency is counted from the cycle in which the write is on its
snoop port to the cycle in which the wake is on the wake port. Without
contention it is 11 cycles for an SM snoop and 12 cycles from ``l2_in``, and at
most 13 is allowed. Contention is another operation on the same bank in the
same cycle, more wakes for one SM than its credits or lanes allow, a flush, or
BIST. Outside BIST, a write waits at most 85 cycles for its bank however many
parks, removals and other writes the ports carry, because the router keeps feed
cycles for waiting writes. Its wakes are then on the wake port within 96 cycles
of an SM snoop and 97 cycles of ``l2_in``, plus their wait at the wake port.

A timeout of N epochs (1 to 31) counts the epoch ticks from the cycle in which
its bank writes the park, at most 10 cycles after the park is accepted. The
warp expires at the N-th such tick and is woken with reason timeout once its
bank has scheduled the timeout. A tick in those first cycles is not counted, so
the wake comes between N - 1 and N + 1 epochs after acceptance, plus the
scheduling time. A bank serves timeouts and flushes, one set per operation, in the
cycles that its feed leaves free. While either has work the router leaves at
least one cycle in every 16 free, so an idle bank serves a set each cycle and a
fully loaded one a set every 16 cycles.

Each bank has a flush pointer, which steps to the next set, from 63 back to 0,
with every flush operation. A flush takes the set at the pointer when that set
is marked, or else the lowest marked set. Timeout operations are served in
cyclic set order. One takes the lowest set with an expired waiter above the set
served last by a timeout operation, or the lowest such set when none is above
it. The pointer and the timeout order start at set 0 after a core reset. While a
bank has both kinds of work, flushes and timeout operations take the free cycles
in turn, so each kind is served at least once in every 32 cycles. Under any load
a marked set is therefore flushed by one of the next 64 flush operations of its
bank, and so within 2,048 cycles of being marked. In the same way the timeout
operation of an expired waiter is one of the next 64 timeout operations of its
bank, and starts within 2,048 cycles of the expiry. The wakes then follow with
the pipeline latency of the bank and the router, plus their wait at the wake
port.

6 L2 request channel
====================

The cluster's L2 request channel enters on the west edge and leaves on the east
edge. It passes exactly two registers, so ``l2_out`` repeats ``l2_in`` two
cycles later, bit for bit. The pass-through registers have no reset. The channel
has no ready and is never stalled.

=====================  ====  =====  ==================================================
Port                   Dir   Width  Description
=====================  ====  =====  ==================================================
l2_in_valid            in    1      A request is on the channel
l2_in_op               in    4      0 store; any other code is an atomic
l2_in_sm               in    2      Requesting SM, passed through
l2_in_id               in    13     Request tag, passed through
l2_in_sector           in    44     Global sector address (byte address [48:5])
l2_in_mask             in    32     Byte mask
l2_in_data             in    256    Write data
l2_out_*               out   352    The same fields, two cycles later
=====================  ====  =====  ==================================================

The monitor taps the first register. A store is a full write of the masked
bytes. Any other op touches the masked bytes with a value that is not visible.

7 AHB-Lite slave
================

The register file is reached by a 32-bit AHB-Lite slave on ``hclk``.

=====================  ====  =====  ==================================================
Port                   Dir   Width  Description
=====================  ====  =====  ==================================================
ahb_hsel               in    1      Slave select
ahb_haddr              in    12     Byte address
ahb_htrans             in    2      Transfer type (IDLE, BUSY, NONSEQ, SEQ)
ahb_hwrite             in    1      Write
ahb_hsize              in    3      Size; only 2 (32 bits) is supported
ahb_hwdata             in    32     Write data
ahb_hready             in    1      Previous transfer complete
ahb_hreadyout          out   1      This slave's transfer complete
ahb_hresp              out   1      Error response
ahb_hrdata             out   32     Read data
=====================  ====  =====  ==================================================

Each access crosses into the core domain and back, so ``hreadyout`` is low for
4 to 8 ``hclk`` cycles of the data phase (4 or 5 at the rated clocks). The slave
answers with the two-cycle ERROR response when the size is not 32 bits, when the
address is not in the map, or when the core is in reset, including the
synchronizer delay after ``rst_n`` rises. An access still in its data phase
2 ``clk`` cycles plus 3 ``hclk`` cycles after ``rst_n`` falls ends with ERROR.
One that completes earlier may end with OKAY. While ``hresetn`` is low the slave
holds ``hreadyout`` high and takes no transfer. The slave follows its own
two-flop reset synchronizer, so it stops within 3 ``hclk`` cycles after
``hresetn`` falls, and its reset ends at the second rising edge of ``hclk`` after
``hresetn`` rises. The slave samples the first address phase at the third rising
edge of ``hclk`` after ``hresetn`` rises, or later. A transfer started earlier
meets a slave still in reset, which takes nothing and answers as during reset.
An IDLE or BUSY transfer gets a zero-wait OKAY response.

8 Register map
==============

The table below lists the registers. Reserved bits read 0 and ignore writes.
Writes to read-only registers are ignored.

========  ============  ====  ===========  ===========================================================================================
Offset    Name          Acc   Reset        Fields
========  ============  ====  ===========  ===========================================================================================
0x000     ID            RO    0x57414D01   Design identifier
0x004     EPOCH         RW    0x00000400   [15:0] core cycles per epoch tick; 0 stops the ticks
0x008     STATUS        RW1C  0x00000000   [0] PARK_ERR, [1] OP_ERR
0x00C     ERR_WARP      RO    0x00000000   [7:0] warp of the last park or op error, in the order in which the directory takes requests
0x010     BIST_CTRL     WO    ---          [0] START
0x014     BIST_STATUS   RO    0x00000000   [0] BUSY, [1] DONE, [2] PASS, [3] FAIL_SEEN, [4] DRAIN_TIMEOUT, [13:8] FIRST_FAIL
0x018     BIST_FAIL0    RO    0x00000000   [31:0] fail mask of macros 0 to 31
0x01C     BIST_FAIL1    RO    0x00000000   [4:0] fail mask of macros 32 to 36
0x020     BIST_CYCLES   RO    0x00000000   [15:0] core cycles of the last run
0x030     LOOKUPS       RO    0x00000000   Bank lookups, all banks, wrapping count
0x034     DROPS         RO    0x00000000   Events dropped by the set filter, wrapping
0x038     OVERFLOWS     RO    0x00000000   Events that found their queue full, wrapping
========  ============  ====  ===========  ===========================================================================================

A word access needs ``haddr[1:0]`` = 0, and any other address gets ERROR.
``BIST_CTRL`` reads 0. A write to ``EPOCH`` restarts the epoch count at once. A
``STATUS`` bit that is set by an error in the cycle of a clearing write stays
set. ``BIST_CYCLES`` shows the running count during a run and saturates at
65,535. Every event is counted in exactly one of ``LOOKUPS``, ``DROPS`` and
``OVERFLOWS``. Events dropped while BIST holds the collars count in ``DROPS``.

Writing 1 to ``BIST_CTRL.START`` starts a run unless one is busy. ``DONE`` is set
when a run ends and cleared when the next starts. ``PASS`` is set with ``DONE``
when no macro failed. ``FIRST_FAIL`` is the lowest macro number among those that
failed in the first cycle in which any failed, and is valid while
``FAIL_SEEN`` is set. Macro numbers are 9b + m for bank b (m = 0 to 3 the tag
ways, 4 to 7 the record ways, 8 the value array) and 36 for the directory.

9 BIST
======

9.1 Run
-------

A run follows these steps:

1. ``ready`` goes low on every park port, and requests already accepted finish.
2. Every set of every bank is flushed, so every parked warp gets a spurious wake.
   A bank's flushes go ahead of its lookups, and a park accepted before step 1
   marks its set for flush again. Writes seen meanwhile are looked up in the
   cycles that flushes leave free. An event that finds its queue full is
   dropped and counted in ``OVERFLOWS`` but marks no set, since no warp can be
   parked in a set that is not marked.
3. The router reports the banks drained once no warp is parked and no park,
   removal or flush has entered a bank for 8 cycles. Lookups do not hold it
   back.
4. The collars switch to the BIST bus and March C- runs on all 37 macros. Snoops
   are dropped, since no waiter is left. Events still queued in the router
   reach their banks in the first cycles of this step and find every way
   invalid, so they wake nobody.
5. The collars switch back, the banks' valid and value-lost flops and the
   router's in-flight and flush bits are cleared, the results are written to the
   registers and ``ready`` returns.

A faulty record macro can give the flush wake of step 2 a wrong warp number,
so that a parked warp is never woken and the router never reports the banks
drained. The drain wait therefore ends at the latest 1,024 cycles after step 1,
step 4 starts 8 cycles later, and ``BIST_STATUS.DRAIN_TIMEOUT`` is then set until the next run starts. A warp whose wake was
lost in this way stays parked until the next core reset, and its park port
treats a new park from it as a protocol error.

Pending wakes keep leaving on the wake ports throughout. In step 2 a bank
flushes a set in every cycle, or in every second cycle while it also has
timeout work, so its 64 flushes take at most 128 cycles at any snoop load and a
run whose banks drain stays under 3,000 cycles. A run that reaches the drain
limit takes 3,614 cycles (section 9.4). The bank macros finish after 640 cycles of March
C- and the directory after 2,560.

9.2 Registers
-------------

The table below gives every field of the BIST registers. The core reset clears
them all, and a fabric reset leaves them unchanged. Bits not listed are
reserved.

======  ============  =======  =============  ======  =====  ==========================================
Offset  Register      Bits     Field          Access  Reset  Description
======  ============  =======  =============  ======  =====  ==========================================
0x010   BIST_CTRL     [0]      START          WO      ---    1 starts a run unless BUSY is set, reads 0
0x014   BIST_STATUS   [0]      BUSY           RO      0      A run is in progress
0x014   BIST_STATUS   [1]      DONE           RO      0      The last run has ended
0x014   BIST_STATUS   [2]      PASS           RO      0      The last run ended with no macro failed
0x014   BIST_STATUS   [3]      FAIL_SEEN      RO      0      A macro has failed in this run
0x014   BIST_STATUS   [4]      DRAIN_TIMEOUT  RO      0      The drain wait of this run reached its
                                                             limit of 1,024 cycles
0x014   BIST_STATUS   [13:8]   FIRST_FAIL     RO      0      Lowest number among the macros failing in
                                                             the first failing cycle, valid while
                                                             FAIL_SEEN is set
0x018   BIST_FAIL0    [31:0]   FAIL[31:0]     RO      0      Bit n is set when macro n failed a compare
0x01C   BIST_FAIL1    [4:0]    FAIL[36:32]    RO      0      Bit n is set when macro 32 + n failed
0x020   BIST_CYCLES   [15:0]   CYCLES         RO      0      Core cycles since START was taken,
                                                             saturating at 65,535
======  ============  =======  =============  ======  =====  ==========================================

A write of 0 to ``START`` does nothing, and a write of 1 while ``BUSY`` is set is
ignored. ``START`` clears ``DONE``, ``PASS``, ``FAIL_SEEN``, ``DRAIN_TIMEOUT``,
``FIRST_FAIL``, both fail masks and ``CYCLES`` in the cycle in which it is
taken. The fail masks and ``FAIL_SEEN`` collect the collars' flags from the
first cycle of March C- to the end of the compare wait (section 9.4), so they
can be read while the run goes on. ``PASS`` is written with ``DONE`` from the
fail masks as they stand at the end. Results stay readable until the next
``START`` or core reset.

9.3 Procedure
-------------

Software runs BIST through the register slave as follows:

1. Read ``ID``. An OKAY response with 0x57414D01 shows that the core is out of
   reset, since an access during a core reset ends with ERROR (section 7).
2. Write 0x00000001 to ``BIST_CTRL``. The run starts in the core cycle in
   which the write is performed, before its OKAY response, so a read of
   ``BIST_STATUS`` after that response shows ``BUSY`` set and ``DONE`` clear.
3. Poll ``BIST_STATUS`` until ``DONE`` is set and ``BUSY`` is clear. Each read
   holds ``hreadyout`` low for 4 to 8 ``hclk`` cycles. A run ends at most 3,614
   core cycles after ``START`` is taken (section 9.4).
4. If ``PASS`` is set, all 37 macros passed. Otherwise ``FIRST_FAIL``,
   ``BIST_FAIL0`` and ``BIST_FAIL1`` name the failing macros (section 9.5).
5. If ``DRAIN_TIMEOUT`` is set, warps may have been left parked (section 9.1).
   A core reset, applied with the SMs' reset, frees them.

No other register needs to be written before or after a run. The SMs need no
action beyond taking the spurious wakes of step 2 of the run as any other
wake, while their park ports hold ``ready`` low.

9.4 Run length
--------------

The table below gives the phases of a run as the controller counts them from
the cycle in which ``START`` is taken. The drain phase lasts D cycles, from 8
to 1,024, and ``BIST_CYCLES`` reads D + 2,590 at the end of the run.

=======  ==========  ==============================================================
Phase    Cycles      Work
=======  ==========  ==============================================================
Drain    8 to 1,024  ``ready`` held low and every set flushed (steps 1 to 3), until
                     the router reports the banks drained or the limit is reached
Settle   8           Wait before the collars switch
March    2,561       Collars on the BIST bus, March C- on the directory (2,560
                     cycles) with the banks' 640 cycles inside it
Compare  16          Collars still on the BIST bus while the last compares and
                     fail flags return through the partitions' registers
Exit     1           Collars switch back, and the valid, value-lost, in-flight
                     and flush bits are cleared
Release  4           ``BUSY``, ``DONE`` and ``PASS`` written, then ``ready``
                     returns
=======  ==========  ==============================================================

The table below gives the run lengths measured by the top testbench. Its clean
run starts with 48 parked warps and live snoops, and its second run with every
SM writing one set in every cycle. The first figure also holds the register
crossing of the ``START`` write and of the status read that saw ``DONE``.

====================================================  ======  =============================================
Measure                                               Cycles  Where measured
====================================================  ======  =============================================
``START`` response to the read that shows ``DONE``    2,680   +test=bist in RTL, and on the routed netlists
                                                              of all levels in run 27
``BIST_CYCLES``, clean run                            2,669   +test=bist in RTL
``BIST_CYCLES``, full snoop load                      2,668   +test=bist in RTL, second run
``BIST_CYCLES``, drain limit reached                  3,614   +test=bist_fault +fault_macro=22 in RTL
====================================================  ======  =============================================

9.5 Macro numbers
-----------------

A failing macro is reported by its number, 9b + m for bank b and 36 for the
directory. The table below maps every number to its fail bit and its macro
instance, given as the path below wam_top in the RTL. Each macro's wrapper
(the path without ``.u_macro``) also holds its collar, ``u_collar``, whose
sticky flag drives the fail bit. In the hardened partitions the names below
the partition are kept, with a slash at the partition's boundary
(``u_bank2/u_record0.u_macro``). With ``WAYS`` below 4 the macros of the
missing ways are absent and their bits read 0.

===  ==============  =========  ==============  ===================================  ===============
No.  Fail bit        Partition  Array           Macro instance                       Cell
===  ==============  =========  ==============  ===================================  ===============
0    BIST_FAIL0[0]   u_bank0    tag way 0       u_bank0.u_tag0.u_macro               fakeram7_64x28
1    BIST_FAIL0[1]   u_bank0    tag way 1       u_bank0.u_tag1.u_macro               fakeram7_64x28
2    BIST_FAIL0[2]   u_bank0    tag way 2       u_bank0.g_way2.u_tag2.u_macro        fakeram7_64x28
3    BIST_FAIL0[3]   u_bank0    tag way 3       u_bank0.g_way3.u_tag3.u_macro        fakeram7_64x28
4    BIST_FAIL0[4]   u_bank0    record way 0    u_bank0.u_record0.u_macro            fakeram7_64x21
5    BIST_FAIL0[5]   u_bank0    record way 1    u_bank0.u_record1.u_macro            fakeram7_64x21
6    BIST_FAIL0[6]   u_bank0    record way 2    u_bank0.g_way2.u_record2.u_macro     fakeram7_64x21
7    BIST_FAIL0[7]   u_bank0    record way 3    u_bank0.g_way3.u_record3.u_macro     fakeram7_64x21
8    BIST_FAIL0[8]   u_bank0    value array     u_bank0.u_value.u_macro              fakeram7_64x256
9    BIST_FAIL0[9]   u_bank1    tag way 0       u_bank1.u_tag0.u_macro               fakeram7_64x28
10   BIST_FAIL0[10]  u_bank1    tag way 1       u_bank1.u_tag1.u_macro               fakeram7_64x28
11   BIST_FAIL0[11]  u_bank1    tag way 2       u_bank1.g_way2.u_tag2.u_macro        fakeram7_64x28
12   BIST_FAIL0[12]  u_bank1    tag way 3       u_bank1.g_way3.u_tag3.u_macro        fakeram7_64x28
13   BIST_FAIL0[13]  u_bank1    record way 0    u_bank1.u_record0.u_macro            fakeram7_64x21
14   BIST_FAIL0[14]  u_bank1    record way 1    u_bank1.u_record1.u_macro            fakeram7_64x21
15   BIST_FAIL0[15]  u_bank1    record way 2    u_bank1.g_way2.u_record2.u_macro     fakeram7_64x21
16   BIST_FAIL0[16]  u_bank1    record way 3    u_bank1.g_way3.u_record3.u_macro     fakeram7_64x21
17   BIST_FAIL0[17]  u_bank1    value array     u_bank1.u_value.u_macro              fakeram7_64x256
18   BIST_FAIL0[18]  u_bank2    tag way 0       u_bank2.u_tag0.u_macro               fakeram7_64x28
19   BIST_FAIL0[19]  u_bank2    tag way 1       u_bank2.u_tag1.u_macro               fakeram7_64x28
20   BIST_FAIL0[20]  u_bank2    tag way 2       u_bank2.g_way2.u_tag2.u_macro        fakeram7_64x28
21   BIST_FAIL0[21]  u_bank2    tag way 3       u_bank2.g_way3.u_tag3.u_macro        fakeram7_64x28
22   BIST_FAIL0[22]  u_bank2    record way 0    u_bank2.u_record0.u_macro            fakeram7_64x21
23   BIST_FAIL0[23]  u_bank2    record way 1    u_bank2.u_record1.u_macro            fakeram7_64x21
24   BIST_FAIL0[24]  u_bank2    record way 2    u_bank2.g_way2.u_record2.u_macro     fakeram7_64x21
25   BIST_FAIL0[25]  u_bank2    record way 3    u_bank2.g_way3.u_record3.u_macro     fakeram7_64x21
26   BIST_FAIL0[26]  u_bank2    value array     u_bank2.u_value.u_macro              fakeram7_64x256
27   BIST_FAIL0[27]  u_bank3    tag way 0       u_bank3.u_tag0.u_macro               fakeram7_64x28
28   BIST_FAIL0[28]  u_bank3    tag way 1       u_bank3.u_tag1.u_macro               fakeram7_64x28
29   BIST_FAIL0[29]  u_bank3    tag way 2       u_bank3.g_way2.u_tag2.u_macro        fakeram7_64x28
30   BIST_FAIL0[30]  u_bank3    tag way 3       u_bank3.g_way3.u_tag3.u_macro        fakeram7_64x28
31   BIST_FAIL0[31]  u_bank3    record way 0    u_bank3.u_record0.u_macro            fakeram7_64x21
32   BIST_FAIL1[0]   u_bank3    record way 1    u_bank3.u_record1.u_macro            fakeram7_64x21
33   BIST_FAIL1[1]   u_bank3    record way 2    u_bank3.g_way2.u_record2.u_macro     fakeram7_64x21
34   BIST_FAIL1[2]   u_bank3    record way 3    u_bank3.g_way3.u_record3.u_macro     fakeram7_64x21
35   BIST_FAIL1[3]   u_bank3    value array     u_bank3.u_value.u_macro              fakeram7_64x256
36   BIST_FAIL1[4]   u_router   warp directory  u_router.u_park.u_directory.u_macro  fakeram7_256x32
===  ==============  =========  ==============  ===================================  ===============

10 Test
=======

``scan_en`` high shifts every chain by one bit per rising edge of its clock.
Chain 54 holds the AHB-Lite slave's flops and shifts on ``hclk``; every other
chain shifts on ``clk``.
Chains are listed in the scan chain order file of the hand-off. Each chain holds
the flops of one clock domain in one partition instance or the top.

11 Where requests meet
======================

The table below gives the outcome wherever two requests can meet on one address
or resource.

==========================================  ================================================================
Case                                        Outcome
==========================================  ================================================================
Park and a write to its word                A write in cycle A or later (section 4.2) is evaluated against
                                            the park. An earlier write may or may not be; order free.
Park and removal of the same warp           The removal always follows the park. It wakes the warp with
                                            reason removed unless another wake came first.
Removal and a wake or timeout               Exactly one wake. The operation that reaches the bank first
                                            decides the reason; order free between them.
Two wakes of one warp                       Never. A way freed by one operation is cleared from the way
                                            mask of every later operation in flight on its set.
Four banks waking warps of one SM           Up to four wakes leave per cycle, in cyclic warp order after the
                                            last warp sent (section 5). The rest wait; this is contention.
Parks to a bank in every cycle              The bank's waiting writes still get feed cycles and wait at most
                                            85 cycles (section 5).
Park on a full set                          Not placed; spurious wake at once.
Event on a full queue                       The event's set is marked for flush, and every waiter of that
                                            set is woken spuriously (section 5). While BIST holds the park
                                            ports the event is dropped and marks nothing (section 9).
Flush and a park on the same set            A park accepted before the flush reaches the bank may be
                                            flushed too; order free.
BIST start with live parks                  Every parked warp gets a spurious wake before the collars
                                            switch. Parks wait with ready low.
Park of a warp still parked or pending      Protocol error: discarded and recorded (section 4.3).
Register access during core reset           ERROR response, except one that completes within the time
                                            that section 7 gives.
Register access during fabric reset         Not taken; the bus is in reset.
Register write in flight at either reset    Performed once or not at all, never twice.
Writes of two sources to one set            Looked up in any order; each is evaluated.
==========================================  ================================================================

12 Integration rules
====================

The monitor relies on the cluster for these rules:

- The SM reads the word again after its park's arming cycle. For a global word,
  the cluster must order that read at L2 behind every request that was presented
  on ``l2_in`` before cycle A - 1. The cluster's L2 request path keeps FIFO order
  from ``l2_out``, so issuing the second read into that path after cycle A meets
  the rule. A read that bypasses the channel must first wait for an L2
  acknowledgement of every earlier request of the cluster.
- A shared-memory write is reported on the snoop port in the cycle in which it
  is performed, so the SM's own second read of a shared word is ordered by the
  SM.
- The SMs are reset with the monitor's core domain.
