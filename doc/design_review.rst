.. ============================================================================
.. design_review.rst: faults found in the plan and their cover
.. ============================================================================

==========================================
Penpont-WAM design review
==========================================

1 Scope
=======

The plan was reviewed before design work by reading it against the
requirements. Each finding below was shown with a failing case, and the plan was
fixed before the RTL was written. A second reading of the plan added the cases
S1 to S3, and the Murphi models of the protocol and of the bank pipeline found
M1 and M2 in the specification. B1 and B2 came from gate-level BIST runs and a
probe of the top testbench after the RTL was written. P1 is the router's size
after the first full pass, and C1 the review of its first fix by a reader who
had the requirements and the changed specification. L1 to L4 came from top
level simulation of sustained legal workloads. The table gives each
finding, its severity, the fix, and the test or run that covers it.

2 Findings
==========

The table below lists the findings.

====  ==============================================  ========  ==============================================  ==========================================
No.   Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ==========================================
R1    A park held back behind lookups on its set is   serious   Every operation keeps feed order with a way     Murphi pipeline model; bank bench
      overtaken, and a flush reading a stale record             mask from its macro cycle, cleared by every     +test=hazards; top bench +test=races
      frees the park that took the way                          free on the set
R2    The value word's read, merge and write takes    serious   A park writes the whole word with its value in  Murphi pipeline model (lane check); bank
      two bank cycles, so a park can wait without               every lane and marks the set's other ways       bench +test=hazards; top bench
      bound                                                     value-lost                                      +test=races (two parks in one set)
R3    A removal accepted before the directory write   serious   The directory is written when the park is       Murphi protocol model; router bench
      frees nothing, and the warp sleeps to its                 chosen, and the bank frees the way whose        +test=directed; top bench +test=races
      timeout                                                   record holds the warp                           (removal behind its park)
R4    One queue per source blocks at its head,        serious   One queue for each source and bank, parks       top bench +test=workload (400 lookups
      giving 2.6 lookups a cycle against 4.0                    first, round robin over sources                 per 100 cycles); router bench
                                                                                                                +test=workload
R5    BIST started with live parks leaves their tags  serious   BIST holds parks, flushes every set with        top bench +test=bist (48 parked warps,
      cleared, so wakes are missed or misdirected               spurious wakes, then switches the collars;      live snoops); router bench +test=bist
                                                                exit clears state
R6    A reset of one domain alone replays the last    serious   Each reset is synchronized into both domains    top bench +test=reset_sweep and
      register access                                           and clears both ends of the handshake; ERROR    +test=reset_traffic
                                                                in core reset
R7    One wake a cycle per SM delays four waiters of  serious   Four wake lanes per SM, one credit each         top bench +test=latency (four waiters of
      one word past the 13-cycle bound                                                                          one SM, one cycle); router bench
                                                                                                                +test=wakes
R8    The M6 band for bank0 and bank3's feeds over    minor     Reserve 28 um of M6 over the 64x28 and 64x21    not yet: the M6 band is planned in the
      bank1 and bank2 is undercounted (440 tracks,              macros                                          floorplan; no global route has been run
      not 320)
R9    The kit's models of the SRAMs OR writes and     minor     The project's own models of all four macros     own models in sram/; bank bench
      read X without chip enable                                                                                +test=bist; top bench +test=bist and
                                                                                                                +test=bist_fault
S1    A global store on l2_in just before a park      serious   The interface requires the cluster to order     interface datasheet, section 12
      arms is missed by the monitor, and the SM's               the second read at L2 behind every request      (integration rule); top bench
      second read can reach L2 ahead of it and                  presented on l2_in before the arming cycle      +test=latency (L2 store at A-1 is seen)
      return the old value
S2    A forced timeout cycle of a bank collides with  serious   The bank starts a timeout only in an empty      bank bench +test=timeout; router bench
      a feed operation, which the single-port macros            feed cycle, and the router keeps one cycle in   +test=overload; top bench +test=races
      can't take, so a lookup or park is lost                   every 16 free while the bank's service request  (service_starved)
                                                                is up
S3    The channel's valid flops, reset with the       serious   The pass-through registers have no reset; only  top bench: l2_out checked against l2_in
      core, drop stores presented during or just                the router's tapped copy is reset               in every cycle through every reset
      after a core reset, and the channel has no                                                                (+test=reset_traffic)
      ready to refuse them
M1    A park's in-flight hold ends when its set       serious   Each park holds its set in flight for a fixed   Murphi protocol_hold; top bench
      shows as occupied by another waiter, whose                seven cycles, whatever the occupancy shows      +test=races (filter_race, 105 cases)
      free then lets the filter drop a store that
      the new park needs
M2    A stream of parks and removals to one bank      serious   The kept cycle is closed to parks and removals  Murphi pipeline_reserved and
      takes the feed cycle kept for timeouts and                of that bank, which wait one cycle more for     pipeline_flush; top bench +test=races
      flushes, which then wait without bound                    the directory                                   (service_starved)
B1    BIST started with warps parked in a bank whose  serious   BIST goes on 1,024 cycles after entry without   top bench +test=bist_fault
      record macro is faulty: the flush wake names              the drained flag and reports DRAIN_TIMEOUT;     +fault_macro=22 (six warps lost,
      the wrong warp, the router never drains and               a lost warp stays parked until a core reset     FIRST_FAIL 22, DRAIN_TIMEOUT)
      BIST never reports the fault
B2    BIST started under continuous snoop traffic:    serious   While BIST holds parks, flushes go ahead of     router bench +test=bist (full load on
      the router reports drained only after 8 cycles            lookups and overflows mark no set, and the      every bank through the hold); top bench
      without any feed operation, so the run ends on            drained flag waits for parks, removals and      +test=bist (all four SMs writing one
      the drain limit, and under full load warps are            flushes alone                                   set through BIST entry)
      left parked and later woken twice
P1    The router synthesizes to 54,330 cells against  serious   The wake decode takes one reason per bank,      run 31: global route with 172 overflows
      21,000 planned and does not route on M2 to M5             since a bank's wakes of one cycle come from     against 3,112 (runs/router_congestion.rst)
      at 52% (runs 14, 18, 20 and 22)                           one operation
C1    A bank cycle whose valid wake lanes carry two   serious   None needed: one operation fills each bank      bank bench and the router bench's bank
      reasons would give a warp the wrong reason                cycle; a park into a full set wakes on lane 0   model check that a bank's valid lanes
      under the per-bank decode                                 alone in its own slot, and a timeout runs only  share one reason; the top bench's reason
                                                                in an empty feed cycle                          checks (indirectly); a scratch
                                                                                                                simulation of both decodes side by side
                                                                                                                (not committed)
L1    A park in nearly every cycle to one bank takes  serious   A feed cycle is kept for lookups once 4 cycles  top bench +test=park_stream_lookup;
      every feed cycle, so a write on that bank is              pass without one while an event waits; kept     router bench (lookup gap check);
      looked up only when the stream stops and its              cycles of all banks fall in one cycle of five,  Murphi pipeline model
      wake is missed for as long as the stream lasts            so the choice bound and A = P + 6 hold
L2    Lowest-warp-first wake order: while lower       serious   Waiting wakes leave in cyclic warp order after  top bench +test=wake_order_fairness;
      warps of one SM keep waking, a waiting high               the last warp sent, so a wake waits behind at   router bench and top model (lane order
      warp's wake never leaves                                  most 63 others                                  check); Murphi protocol model
L3    Lowest-set-first flush order: eight low sets    serious   A flush pointer steps one set with every flush  top bench +test=flush_order_fairness
      of a bank, each with four never-true waiters              and its set goes first when marked, so a
      that park again when woken, are written by                marked set is flushed within 64 flushes
      every SM and L2 in every cycle and keep being
      marked, so a warp on marked set 63 is woken
      only when the load stops, 5,700 cycles after
      its write
L4    Lowest-set-first timeout order: under the L3    serious   Sets with an expired waiter are served in       top bench +test=timeout_order_fairness
      load with EPOCH 16 and 1-epoch waiters in odd             cyclic set order after the set served last, so
      sets 1 to 19 that park again, a warp on set 63            one waits behind at most 63 other timeout
      with a 1-epoch timeout has no wake 3,000                  operations
      cycles after its park while about 200 lower
      timeouts are served
====  ==============================================  ========  ==============================================  ==========================================
