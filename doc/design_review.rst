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
S1 to S3. The table gives each finding, its severity, the fix, and the test or
run that covers it.

2 Findings
==========

The table below lists the findings.

====  ====================================================  ========  =====================================================  ==============================
No.   Failing case                                          Severity  Fix                                                    Covered by
====  ====================================================  ========  =====================================================  ==============================
R1    A park held back behind lookups on its set is         serious   Every operation keeps feed order with a way mask from  pending
      overtaken, and a flush reading a stale record frees             its macro cycle, cleared by every allocation or free
      the park that took the way                                      on the set
R2    The value word's read, merge and write takes two      serious   A park writes the whole word with its value in every   pending
      bank cycles, so a park can wait without bound                   lane and marks the set's other ways value-lost
R3    A removal accepted before the directory write frees   serious   The directory is written when the park is chosen,     pending
      nothing, and the warp sleeps to its timeout                     and the bank frees the way whose record holds the warp
R4    One queue per source blocks at its head, giving 2.6   serious   One queue for each source and bank, parks first,      pending
      lookups a cycle against 4.0                                     round robin over sources
R5    BIST started with live parks leaves their tags        serious   BIST holds parks, flushes every set with spurious     pending
      cleared, so wakes are missed or misdirected                     wakes, then switches the collars; exit clears state
R6    A reset of one domain alone replays the last          serious   Each reset is synchronized into both domains and      pending
      register access                                                 clears both ends of the handshake; ERROR in core reset
R7    One wake a cycle per SM delays four waiters of one    serious   Four wake lanes per SM, one credit each               pending
      word past the 13-cycle bound
R8    The M6 band for bank0 and bank3's feeds over bank1    minor     Reserve 28 um of M6 over the 64x28 and 64x21 macros   pending
      and bank2 is undercounted (440 tracks, not 320)
R9    The kit's models of the SRAMs OR writes and read X    minor     The project's own models of all four macros           pending
      without chip enable
S1    A global store on ``l2_in`` just before a park arms   serious   The interface requires the cluster to order the       pending
      is missed by the monitor, and the SM's second read               second read at L2 behind every request presented on
      can reach L2 ahead of it and return the old value               ``l2_in`` before the arming cycle
S2    A forced timeout cycle of a bank collides with a      serious   The bank starts a timeout only in an empty feed       pending
      feed operation, which the single-port macros can't               cycle, and the router leaves one cycle in every 16
      take, so a lookup or park is lost                               free while the bank's service request is up
S3    The channel's valid flops, reset with the core,       serious   The pass-through registers have no reset; only the    pending
      drop stores presented during or just after a core               router's tapped copy is reset
      reset, and the channel has no ready to refuse them
====  ====================================================  ========  =====================================================  ==============================
