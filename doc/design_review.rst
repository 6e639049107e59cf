.. ==============================================================================
.. design_review.rst
.. Review findings of the plan and their coverage
.. ==============================================================================

===========================
Ibiza-GNN: design review
===========================

1 Findings
==========

The plan was reviewed before design work by reading it against the
requirements, working concrete cases through it and recomputing its budgets.
Each fault below was shown by a failing case, and the plan was fixed before the
RTL was written. The testbench runs are those of ``tb/ibiza_gnn_tb.sv`` named
by their plusargs, and timing runs are recorded in ``runs/``.

The findings are listed in the following table.

====  ==========================================  ========  ==========================================  ===========================================
ID    Failing case                                Severity  Fix                                         Covered by
====  ==========================================  ========  ==========================================  ===========================================
R1    A conflict-free gather registered at both   high      Own term, ReLU and accumulate in one        ``test=workload`` measures the gather from
      macro boundaries needs six edges, against             stage, with the SRAM's input register       two twin events (``FIGURE gather_cycles``,
      a limit of five                                       counted as a stage (specification 7.3)      at most 5); placed timing of that stage
R2    Two pixels of one map word two cycles       high      Every in-flight map write is forwarded      ``test=review`` and ``test=mixed``: adjacent q in one
      apart: the second read-modify-write                   into a later read of the same word          word and a repeated position two beats
      erases the first entry, and a repeated                                                            apart at full input rate, against the
      position becomes a second node                                                                    model
R3    A commit while one event computes and the   high      Each event keeps the set in force at its    ``test=config`` and ``test=review``: commits before, during and
      next is read in changes weights mid-event             header; the sets swap once no event uses    after events and a second set right after
      or mixes sets; a set sent after the                   the old set; configuration is held until    a commit, against the model
      commit overwrites the new set                         then; an incomplete commit is dropped
R4    A clock gate closed during reset keeps a    high      Internal reset ORed into every gate         ``test=reset`` at the minimum length, the
      random threshold, so an unconfigured                  enable; minimum reset length of 8           four-state run and random-start runs; no
      event's trigger depends on the start                  cycles; trigger 0 before the first commit   trigger before the first commit
      state
R5    An event ending one cycle after another     high      ``s_axis_tready`` low in the cycle after    ``test=review``: back-to-back header-only
      collides on the east port; a third event              every last beat; a header waits for a       events and a short event between two
      may be written into a busy memory copy                free memory copy                            128-pixel events, exact latency of each
R6    The shipped model of ``fakeram_256x128``    high      Write-replace models for all three macro    Every bench run uses them; ``test=review``
      ORs writes, so clears and rewrites fail               types (specification 5.1)                   reloads a weight word with fewer ones
R7    The weight broadcast over about 225 um and  high      Broadcast ends in one register per channel  Placed and routed timing at SS with scan,
      a one-cycle 8 x 8 MAC miss 709 ps by about            column at the lane strips, an operand copy  clock gates, OCV and uncertainty
      73 ps                                                 per column, a product register in the MAC   (``runs/``)
====  ==========================================  ========  ==========================================  ===========================================

2 Later cases
=============

Three further cases were worked through the plan after the first review. Each
held for the plan, and each was settled in the specification before the RTL
was written.

====  ==========================================  ========  ==========================================  ===========================================
ID    Failing case                                Severity  Fix                                         Covered by
====  ==========================================  ========  ==========================================  ===========================================
C1    A configuration sent straight after a       high      The sets swap as soon as no accepted event  ``test=config``: two configurations with no
      commit waits for a swap that needs a                  uses the old set, with or without a new     event between them
      later event behind it on the same stream,             event
      so the input hangs
C2    Short events or a stalled output fill the   high      Four queue entries, one reserved at each    ``test=output``: bursts of empty and
      result queue without bound                            header and freed by the second beat         one-pixel events with a long output stall
C3    After a reset in mid-packet, a leftover     high      After reset, beats are discarded through    ``test=reset``: reset after pixel 50 of a
      pixel is taken as an event header and                 the first ``s_axis_tlast``                  100-pixel event with the source running
      makes a false event
====  ==========================================  ========  ==========================================  ===========================================

3 Release 1.1 change
====================

The prescaled sample (specification, section 6.1) adds to the configuration
set and to the decision format. The changed specification and interface were
reviewed against the requirements by a reviewer who took no part in the
change and was given only those documents. The reviewer worked concrete cases
through them (prescale 0, 1, 2, 3 and 65535, commits with events in flight,
dropped commits, malformed registers packets, a reset in mid-count, flagged
events, the set swap and the decision format) and found no fault in the
counting rule, the bit positions or the fixed latency. The four faults in the
following table, all in the text, were fixed in the documents before the
bench run of the change.

====  ==========================================  ========  ==========================================  ===========================================
ID    Failing case                                Severity  Fix                                         Covered by
====  ==========================================  ========  ==========================================  ===========================================
P1    A commit that keeps prescale 3 after        low       The interface row covers every accepted     ``test=prescale``: commits that change the
      events 1 and 2: the interface row on a                commit, whatever its prescale               prescale with old-set events in flight,
      commit that changes the prescale reads as                                                         and the count restarting after each
      if the count restarts only then, so the                                                           accepted commit, against the model
      next event is sampled on one reading
P2    A sampled event whose compare gives 0, and  low       Section 2.4 defines the compare, and the    ``test=prescale``: sampled events with
      an unconfigured event with a threshold of             decision's trigger defers to sections 6     compare 0 and 1; unconfigured events
      0: sections 2.4, 6 and 6.1 each define                and 6.1                                     before the first commit and after a reset
      the trigger and disagree
P3    Section 6 lists the configuration set       low       The prescale is named in the set and in     ``test=prescale``: a dropped commit and
      without the prescale, so commit, swap and             the shadow registers of section 6           registers packets cut short or without
      completeness may or may not act on it                                                             ``s_axis_tlast``, against the model
P4    The new outcomes are stated in both         low       The outcomes at the ports are given once,   Document change; the rows of interface
      documents, and the copies already differ              in the interface, sections 4.2, 5, 6 and    sections 4.2, 6 and 7 are the cases of
      (P1)                                                  7, and section 6.1 refers to them           ``test=prescale``
====  ==========================================  ========  ==========================================  ===========================================

The change's own hazard, that the registered sample compare is exact only
because no header transfers in the cycle after a header or a commit, is
checked at the ports by every bench run. ``make sim-spacing-bad`` shows that
check failing on a block that accepts every beat.

4 Release 1.1 findings
======================

The signed-off release 1.1 left six findings open, which release 1.2 answers
as the following table gives. Release 1.2 changes no RTL.

====  ==========================================  ========  ==========================================  ===========================================
ID    Finding                                     Severity  Fix or reason                               Covered by
====  ==========================================  ========  ==========================================  ===========================================
S1    14 cells that the 1.1 ECO added are SLVT,   low       Each is timed with its LVT twin in place    ``flow/eco_threshold.tcl`` in run E4,
      without a reason for each path                        on the 1.2 database, and keeps the twin     ``build/flow/threshold_swaps.tsv``;
                                                            where its worst path keeps the repair's     SLVT share of sign-off run R16
                                                            10 ps margin: 9 take LVT, 5 stay SLVT
S2    The survivors of the mutant draws with      medium    Draws repeated, every survivor analysed:    Runs M1 to M10 in ``runs/mutants.rst``,
      seeds 2 to 4 were not analysed, nor the               six killed by better tests, twelve          section 4
      draws repeated with the extended test                 equivalent at the ports
S3    DRC draws with seeds 11 to 17 ran on        low       Repeated on the 1.2 final layout            Runs D11 to D17 in ``runs/runs.rst``,
      release 1.0 only                                                                                  section 11
S4    The global-route overflow grew to 3,401     medium    Free tracks per layer counted from the      ``make headroom`` on E4,
      tracks in 1.1, and its markers carry no               routed wires, in every marked gcell and     ``runs/congestion.rst``, section 8
      layer, so the free physical room is                   around every spare group
      unknown
S5    The README status runs to twenty lines      low       Status cut to a few sentences, the          README
                                                            release history moved to the integration
                                                            notes and the run records
S6    Five 1.0 gates drive nothing since 1.1      low       The frozen keeps allow rewiring them, so    Frozen check of a trial DEF with the five
                                                            their inputs are tied to a low tie of       gates tied (trial T5), then of R16;
                                                            their own and they are listed as spares     ``views/ibiza_gnn_spares.tsv``
====  ==========================================  ========  ==========================================  ===========================================

