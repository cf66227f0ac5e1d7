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
M1 and M2 in the specification. The table gives each finding, its severity, the
fix, and the test or run that covers it.

2 Findings
==========

The table below lists the findings.

====  ==============================================  ========  ==============================================  ========================================
No.   Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ========================================
R1    A park held back behind lookups on its set is   serious   Every operation keeps feed order with a way     pending
      overtaken, and a flush reading a stale record             mask from its macro cycle, cleared by every
      frees the park that took the way                          free on the set
R2    The value word's read, merge and write takes    serious   A park writes the whole word with its value in  pending
      two bank cycles, so a park can wait without               every lane and marks the set's other ways
      bound                                                     value-lost
R3    A removal accepted before the directory write   serious   The directory is written when the park is       pending
      frees nothing, and the warp sleeps to its                 chosen, and the bank frees the way whose
      timeout                                                   record holds the warp
R4    One queue per source blocks at its head,        serious   One queue for each source and bank, parks       pending
      giving 2.6 lookups a cycle against 4.0                    first, round robin over sources
R5    BIST started with live parks leaves their tags  serious   BIST holds parks, flushes every set with        pending
      cleared, so wakes are missed or misdirected               spurious wakes, then switches the collars;
                                                                exit clears state
R6    A reset of one domain alone replays the last    serious   Each reset is synchronized into both domains    pending
      register access                                           and clears both ends of the handshake; ERROR
                                                                in core reset
R7    One wake a cycle per SM delays four waiters of  serious   Four wake lanes per SM, one credit each         pending
      one word past the 13-cycle bound
R8    The M6 band for bank0 and bank3's feeds over    minor     Reserve 28 um of M6 over the 64x28 and 64x21    pending
      bank1 and bank2 is undercounted (440 tracks,              macros
      not 320)
R9    The kit's models of the SRAMs OR writes and     minor     The project's own models of all four macros     pending
      read X without chip enable
S1    A global store on l2_in just before a park      serious   The interface requires the cluster to order     pending
      arms is missed by the monitor, and the SM's               the second read at L2 behind every request
      second read can reach L2 ahead of it and                  presented on l2_in before the arming cycle
      return the old value
S2    A forced timeout cycle of a bank collides with  serious   The bank starts a timeout only in an empty      pending
      a feed operation, which the single-port macros            feed cycle, and the router keeps one cycle in
      can't take, so a lookup or park is lost                   every 16 free while the bank's service request
                                                                is up
S3    The channel's valid flops, reset with the       serious   The pass-through registers have no reset; only  pending
      core, drop stores presented during or just                the router's tapped copy is reset
      after a core reset, and the channel has no
      ready to refuse them
M1    A park's in-flight hold ends when its set       serious   Each park holds its set in flight for a fixed   pending
      shows as occupied by another waiter, whose                seven cycles, whatever the occupancy shows
      free then lets the filter drop a store that
      the new park needs
M2    A stream of parks and removals to one bank      serious   The kept cycle is closed to parks and removals  pending
      takes the feed cycle kept for timeouts and                of that bank, which wait one cycle more for
      flushes, which then wait without bound                    the directory
====  ==============================================  ========  ==============================================  ========================================
