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
