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

5 Release 1.3 change
====================

The change of the trigger rule (specification, section 2.4) was reviewed with
one reviewer, who got only the specification, the interface, the rule and the
changed RTL lines. The findings and what covers each are given in the
following table. Decisions are numbered from 0 in the order of a case's
expected decisions, as the testbench reports them.

====  ==================================  ============  ========================================  ==============================================  ==============================
ID    Finding                             Class         Failing case                              Covered by                                      Status
====  ==================================  ============  ========================================  ==============================================  ==============================
F1    The trigger of specification 2.4    gap           A configured, unsampled event of 129      Specification 2.4 (trigger table), 6.1 and 11;  covered
      and 6.1 and of interface 5 (bit                   distinct in-range pixels with compare 0   interface 5 (bit 32 and trigger table) and 6;
      32) no longer holds                               gives trigger 1, against 0 by the old     reference model; ``test=prescale`` decision 50
                                                        text
F2    Bit 48 read as more than 128        gap           129 pixels, one at a repeated position    Interface 5, bit 48 worded as in specification  covered
      pixels, against specification 4.1                 before the 128th node is stored:          4.1; ``test=prescale`` decisions 45 (exactly
                                                        overflow 0 and trigger = compare          128 pixels), 46 (129 with one repeat) and 104
                                                                                                  (130 with two out of range)
F3    The trigger is forced on an event   gap           128 distinct pixels, then one out of      Intended; specification 2.4 states that the     covered
      whose 129th pixel would be dropped                range or at a stored position: bits 48    rule acts on the flag as section 4.1 defines
      anyway                                            and 49 at 1 and trigger 1                 it; ``test=prescale`` decisions 48 and 51
F4    No bit carries the compare, so a    gap           A configured overflow event with compare  Release 3.1 carries the compare of the event's  closed by release 3.1 (section
      count of rejected events takes in                 0 carries trigger 1 and is not counted    own set in bit 34 of beat 1, and interface 5    11)
      forced triggers                                   as rejected                               gives the readout rule (rejected when bits 51
                                                                                                  and 34 are 0, whatever bit 32 says). Case
                                                                                                  ``compare`` of the release 3.1 bench
                                                                                                  (``+test=smoke +then=compare``), decisions 22
                                                                                                  and 23 of that run (overflow, compare 0) and
                                                                                                  27 and 28 (overflow, compare 1), the second of
                                                                                                  each pair also sampled
F5    The trigger reads ``flags[0]``,     verification  An overflow event, three events, then a   Specification 6.1 (tail before result); queue   covered
      which the tail must write first;    need          configured header-only event with         order assertion (``make sim-queue-order``);
      stale flag when an entry is reused                compare 0 in the same entry: bit 48 at 0  ``test=prescale`` decisions 62 to 81
                                                        and trigger 0                             (header-only 66, 71, 76 and 81, one per entry)
                                                                                                  and 82 to 86 (queue full, header-only 86)
F6    The flag must take in the last      verification  Overflow on the last pixel beat, exactly  ``test=prescale`` decisions 50 (last beat),     covered; last beats two cycles
      beat; reserve and tail of a         need          128 pixels, a header-only event after an  45, 66 and 87 to 94 (full input rate, overflow  apart cannot occur next to an
      header-only event in one transfer                 overflow event in its entry, and          and not in turn)                                overflow event, whose 129
                                                        back-to-back events alternating overflow                                                  pixel beats take at least 258
                                                        and not                                                                                   cycles
F7    Sample matrix of overflow, sampled  verification  Overflow with and without sample at       ``test=prescale`` decisions 47 (prescale 0),    covered
      and unconfigured                    need          prescales 0, 1, 2 and 3, unconfigured     55 and 56 (prescale 2), 97 to 99 (prescale 1),
                                                        overflow, overflow behind a dropped       100 to 103 (prescale 3), 95 (first commit
                                                        first commit, across a second commit and  dropped as incomplete, bit 52, trigger 0), 60,
                                                        late                                      61 and 96 (unconfigured), 58 (across a
                                                                                                  commit), 53 and 82 to 85 (late)
F8    Reset while an overflow event is    verification  ``rst_n`` low for 8 cycles while an       ``test=reset`` decisions 11 to 16 (the four     covered
      in flight                           need          overflow event streams, computes, waits   resets, each followed by an unconfigured
                                                        in the queue and between its two beats,   overflow event at trigger 0) and 17 to 20
                                                        then header-only events with compare 0    (header-only events after a commit, one per
                                                        in every entry                            entry)
F9    The RTL comment names the release   gap           None at the ports                         Comment in ``result_queue.v`` reduced to one    covered
      and cites a section that does not                                                           sentence
      support it
F10   Timing and equivalence of the       verification  The ``result_trigger`` path to the        covered by the release 1.3 sign-off runs        covered
      metal fix                           need          trigger register gains one gate level     (runs/runs.rst, section 12)
====  ==================================  ============  ========================================  ==============================================  ==============================

The cases of F5 to F8 were also run on copies of the RTL with the trigger line
of release 1.2 or with a fault put into the queue, and each fails on at least
one of them (``runs/mutants.rst``, section 5.1). A tail whose flags reach the
entry 100 cycles late is caught by the header-only events of F5 and F8,
because every other event takes longer than that from tail to result. Of the
other ten runs, only ``test=output`` and ``test=random +seed=2`` fail on it,
with an unknown trigger at the first use of an entry after power-up.

6 Review of release 1.2
=======================

The review of the signed-off release 1.2 raised three questions on its layout.
They are answered as the following table gives.

====  ========================================  ============================================================  ==================================  ==============================
ID    Finding                                   Answer                                                        Covered by                          Status
====  ========================================  ============================================================  ==================================  ==============================
Q1    Why the frozen check of release 1.2       A tie that feeds only open spares reaches no compared         ``runs/runs.rst``, section 11.1     covered
      accepted the ``sparetie_*`` cells         register, macro or output, and the clock tree item counts
      without an except entry                   the spare flops and no tie, so an entry would match no
                                                change
Q2    The delay of ``holdfix_1``, and whether   19.44 ps cell delay and 1.78 ps of wire at FF; the nearest    ``runs/runs.rst``, section 11.1     covered
      a nearer spare buffer would serve         spare buffer is 10.1 um from the pin against 8.8 um, so it
                                                would add as much wire
Q3    Lane band groups with no free horizontal  13 of the 22 band groups have none across their box; each     ``doc/integration.rst``, 9.2        open: the band stays in this
      track                                     has a planned route, rising on a vertical layer or to the                                         layout, and more room is for
                                                nearest exit group                                                                                the next layout placed anew
====  ========================================  ============================================================  ==================================  ==============================

7 Release 2.0 change
====================

The gating of the macro clocks (specification, sections 5.1, 8.1, 8.2 and
11) was reviewed with one reviewer, who got only the specification, the RTL
change and the kit's Liberty and LEF. The findings and what covers each are
given in the following table.

====  ==========================================  ============  ==============================================  ============================
ID    Finding                                     Class         Covered by                                      Status
====  ==========================================  ============  ==============================================  ============================
G1    The argument of 5.1 for unchanged ports     error         Specification 5.1 rewritten (edges that the     covered
      was wrong for back-to-back accesses, and                  gate stops carry no access, shift mode);
      shift mode was missing                                    ``make sim-port-trace``
G2    8.2 said the reset is ORed into every       error         Specification 8.2 names the ``clock_gate``      covered
      clock-gate enable                                         wrappers and says why the macro gates take
                                                                no reset
G3    The new files were not in the diff          gap           Commit ``23dd19e`` adds them                    covered
G4    Hold into the macro inputs, and the         verification  Macro arrivals beside the register mean at SS,  covered
      arrival of the gated macro clock                          TT and FF (``make check-clock``, clock gate
                                                                table), hold at FF and hold buffers against
                                                                release 1.3 (``runs/runs.rst``, section 13)
G5    The clock tree hook-up is not in the diff   verification  ``flow/cts.tcl`` stops on a macro whose clock   covered
      and must be checked                                       does not come from its own gate;
                                                                ``make check-clock`` needs 16 macros and
                                                                reports each gate's arrival and slew
G6    "Cycle for cycle" needs a comparison of     verification  ``make sim-port-trace``: the ports of both      covered
      both RTL releases over the regression                     releases are equal on every edge of the twelve
                                                                bench runs (1,590,512 edges)
G7    Mutants of the gate connections survive at  verification  ``make sim-macro-clock`` compares every macro   covered; the sign-off draws
      the ports                                                 clock edge with the chip enable, and fails on   set aside the one gate
                                                                a gate that never closes; the four draws keep   mutant they take (test
                                                                their survivors (``runs/mutants.rst``, 6)       enable) as scan mode
G8    The sizing comment of the gate was wrong    gap           Comment in ``macro_clock_gate.v`` and           covered
                                                                specification 5.1 give the ICGx4 and ICGx8DC
                                                                figures
G9    The units table lacked the new module       gap           Specification 7.1                               covered
G10   No expected power figure                    gap           Prediction before the run and measured figure   covered
                                                                (``runs/runs.rst``, section 13)
G11   The parents do not gain ``scan_en``         note          Specification 11 reworded; ``gnn_core`` and     covered
                                                                the top level declare ``scan_en``
G12   The gates are open for the whole shift      note          Specification 5.1 states it; the shift mode is  covered; no ATPG is run by
                                                                timed by sign-off                               the project
G13   Other file lists need the new model         note          Every list that names the clock gate model      covered
                                                                names both
G14   3 mW per macro for the IR drop, against     note          Sign-off's drop is taken at the workload's      covered
      3.79 mW at a free-running clock pin                       power, which holds the macros' Liberty power
                                                                and the 3 mW; it passes at 1.06% and 1.17%
                                                                (R25, ``runs/runs.rst``, section 13)
G15   Comment style in the new files              note          Comments reworded                               covered
====  ==========================================  ============  ==============================================  ============================

8 Findings on release 1.3
=========================

Five points of the signed-off release 1.3 were taken up in release 2.0. They
are answered as the following table gives.

====  ========================================  ============================================================  ==================================  ========
ID    Finding                                   Answer                                                        Covered by                          Status
====  ========================================  ============================================================  ==================================  ========
H1    The own equivalence bad case of release   The bad case is a copy of the checked netlist with one gate   ``make equiv-planted-bad``          covered
      1.3 ended without an answer, not with a   swapped before ``u_queue.full``, which the checker refutes
      counterexample                            with a trace to a difference at a port
H2    ``make signoff`` took 88 minutes, 13.5    ``make signoff`` runs only what release 2.0 needs: the        ``runs/runs.rst``, section 13       covered
      of them in the release 1.2 bad case       rebuild of release 1.3 for the frozen check, the layout,
                                                sign-off and the own checks
H3    Sign-off counts the input budgets from    The integration notes name that register in release 2.0       ``doc/integration.rst``, section 1  covered
      the register nearest the mean arrival,    and give the input hold slack against it
      and a 0.26 ps shift moved the pick
H4    61 dead ends of the metal fix stay in     Release 2.0 is routed anew, and ``make check-wiring`` finds   ``make check-wiring``,              covered
      release 1.3                               no open, dead end or ring on its final database. It fails     ``make check-wiring-bad``
                                                on release 1.3 with the 61 dead ends
H5    DRC draws with seeds 11 to 17             Repeated on release 2.0, each with its own output folder,     ``runs/runs.rst``, section 13       covered
                                                two at a time with nothing else running
====  ========================================  ============================================================  ==================================  ========

9 Release 3.0 plan
==================

The plan for the 1.50 GHz grade (666 ps at SS) was reviewed by one reviewer
before any design work, with the requirements, the planned change, the locked
limits, the block's documents, the functional constraints, the clock-tree
script and the kit's SRAM views. The findings and what covers each are given
in the following table.

====  ==========================================  ============  ==============================================  ============================
ID    Finding                                     Class         Covered by                                      Status
====  ==========================================  ============  ==============================================  ============================
S1    Moving the own term into the crossbar       high          No RTL change is made: the flow closes every    covered
      stage, or starting the gather a cycle                     class of the path table (run records, section
      later, breaks the five-edge gather and                    14), so every schedule figure of the
      the compute cycles of decision beat 1                     specification, sections 7.2 to 7.5, stays.
                                                                The locked bench passes, and
                                                                ``make sim-port-trace`` finds the ports equal
                                                                to release 2.0 on all 1,590,512 cycles of the
                                                                twelve bench runs
S2    One more survivor in the default mutant     high          No RTL file is edited, so the default draw is   covered
      draw fails sign-off's bar whether or not                  that of release 2.0; sign-off's ``mutants``
      it is argued equivalent                                   check on the 3.0 layout's run (run records,
                                                                section 14)
S3    The skew bar kept at 35 ps on late          high          The own clock check takes midpoint arrivals     covered
      arrivals, against sign-off's 5% of the                    against the registers' mean midpoint at SS, TT
      period (33.3 ps) on midpoint arrivals                     and FF with a limit of 33.3 ps
                                                                (``flow/settings.tcl``), and fails on a
                                                                register moved 40 ps after the mean
                                                                (``make check-clock-bad``). The 66 east output
                                                                registers (``u_stream_out.m_axis_*``) are
                                                                clocked later on purpose, because the 355 ps
                                                                budget of ``m_axis_tready`` counts from the
                                                                mean arrival and the input reaches them
                                                                through its buffer tree and their load
                                                                enables. They are listed under
                                                                ``[[timing.offset]]`` in
                                                                ``signoff/ibiza_gnn.toml`` and stay within the
                                                                limit (26.8 ps after the mean at SS in F15).
                                                                Sign-off's ``clocks`` check passes
====  ==========================================  ============  ==============================================  ============================

The lesser remarks of the review were taken into the plan as follows. The
period moves in one commit in the functional constraints, ``design.json`` and
the simulator's period of the power run, and the project's own power goal
leaves its sign-off configuration, since the locked limits now carry it. The
power prediction starts from the dynamic part (run records, section 14.4).
The macros keep their early clock arrival, as no macro class appears in the
path table. The decision latency in time goes into the integration notes.

10 Findings on release 2.0
==========================

Six points of the signed-off release 2.0 were taken up in release 3.0. They
are answered as the following table gives.

====  ========================================  ============================================================  ==================================  ========
ID    Finding                                   Answer                                                        Covered by                          Status
====  ========================================  ============================================================  ==================================  ========
K1    Only 14 of 57 spare groups have a free    The held ``M2`` and ``M3`` tracks are chosen from the shapes  ``make headroom``, integration      covered
      track on both ``M2`` and ``M3``; the      fixed before routing (``flow/spare_tracks.py``), clear of     notes, section 9.2; run records,
      held ``M2`` track ran mid-row over scan   macros, power and placed pin shapes; groups still without     section 14.6
      flop pins or across a macro               one are named with their cause
K2    Two clock figures share one name: the     Each is named by what it measures: the mean midpoint          integration notes, section 5.1;     covered
      run records' mean arrival at SS is        arrival (sign-off's budget reference) and the mean late       run records, section 14
      sign-off's budget reference, the          arrival of the registers
      README's is the mean late arrival
K3    Macros clocked up to 20.4 ps early at     Kept, since the path table shows no macro class; the own      ``make check-clock``,               covered
      SS                                        clock check holds them within 33.3 ps of the mean             ``make macro-input-buffers``
K4    Worst hold +5.0 ps on a scan path; more   Hold repaired to 10 ps in the ECO stage; hold at FF is        sign-off's ``slack`` check;         covered
      SLVT makes hold harder at FF              reported with the hold buffers counted                        run records, section 14
K5    DRC draws with seeds 11 to 17             Repeated on release 3.0 last, two at a time with nothing      run records, section 14             covered
                                                beside them
K6    The plan's review findings S1 to S3       Rows in section 9                                             section 9                           covered
====  ========================================  ============================================================  ==================================  ========

11 Release 3.1 change
=====================

Release 3.1 carries the compare in decision beat 1, bit 34, and applies the
trigger table where a result queue entry is read out (specification, sections
2.4, 6.1 and 11, and interface, section 5). The change was reviewed with one
reviewer, who got only the specification, the interface description, the
change description and the changed RTL and model lines. The findings and what
covers each are given in the following table.

Decisions are numbered from 0 as the testbench reports them. In the run
``+test=smoke +then=compare`` the decisions of the case ``compare`` follow the
four of ``smoke``, so its first decision is decision 4. In the run
``+test=output +then=forced`` the decisions of the case ``forced`` follow the
22 of ``output``, so its first decision is decision 22. The case ``compare``
reaches the reviewer's scenarios with sets of its own. Thresholds of -32768
and 32767 give its small events compare 1 and 0, and a set whose threshold
equals its bias-only score difference makes a header-only event compare 1
exactly at the threshold.

====  ======================================  =============  ====================================  ====================================================  ==================================
ID    Finding                                 Class          Failing case                          Covered by                                            Status
====  ======================================  =============  ====================================  ====================================================  ==================================
U1    The readout rule counts a configured    documentation  A configured overflow event with      Interface 5 replaces the old paragraph by the rule,   covered
      overflow event with compare 0 as                       compare 0. Bits 48 and 32 at 1 and    which counts such an event as rejected although it
      rejected, against the advice of                        bit 34 at 0, rejected by the new      triggers. Specification 2.4 says that an overflow
      interface 5 to leave such events out                   rule and left out by the old text     event's compare covers its 128 stored nodes. Case
      or recompute the compare, and the                                                            ``compare`` decisions 22 and 23 (overflow, compare
      documents do not settle which count                                                          0) and 27 and 28 (overflow, compare 1). Case
      the readout wants                                                                            ``forced`` (run ``+test=output +then=forced``)
                                                                                                   decisions 22 and 23, overflow events under one set
                                                                                                   whose fresh in-range lost pixels alone turn the
                                                                                                   compare: 22 compares 0 over its 128 stored nodes and
                                                                                                   would compare 1 over all its pixels, so the rule
                                                                                                   counts it as rejected, and 23 the other way round.
                                                                                                   The generator checks both compares with the model
U2    Interface 5 gives bits 47:34 as 0 and   documentation  A configured event with compare 1,    Interface 5 (bit 34, bits 47:35 at 0, the compare     covered
      says that no bit carries the compare,                  not sampled, has bit 34 at 1 against  paragraph). Specification 2.4 and 6.1 list the
      and the lists of what a forced trigger                 the table's 0. Sampled, it has bits   compare as unchanged. ``make eco-expected-diff``
      leaves unchanged (specification 2.4                    32, 33 and 34 at 1                    finds only bit 34 of beat 1 changed from release
      and 6.1, interface 5) omit the compare                                                       3.0, so bits 47:35 stay 0. Case ``compare``
                                                                                                   decisions 7 and 10 (compare 1), 26 and 30 (compare
                                                                                                   1, sampled)
U3    Specification 6.1, 7.1 and 7.6 and the  documentation  None at the ports. The text names a   Specification 6.1 (the table applied at the readout,  covered in the documents. The
      interface 6 row on tail and result                     write of the forced trigger that      which follows both tail and result, and why release   comment in the RTL patch still
      still describe the forcing at the                      release 3.1 no longer makes           3.0 needed the tail first), 7.1 and 7.6               argues from the result cycle of
      result, which the RTL change moves to                                                        (``result_trigger`` is the compare). Interface 6.     release 3.0
      the readout                                                                                  ``make eco-port-trace``: with bit 34 of beat 1
                                                                                                   cleared the ports equal release 3.0's on every
                                                                                                   cycle, so bit 32 formed at the readout equals bit 32
                                                                                                   written at the result. ``make sim-queue-order``
                                                                                                   checks tail before result on the release 3.0 RTL,
                                                                                                   whose tail and result logic release 3.1 keeps
U4    The specification does not define the   gap            Unconfigured events with pixels,      Specification 2.4 and interface 5 (bit 34 at 0 when   covered
      compare of an unconfigured event. Its                  flagged overflow and header only,     unconfigured). The output head clears the compare of
      formula gives 1 for scores of 0 under                  still waiting when a set under which  an event it does not compute. Case ``compare``
      a threshold at or below 0                              they would compare 1 is committed.    decisions 4 (five pixels), 5 (overflow) and 6
                                                             Bit 51 at 1 and bits 32, 33 and 34    (header only), which still wait for their release
                                                             at 0                                  when the first commit is accepted with a set that
                                                                                                   gives each of them compare 1, and 35 (after a
                                                                                                   reset). ``test=prescale`` decisions 32 to 35 (after
                                                                                                   a reset). ``make eco-expected-diff`` fails any
                                                                                                   expected decision with bits 51 and 34 at 1
U5    Configured events without nodes have    documentation  A configured header-only event whose  Specification 2.4 and interface 5 state it. Case      covered
      the compare of their bias-only scores.                 bias-only difference equals the       ``compare`` decisions 11 (difference exactly at the
      No fault found, but the documents                      threshold has bits 32 and 34 at 1.    threshold, compare 1), 24 (compare 0), 29 (compare
      should state it                                        Sampled with compare 0, it has bits   1), 36 to 39 (compare 0, one in each entry after a
                                                             32 and 33 at 1 and bit 34 at 0        reset), 48 (sampled header-only event, compare 0:
                                                                                                   bits 32 and 33 at 1, bit 34 at 0) and 49
                                                                                                   (configured, every pixel dropped, compare 0). Case
                                                                                                   ``forced`` decisions 30 and 31 (every pixel dropped
                                                                                                   under a set whose bias-only scores compare 1, the
                                                                                                   second sampled)
U6    The readout reads the entry's sample    verification   An entry rewritten between result     Specification 6.1 (flags written at reservation and   covered at the ports. The entry
      and flag bits long after the result,    need           and readout gives a waiting decision  tail only, the entry freed by the pop). Case          assertion that the reviewer
      so they must not change between the                    the next occupant's overflow or       ``compare`` decisions 12 to 19 (the queue full        proposes is not added, since the
      result and the pop. No fault found,                    sample bit in bit 32                  behind a held sink, every entry holding compare 1     port trace already holds bit 32 to
      but the reservation and pop code was                                                         and compare 0 in turn). ``test=prescale`` decisions   release 3.0's
      not shown                                                                                    62 to 86 (F5). ``make eco-port-trace`` holds bit 32
                                                                                                   to release 3.0's, written at the result, on every
                                                                                                   cycle
U7    A late decision is read out later from  verification   Decisions held behind a stalled       Case ``compare`` decisions 13, 14 and 15 (late,       covered
      the same entry, so bits 32 to 34 must   need           output, with compare 0 and 1 and      compare 0, 0 and 1), which the bench fails if one is
      not depend on lateness. No fault found                 with overflow. Bit 50 at 1 and bits   presented at its release cycle. ``test=prescale``
                                                             32 to 34 as when on time              decision 53 (overflow, due while the decision ahead
                                                                                                   of it is held)
U8    Across a commit, bit 34 must be the     risk           An overflow event in flight at an     Interface 6 (an overflow event across a commit, a     covered. The compare is taken
      compare of the event's own set, which                  accepted commit, compare 1 under its  write into the old set after the swap). Case          before the swap and kept in the
      release 3.0 never showed for a forced                  own set and 0 under the new one,      ``compare`` decisions 31 and 33, 128-node events in   entry, as the release 3.0 trigger
      event. A write into the old set after                  then a threshold written into the     flight at an accepted commit whose own set and new    was
      the swap must not reach a decision                     old set before its release. Bit 34    set give opposite compares, and 32 and 34, the first
      still waiting                                          at 1                                  events of the new set. ``test=prescale`` decision 40
                                                                                                   (accepted just before a commit, compare 0 under its
                                                                                                   own set and 1 under the new one). Case ``forced``
                                                                                                   decisions 24 (overflow) and 25 (sampled), in flight
                                                                                                   at an accepted commit with compare 1 under their own
                                                                                                   set and 0 under the new one, and 27 (sampled) and 28
                                                                                                   (overflow), 0 under their own set and 1 under the
                                                                                                   new one. After each commit a registers packet writes
                                                                                                   into the old set the threshold that would turn both
                                                                                                   compares over (32767, then -32768). It follows the
                                                                                                   first event of the new set (26, 29), and its last
                                                                                                   beat transfers at cycles 112,317 and 135,417, before
                                                                                                   the releases of 24 and 27 at cycles 114,675 and
                                                                                                   137,480. Bit 34 is 1 in 24 and 25 and 0 in 27 and 28
U9    A reset with decisions waiting or in    verification   Decisions of compare 1 waiting at a   Case ``compare``: three decisions of compare 1 lost   covered
      mid-event must lose them and leave no   need           reset inside an event, then           at a reset asserted inside an event with the source
      stale entry bit in a later decision.                   unconfigured and header-only events   running, then decisions 35 (unconfigured) and 36 to
      No fault found                                         in every entry. Bits 32 to 34 at 0    39 (header only, compare 0, one in each entry).
                                                                                                   ``test=reset`` decisions 11 to 20 (F8).
                                                                                                   ``test=prescale`` decisions 32 to 35 (unconfigured
                                                                                                   after a reset at count 2 of prescale 3, none
                                                                                                   sampled). ``make eco-port-trace`` compares
                                                                                                   ``m_axis_tdata`` unmasked whenever no beat 1 is
                                                                                                   presented, so through every reset
U10   Release 3.0 never showed the compare    risk           Under a set of compare 0 and one of   Case ``compare`` decisions 20 to 24 (prescale 2,      covered
      of a sampled or overflow event at the                  compare 1, events counted, sampled,   compare 0) and 25 to 29 (prescale 2, compare 1) in
      ports, so the RTL and the model have                   flagged overflow, overflow and        that order, 30 (sampled, compare 1) and 5
      never been compared on it                              sampled with a dropped pixel, and     (unconfigured overflow). ``make eco-port-trace``
                                                             header only, and an unconfigured      finds bit 34 equal to the model's compare in every
                                                             overflow event                        decision of every run. ``make eco-bench-on-3-0``
                                                                                                   fails each run on release 3.0's RTL where a decision
                                                                                                   compares 1, on bit 34 alone
U11   The metal-only fix for bit 34 and for   risk           An ECO netlist with a wrong or slow   Specification 9.1 and 11 describe the fix. Its        covered by the release 3.1
      the OR on bit 32 is not described or                   path from the entry registers to      timing and equivalence are covered by the release     sign-off (run records, section
      checked: the selection of the head                     ``m_axis_tdata[32]`` or               3.1 sign-off (run records, section 15)                15). No bench case has a tag with
      entry's compare beside tag bit 34,                     ``m_axis_tdata[34]``                                                                        bit 34 at 1, so only the
      timing into the east output registers                                                                                                              equivalence check covers a 1 on
      and equivalence with the release 3.1                                                                                                               that port bit in beat 0
      RTL
U12   The model takes bit 34 from the         risk           The model alone on a sampled event,   The model passes the compare of the event's own set,  covered
      decision's trigger argument, whose                     a configured overflow event and an    and 0 for an unconfigured event. The generator of
      caller was not shown. A caller passing                 unconfigured overflow event, each of  case ``compare`` checks the bits it states against
      a forced value would go unnoticed                      compare 0. Bit 34 at 0, bit 32 at 1,  the model's decisions, among them decisions 21
                                                             1 and 0                               (sampled), 22 (overflow) and 5 (unconfigured
                                                                                                   overflow). ``make eco-port-trace`` finds the RTL's
                                                                                                   bit 34 equal to the model's compare in every
                                                                                                   decision
U13   Specification 1, 9.1 and 11 have no     documentation  None at the ports                     Specification 1 (release 3.1, the metal-only fix of   covered
      release 3.1 entry, and interface 1                                                           release 3.0 at 666 ps), 9.1 (13 spare cells, listed 
      gives a clock of 709 ps where                                                                in the integration notes, section 9) and 11 (the
      specification 1 gives 666 ps                                                                 change, its reason and the ECO on F13). Interface 1
                                                                                                   gives ``clk`` at 666 ps at SS
====  ======================================  =============  ====================================  ====================================================  ==================================

The checks named in the table are the following.

- The case ``compare`` of the release 3.1 bench, run as
  ``+test=smoke +then=compare``. Its generator states the trigger, sampled,
  compare, overflow, late and unconfigured bits of each decision and checks
  them against the reference model when the cases are written, and the bench
  holds the RTL to the expected decisions.
- The case ``forced`` of release 4.0, run as ``+test=output +then=forced``.
  Its generator states the same bits of each decision and checks them against
  the reference model, and also checks with the model that the lost pixels
  of decisions 22 and 23 turn their compare over all their pixels, and that
  the threshold written into the old set after each commit turns the compare
  of decisions 24, 25, 27 and 28.
- ``make eco-expected-diff`` compares every expected file of release 3.1 with
  release 3.0's, and fails on any difference but bit 34 of beat 1. In every
  expected decision it also requires bit 34 at 0 when bit 51 is 1, bit 32 at 1
  when bit 34 is 1, and bit 32 equal to bit 34 in a configured decision that
  neither the sample nor the overflow flag forces.
- ``make eco-port-trace`` runs the bench of each release on its own RTL and
  cases, and requires the port traces to be equal on every cycle with bit 34
  of beat 1 cleared. In release 3.1 that bit must equal the model's compare in
  every decision. The run ``+test=smoke +then=compare``, which release 3.0
  does not have, is traced in release 3.1 alone.
- ``make eco-bench-on-3-0`` runs the release 3.1 bench on the release 3.0 RTL
  and requires each run that holds a decision of compare 1 to fail, on bit 34
  of beat 1 alone.

Each of the first three has a bad case that must fail: ``make eco-bench-bad``
(a late mark on a decision presented at its release cycle, and a second case
that does not exist), ``make eco-expected-diff-bad`` and
``make eco-port-trace-bad``.

The reviewer also asked for a check on every decision that bit 32 is bit 34
ORed with the forcing terms and that bit 51 at 1 keeps bits 33 and 34 at 0.
The bench holds no such assertion. ``make eco-expected-diff`` applies the
terms that involve bit 34 to every expected decision, and the other terms are
those of release 3.0, whose expected decisions release 3.1 keeps apart from
bit 34.

The ``eco-`` targets named in this section are those of release 3.1, which
``make release-3.1`` rebuilds from its release commit. In release 4.0 the
change is part of the sources. ``make sim-port-trace`` holds the RTL of
release 4.0 to that of release 3.1 on every cycle of every bench run, and
``make sim-port-trace-bad`` requires release 3.0 to differ from it in bit 34
of ``m_axis_tdata`` alone. ``make sim-bench-bad`` carries the two bad cases of
``make eco-bench-bad``.

12 Release 4.0 plan
===================

Release 4.0 takes the release 3.1 change into the sources, lays the block out
anew at the frozen outline, pin shapes and pin order, and adds the compact
outline ``ibiza_gnn_compact`` of the same RTL and netlist. The plan was
reviewed once by one reviewer, with the requirements, the plan, both limits
files, the specification's floorplan and spare sections, the integration
notes, the run and congestion records, the sign-off configurations, the
Makefile, the ECO files and the flow. The findings and what covers each are
given in the following table.

====  ========================================  ======  ==============================================  ======================================
ID    Finding                                   Class   Covered by                                      Status
====  ========================================  ======  ==============================================  ======================================
V1    A 2:1 core under a die of 49,145 um2 is   high    The compact outline is an area-recovery         covered
      at most 306.72 x 153.36 um, so the same           derivative with its own starting utilization
      cells and macros take 69 to 71% of it.            (specification 9.2, setting 0.71 in its
      A floorplan check held to 63 +/- 1%               outline file). ``checks/floorplan.py`` reads
      would fail, or move its target silently           the target of the outline it checks, and its
                                                        bad case fails with either outline's settings
V2    The core size and pin places live in      high    The outline is a setting (``flow/outlines/``)   covered by the DEF hash check in
      the flow's settings and pin table, so             before the layout of the frozen outline. Its    ``make signoff`` and the run record of
      work on the compact outline would edit            final DEF hash stands in the Makefile, and      each rebuild
      files whose hash starts the frozen                ``make signoff`` checks it, so a change made
      outline's floorplan and lay it out                for the compact outline that moves it is
      again after its sign-off                          caught
V3    The frozen outline's macro row needs      medium  Three macro arrangements chosen from the data   covered (run records, section 16)
      314.5 um of core width against at most            flow (specification 9.2.2), each judged at
      306.72 um, and the lane band would fall           global route
      from 63.7 to about 55 um
V4    With the compact's area goal open after   medium  ``make signoff`` then runs the compact          covered
      three attempts, the release bars fail             configuration without the release bars
      on both configurations                            (``COMPACT_FLAGS``), with its pending row, and
                                                        the README says that it is not signed off
V5    Four in-tree whole runs, a fresh-clone    medium  One ``--record`` run per configuration, no      covered (run table, section 16)
      ``make signoff`` of two layouts, 14 DRC           separate in-tree ``--release`` run, DRC draws
      draws and CI take about 4.5 hours after           once on the final layouts, compact attempts
      both layouts are final                            judged at global route
====  ========================================  ======  ==============================================  ======================================

13 Compact floorplan and spare changes
======================================

The compact floorplan of specification 9.2 and the spare changes of release
4.0 (wide groups by the result queue and the output stream, and held rows
closed to repair) were reviewed by one reviewer who had no part in them,
before the first compact layout. The reviewer read the specification, the
outline files, the floorplan, slot and spare scripts and their uncommitted
changes, the macro views and the first layout of the frozen outline with the
spare changes. The findings are given in the following table.

====  ========================================  ======  ==============================================  ======================================
ID    Finding                                   Class   Fix                                             Status
====  ========================================  ======  ==============================================  ======================================
W1    The wide group by the queue held 8        high    A wide group's held ``M2`` rows avoid the       covered (run records, section 16)
      ``M2`` rows over the top of the east              cells of the ``m_axis_tready`` cone and the
      zone, and the hold marked 15 cells of             east output registers whose families have
      the ``m_axis_tready`` cone dont_touch             ``M2`` pin shapes
      (tree buffers, four output registers,             (``flow/spare_tracks.py``). The hold marks
      their multiplexers), which then stayed            only cells of those families, so the rest of
      on LVT and RVT through every repair of            the cone keeps its repair
      the block's worst setup class
W2    dont_touch stops sizing but not           medium  The marked cells are also FIRM during the       covered, with a residual risk: a
      legalization: 10 marked cells moved, 4            hold, and get their status back when it is      cell of another family can still be
      left their segments, and 5 new or moved           lifted. The blockages still cover the free      moved off a segment by legalization,
      cells were placed onto segments                   sites at each repair                            and ``make headroom`` fails if a held
                                                                                                        track ends blocked
W3    Arrangement C stretches the crossbar to   medium  Specification 9.2.2 gives the crossbar budget   covered (run records, section 16)
      198 to 205 um, about 37 ps more wire              of C, which is kept only if its first trial's
      than F13's +16.1 ps class allows                  path table shows the crossbar class at 0 ps
                                                        or above
====  ========================================  ======  ==============================================  ======================================

The reviewer found the compact core on the grid, the die area, the macro
places against the specification's tables, their pins on the ``M4`` tracks,
the zones, the pin edges, order and gaps, the 15 um bank channel against the
slot widths, the slot stripes, the east zone's load, the arrangement's rerun
of the floorplan, and the held-track checks sound.

14 Release 4.1 plan
===================

Release 4.1 completes the hand-off of layout F14 without laying it out again.
The plan was reviewed once, before the work began, by one reviewer who read
the requirements, the plan, the integration notes, the run records of release
4.0, the Makefile's view, hand-off and sign-off targets, the view and
constraint scripts, the hand-off constraint check, both mode constraints, the
sign-off configuration and the sign-off help on timing, closing and levels.
Nothing was run for the review. Its findings X1 to X4, and the weaknesses X5
to X10 found while the work was done, are given in the following table. The
runs are those of the run records, section 17.

====  ========================================  ======  ==============================================  ======================================
ID    Finding                                   Class   Covered by                                      Status
====  ========================================  ======  ==============================================  ======================================
X1    A model check against the resolved        high    The model and the flat netlist with SPEF are    covered: the top-level form equals
      constraints' slacks, which count from a           timed under one top-level file per corner       the resolved slacks to 0.00 ps, and
      reference register that the model does            (clock at ``clk``, budgets as numbers from      every port agrees within its
      not have, differs on every port before            the reference register's early and late         tolerance at SS, TT and FF (H1, H2,
      any modelling error                               arrival), and ``make check-handoff`` shows      R39, R40 in ``make signoff``)
                                                        that this form gives the resolved slacks
X2    Clock tree arcs compared with an          medium  The arcs are compared with a flat run under     covered: within 0.06 ps at every
      insertion taken with a driver on                  the views' own conditions, and the derate and   corner, derate and driver terms given
      ``clk`` and the derates                           ``clk`` driver terms are given separately       (integration notes, section 2.3; H2)
X3    A spare dont_touch in the functional      medium  ``views/ibiza_gnn_spares_dont_touch.tcl``,      covered: 855 spare and 114 tie cells
      constraints rebuilds F14, and in the              written by ``make views`` from the spare        and 57 tie nets, loaded by the timer,
      resolved constraints stops plain                  view, with its count check and bad case         bad case fails (H4)
      OpenSTA
X4    A shift hand-off that passes with         high    ``scan_en`` is a timed input of the shift       covered: 51,368 setup and 51,367 hold
      ``scan_en`` untimed and the registers             mode, every port check with no slack fails      endpoints at each corner, equal to
      behind the 50 clock gates untimed in              unless listed with its reason, and              sign-off's, ``scan_en`` reaches all
      plain STA                                         ``make check-shift`` counts the shift           16,084 test enables (H5 against Q11)
                                                        endpoints against sign-off's
X5    The models' clock-to-output and clock     medium  The top-level files derate the model's          covered: the model check applies the
      tree arcs carry no derate, while their            instance like any cell, and the integration     derates and agrees (H2)
      setup and hold arcs carry the block's             notes say so (section 2.2)
X6    The models gave each output the           medium  ``flow/view_limits.py`` sets each output's      covered: the unmodified SS view fails
      ``max_capacitance`` of its driving                ``max_capacitance`` to the driver's limit less  on all 83 outputs (H0), the written
      buffer, without the port net's wire               the port net's wire, in ``make views``          views pass (H2)
X7    The timer gives a port held by case       medium  A port on no timed path is written with an      covered: ``scan_en`` in func now
      analysis a slack of 0, so the hand-off            infinite slack, and must be listed in           stands in the list, and a list
      check compared ``scan_en`` as equal               ``checks/untimed_ports.tsv``                    without the reset's hold fails (H3)
X8    The reset's bound ignores clock           low     The top-level form shortens the bound by the    covered: the reset's setup agrees
      latency, which a model cannot express             synchronizer's early clock and gives back the   within 0.23 ps in the model check and
                                                        setup uncertainty                               0.00 ps in the top-level form (H1, H2)
X9    The model check's tolerance is wide on    low     The tolerance is derived per port from the      open: a modelling error smaller than
      the two inputs with the longest port              slew difference that the lumped pin             about 7 ps on those two ports at SS
      nets (7.3 and 6.6 ps at SS), and                  capacitance causes, and is not narrowed         would pass. At FF s_axis_tvalid setup
      s_axis_tvalid setup at FF uses 92% of                                                             stands at 3.53 of 3.83 ps
      its tolerance
X10   The flow reads FF hold about 5.5 ps       medium  The cause is recorded with the fix for the      open: release 4.2 lays out F15 with
      above sign-off at the input ports, from           next layout (run records, section 17.4)         the ECO stage's 14 ps hold margin and
      a different budget reference and its own                                                          without the fix, since it changes only
      extraction                                                                                        what the reset repair needs
====  ========================================  ======  ==============================================  ======================================

15 Release 4.2 reset repair
===========================

Release 4.2 repairs the reset path at the ports, and lays the block out again
as F15. The faults were found in simulation of release 4.1 at three and five
lanes, against a testbench that checks every port quiet from the first cycle
of the internal reset and the beat 1 owed by a decision whose beat 0 has
transferred. The findings, and the weaknesses found while the repair was made
and laid out, are given in the following table. The runs are those of the run
records, section 18.

====  ========================================  ======  ==============================================  ======================================
ID    Finding                                   Class   Covered by                                      Status
====  ========================================  ======  ==============================================  ======================================
Y1    Both streams stay live in the first       high    ``s_axis_tready`` and the output stream         covered: every bench run checks the
      cycle of the internal reset (f + 3), so           registers clear from the synchronizer's         ports quiet from f + 3, the release at
      a beat taken then is lost with the                second stage, one edge ahead of the fan-out     f + 3 of ``reset_owed`` is lost with
      logic behind the port                             stage (specification, section 8.2)              no transfer, and release 4.1 fails
                                                                                                        (``make sim-reset-owed-bad``)
Y2    A reset between a decision's two beats    high    ``stream_out`` keeps or loads the owed beat 1   covered: the reset run and
      cuts its packet, and the readout takes            until it transfers, and is 0 after it           ``reset_owed`` (releases at f + 1 and
      the next decision's beat 0 as beat 1                                                              f + 2, a beat 1 stalled 331 cycles)
                                                                                                        check the beat 1 and its data;
                                                                                                        release 4.1 fails
Y3    The owed beat 1's transfer after the      medium  The beat leaves without a pop and without       covered: with the pop left in a copy
      reset pops an empty queue of the new              moving the head (``closing``)                   of the RTL, the reset and
      epoch                                                                                             ``reset_owed`` runs fail (trial, not
                                                                                                        kept as a target)
Y4    A random power-up state passes for an     medium  A beat is owed only once a 12-bit age counter   covered: seeds 4, 14, 67 and 176
      owed beat 1 (4 of 240 random starts of            is full, 4,095 cycles after a reset, which no   pass, and fail with the counter forced
      the smoke run without a guard)                    decision precedes                               full (``make sim-random-start-bad``).
                                                                                                        Open: a chance of at most 3 in 4,096
                                                                                                        for the counter remains, and the
                                                                                                        interface specification, section 7,
                                                                                                        gives the readout's rule
Y5    Four-state simulation takes an unknown    low     The port reset's clears sit in ``if``           open: the RTL's four-state runs show 0
      owed state at power-up to the quiet               statements of the clocked process, and the      after every reset, but a four-state run
      branch of an ``if``, so it cannot show            random starts stand for the gates' behavior     of a gate netlist from unknown register
      what a power-up state of unknown                                                                  values resolves after no reset, and the
      values gives                                                                                      output stream and ``s_axis_tready``
                                                                                                        stay unknown (run records, section
                                                                                                        18.6). Such a run must start its
                                                                                                        registers at 0 or at random values
                                                                                                        (integration notes, section 5.2).
                                                                                                        Two-state random starts of the RTL and
                                                                                                        of sign-off's netlists cover the
                                                                                                        behavior
Y6    The owed beat's choice put                high    ``m_axis_tready`` selects only between the      covered: T32 (F15) ends repair at
      ``m_axis_tready`` ahead of the clear and          offered and the present beat, each cleared      +4.8 ps, and sign-off passes (R41)
      the load enable, nine gates to                    before the select (T29 to T32)
      ``m_axis_tdata`` (T29: -6.4 ps after
      repair, -12.3 ps in sign-off, Q13)
Y7    The layout stages freed ``scan_en`` with  high    ``free_scan_enable`` gives ``scan_en`` the      covered: shift hold at FF passes in
      no input delay, so its hold paths to the          shift mode's early budget in every layout       R41
      SE pins went unrepaired (T29: -2.1 ps             stage
      shift hold at FF, Q13)
Y8    The port trace against release 3.1        medium  ``checks/trace_compare.py --reset-window``      covered: 12 runs equal but in the
      differs in the reset window                       leaves out f + 3 and the owed beat 1, and       window, and a flipped ``s_axis_tready``
                                                        release 3.1 may fail the bench on its reset     is left out at f + 3 and found one
                                                        path alone                                      cycle later (``make
                                                                                                        sim-port-trace-bad``)
Y9    Sign-off's design check allows 12 bench   low     ``reset_owed`` follows the reset run with       covered: the design check passes
      runs, and a thirteenth failed it                  ``+then``
====  ========================================  ======  ==============================================  ======================================
