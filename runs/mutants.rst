.. ==============================================================================
.. mutants.rst
.. Survivors of the RTL mutation test
.. ==============================================================================

===========================
Mutation test: survivors
===========================

1 Survivors
===========

The mutation test of the RTL sign-off catches 26 of its 30 counted mutants
and leaves four alive. Each of them is equivalent at the ports, so no bench
run can detect it and none was added. They are listed in the following table.

======  ================================  =============================================  ==========
Number  Place                             Change                                         Verdict
======  ================================  =============================================  ==========
0       ``graph_builder.v:211``           ``insert3`` loaded in every cycle              equivalent
10      ``sram_128x64.v:43``, copy 1      neighbor read register loaded in every cycle   equivalent
18      ``sram_64x256.v:55``, bank 4      bit 229 inverted while the register holds      equivalent
20      ``bank_write.v:41``, bank 5       lane range term stuck at 1                     equivalent
======  ================================  =============================================  ==========

2 Reasons
=========

2.1 Survivor 0
--------------

``insert3`` is used only through ``merged3`` (``graph_builder.v:232``), which
the forwarding register and the map take only when ``store3`` is high (lines
244 and 611), and ``store3`` needs ``valid3`` (line 231). ``valid3`` is high
only in the cycle after ``valid2``, when the original has loaded ``insert3``
from the same ``node_count`` and ``q2``. The map clear of a copy starts only
after its build is done, so a clear write never meets ``front_on`` of its own
copy and never takes ``merged3`` (line 613).

2.2 Survivor 10
---------------

Every user of a neighbor word samples it in the third cycle after its read,
the first cycle in which the read register holds it: the position capture of
the neighbor build (``graph_builder.v:383``), the map clear (``clear_write``,
line 600) and the gather lists (``list_load``, ``sequencer.v:603``). A reload
in any other cycle is never sampled. A lane past the last node takes a word
without a read, but with ``list_keep`` low its pending slots are cleared
(``gather_arbiter.v:85``), so its slot and node registers are never presented.

2.3 Survivor 18
---------------

The mutant inverts the hold input of the register's load multiplexer, so bit
229 toggles only in cycles without a read, and a read still loads the word
unchanged. A bank word reaches a lane only through the crossbar
(``gather_crossbar.v:67``) into the gather register, whose clock is enabled by
``grant_q3`` (``gather_accumulate.v:62``) in the cycle in which the read word
has just been loaded. The held value is therefore never used.

2.4 Survivor 20
---------------

With the term stuck at 1, bank 5 is also written when it holds node
``base + 3`` to ``base + 7`` of a later group, with another lane's projection
(``bank_write.v:41``). Phase A writes every node below the node count in group
order, so that node's own write follows within the same phase. Projection
writes come only from the last column of phase A (``weight_broadcast.v:180``),
and the banks are read only in phase B, so the wrong word is never read.

3 Checks
========

Each mutant was applied alone to a copy of the RTL, on the one instance that
it names, and all eleven bench runs passed on it as on the original. The
inversion of bit 229 of bank 4 on the load side instead of the hold side fails
the workload, random, mixed, config and review runs.

The invariants behind the reasons were checked in every cycle of the eleven
bench runs on the original RTL by a monitor outside the bench. The following
table gives the number of cases in which each applied. None failed.

==========================================================================  ======  ========
Invariant                                                                   Cases   Failures
==========================================================================  ======  ========
Map write of the front engine only with ``valid3``                          6,897   0
Copy 1 neighbor word used only in the cycle after its load                  15,284  0
Bank 4 word into a gather register only in the cycle after its load         6,567   0
Bank 5 write of a later node meets no read and is rewritten before a read   3,558   0
==========================================================================  ======  ========

3 Draws of release 1.1
======================

The default draw of release 1.1 leaves the four survivors of section 1 and
takes no mutant in the new logic of the prescaled sample. Three further draws
(``--seed 2``, 3 and 4, with the ``prescale`` test of its first version) took
three mutants there, two in the draw with seed 2 and one in the draw with
seed 3, and that test caught each of them, as the following table gives.

=====  =============================================================  ======
Draw   Mutant in the new logic                                        Result
=====  =============================================================  ======
2      ``registers_start`` condition inverted for ``prescale_stage``  caught
2      ``sample_due`` stuck at 1                                      caught
3      bit 3 of the ``sample_count`` reload inverted                  caught
=====  =============================================================  ======

The draw with seed 4 caught 25 of 30 mutants (83.3%), under the 85% bar of
the default draw. Its survivors lie in release 1.0 logic, and one of them,
``active_set`` stuck at 1 in the old-set-busy term of ``config_loader``, is
not equivalent: it releases the configuration hold while events of the old
set still compute. The last phase of the ``prescale`` test now puts set 0 in
force with set-1 events in flight, rewrites weight words at once and runs
events under the rewritten set, and fails on that mutant (decisions 42 to 44
carry the old biases). The other survivors of that draw were not analysed,
and the draws with seeds 2 to 4 were not repeated with the extended test.

4 Draws of release 1.2
======================

Release 1.2 changes only the layout, so its RTL is that of release 1.1. The
draws with seeds 2, 3 and 4 were repeated on it with the bench of release 1.1
(the ``prescale`` test in its extended form), as runs M1 (``--seed 2``), M2
(``--seed 3``) and M3 (``--seed 4``), each with ``-j 4`` and an output folder
of its own (``build/mut_seed2`` to ``build/mut_seed4``). A draw holds 30
mutants over all modules and 20 in control logic; a mutant that a proof shows
equivalent, or that the rule sets aside, is replaced by another and not
counted. All three draws passed their bars (85% of all modules and 70% of
control logic, as the mutation check gives them). Their figures and each
survivor with its verdict are given in the following table. A survivor is
named by its number in the run's ``mutants/mutants.csv``; "killed" names the
bench run and the phase of its case that fail on it since the bench changes of
sections 4.1 and 4.5, and "equivalent" names the subsection of 4.2 that gives
the reason.

====  =====  ======  =======  ======  ===================================  ====================================================  ===========================================
Run   Seed   All     Control  Number  Place                                Change                                                Verdict
====  =====  ======  =======  ======  ===================================  ====================================================  ===========================================
M1    2      28/30   15/20    13      ``sequencer.v:342``                  bit 3 of ``shift_s`` inverted in ``shift > 5'd21``    killed: review, wide own-term shifts
                                                                           for ``round_s``
M1    2                       26      ``sram_64x256.v:35``, bank 7         ``addr_q[5]`` stuck at 0                              equivalent, 4.2.1
M1    2                       94      ``bank_write.v:43``                  ``bank_ce[1]`` stuck at 1                             equivalent, 4.2.2
M1    2                       95      ``gather_arbiter.v:124``             same-node compare of lane 1 with lane 0 stuck at 0    killed: workload, shared reads
M1    2                       104     ``sequencer.v:632``                  ``counting_q`` held at 1 after the first compute      killed: output (existing vectors) and
                                                                                                                                 review, admission behind a short compute
M1    2                       106     ``gather_accumulate.v:100``,         constant of ``pre_relu >= 0`` becomes -1, so the      killed: review, wide own-term shifts
                                      lane 0, channel 0                    ReLU passes -1
M1    2                       107     ``graph_builder.v:176``              ``valid2`` reset to 1                                 equivalent, 4.2.3
M2    3      29/30   17/20    5       ``sram_64x256.v:36``, bank 7         bit 5 of the address stuck at 0 into ``addr_q``       equivalent, 4.2.1
M2    3                       101     ``sequencer.v:621``                  ``count_q == 6'd0`` stuck at 1 in ``first_column``    killed: workload, compute cycles
M2    3                       103     ``sram_64x256.v:43``, bank 4         ``read_q`` stuck at 1                                 equivalent, 4.2.2
M2    3                       106     ``bank_write.v:43``                  ``selected`` of bank 6 stuck at 1 in ``bank_ce``      equivalent, 4.2.2
M3    4      26/30   17/20    6       ``graph_builder.v:495``              bit 6 of ``copy_nodes0`` stuck at 1 into              killed: output, prescale and review,
                                                                           ``clear_count``                                       admission cycle of a held header (4.5)
M3    4                       10      ``sram_256x128.v:43``, weights,      ``read_q`` stuck at 1                                 equivalent, 4.2.4
                                      set 1
M3    4                       25      ``sequencer.v:313``                  ``state_q == A_PREFETCH`` stuck at 1 in               equivalent, 4.2.5
                                                                           ``settings_on``
M3    4                       29      ``sequencer.v:456``                  bit 1 of ``count_q`` stuck at 0 in                    equivalent, 4.2.6
                                                                           ``count_q <= LANE_COUNT``
M3    4                       95      ``sram_256x128.v:26``, weights,      ``ce_q`` reset to 1                                   equivalent, 4.2.4
                                      set 1
M3    4                       104     ``sequencer.v:409``                  ``issue_column`` 1 outside the column states          equivalent, 4.2.7
M3    4                       105     ``output_head.v:123``                reset of ``result_valid_q`` lost                      equivalent, 4.2.8
====  =====  ======  =======  ======  ===================================  ====================================================  ===========================================

The figures of M1 to M3 are 93.3%, 96.7% and 86.7% over all modules and 75%,
85% and 85% in control logic. M3 is the draw of section 3 that caught 25 of 30:
the ``active_set`` mutant of ``config_loader`` (number 23) is now caught by the
``prescale`` test. The draws agree with section 3 where it names their
mutants, except in the table of its draws: M1 holds both the
``registers_start`` and the ``sample_due`` mutant (numbers 97 and 101), M2 the
``sample_count`` mutant (number 16), and M3 none in the new logic, so that
table was corrected. The number 104 of M3 is named by the tool at
its ``B_MESSAGE`` item, but the inverted constant is the value 0 that
``issue_column`` takes in every other state (``sequencer.v:364`` and 427).

4.1 Bench change
----------------

Six of the survivors are not equivalent. The bench was extended to catch five
of them, within its twelve runs: two checks in ``tb/ibiza_gnn_tb.sv`` and three
phases in ``tests/gen_cases.py``, from which ``tests/cases/workload.*.hex``
and ``tests/cases/review.*.hex`` were generated again. The other cases are
unchanged, byte for byte.

- Compute cycles (bench). A case can mark a decision with the kind
  ``KIND_CYCLES`` and give its compute cycles in bits 63:48 of the expected
  beat 1; the bench then compares bits 63:48 of beat 1 exactly, where it
  otherwise checks only the range of section 7.4 of the specification. The
  generator derives the count from the schedule of sections 7.2 to 7.4 for an
  event whose neighbor lists are complete when its compute starts:
  ``3 (5 + 16 G + 9 + 50 G + 12 + S) - 5 + 40`` for ``G`` groups and ``S``
  gather stall cycles a layer, which it takes from its model of the
  arbitration of section 7.3 (prefetch and drain lengths as in
  ``rtl/sequencer.v``, ``READOUT_CYCLES`` from the readout to the result
  queue).
- Admission (bench). A header is accepted only while the compute is idle or
  has run ``ADMIT_AFTER`` cycles, and never while an accepted event waits to
  start (specification, section 7.5). An event that computes fewer than
  ``ADMIT_AFTER`` cycles, which cannot start before its last beat, therefore
  holds the next header until after its last beat plus its compute cycles.
  The bench checks this for every decision against the next header.
- ``workload``: the seven 128-pixel events behind the first, the gather twins
  among them, carry their compute cycles (8,627, and 8,636 for the conflict
  twin), and a ninth event, not counted in the steady rate, has three groups
  in which two lanes present the same node in the same cycle, for each pair
  of lanes (0 and 1, 0 and 2, 1 and 2), with every request of the group in
  one bank and the last grant in phase-B cycle 32. Each shared read saves a
  stall cycle, and the event takes 8,645 cycles; the generator asserts that
  losing the merge of any one pair adds a stall cycle.
- ``review``, wide own-term shifts: set ``base`` with own-term shifts 16, 26
  and 19 in layers 1 to 3, projection shifts of 12 to 13 and message shifts of
  0 and 1, so that small projections and messages carry the own terms into
  the update, and two events of 30 and 50 pixels under it. Shifts of 16 to 21
  and of 22 and more start the lane sums from different rounding constants
  (``sequencer.v:337``).
- ``review``, admission behind a short compute: after all decisions are out,
  a header-only event, and a 3-pixel event at once behind it.

The surviving mutants fail as follows, each run on the bench above with the
mutant of its draw switched on (``build/mut_work``, the draw's own mutated
netlist with ``+signoff_mutant=N``); all twelve runs pass with no mutant on.

- M1 13 fails ``review`` at decision 30, the first under the wide shifts (beat
  1 ``083d000014901eca`` against ``113dd1797``): with ``shift_s`` 16 the lane
  sums start from 2^20 instead of 2^15.
- M1 106 fails ``review`` at decision 31, the second under the wide shifts.
  The mutated constant is one bit wide and signed, so the compare becomes
  ``pre_relu >= -1`` and a sum of -1 passes the ReLU.
- M1 95 fails ``workload`` at decision 8, the shared-read event, with 8,648
  compute cycles against 8,645: group 0 loses its shared read in each layer.
- M1 104 fails ``output`` at decision 4 (a header accepted at cycle 14,000,
  eight cycles after the last beat of a header-only event that computed 40
  cycles) and ``review`` at decision 32. With the count running on after its
  result, the admission limit passes during the readout of a header-only
  event that follows a long idle time.
- M2 101 fails ``workload`` at decision 1 with 8,612 compute cycles against
  8,627: the count restarts in each of the first 16 cycles of the first
  group.

4.2 Reasons
-----------

4.2.1 Bank 7 address bit 5 (M1 26, M2 5)
''''''''''''''''''''''''''''''''''''''''

A bank word lies at region x 16 + j / 8 (``bank_write.v:45`` for writes,
``gather_arbiter.v:137`` for reads), with the region equal to the layer
(``sequencer.v:609``), so address bit 5 is 1 only in layer 3. With bit 5 of
the wrapper's address register at 0 (M1 26), or at 0 at its input, which gives
the register the same value at each load (M2 5, ``sram_64x256.v:36`` and 37),
layer 3 writes and reads bank 7 in region 0, where layer 1 keeps its
projections. Layer 1 reads region 0 only in its phase B, before layer 3's
phase A overwrites it, and layer 3's phase A writes every node below the node
count (``bank_write.v:41``) before its phase B reads any of them. The next
event's layer 1 writes region 0 again in its phase A before it reads. Each
read therefore finds the word of its own layer, as in the original.

4.2.2 Bank read registers (M1 94, M2 103, M2 106)
'''''''''''''''''''''''''''''''''''''''''''''''''

M1 94 and M2 106 hold the chip enable of banks 1 and 6 at 1
(``bank_write.v:43``), so the bank reads in every cycle without a write;
M2 103 holds ``read_q`` of bank 4 at 1 (``sram_64x256.v:48``), so the read
register loads the macro output in every cycle. The writes, the address of
every read that the arbiter grants and the word it returns into the read
register three cycles later are unchanged; only the read register's content
in the other cycles differs, and ``rvalid`` is unused (``gnn_core.v:371``). A
bank word reaches a lane only through the crossbar (``gather_crossbar.v:67``)
into the gather register, which loads only with ``grant_q3``
(``gather_accumulate.v:62`` and 84), in the cycle after the granted read
loaded the read register, as in section 2.3.

4.2.3 ``valid2`` reset to 1 (M1 107)
''''''''''''''''''''''''''''''''''''

With ``valid2`` reset to 1 (``graph_builder.v:176``), stage 3 of the pixel
pipeline takes one stale pixel in the second cycle after the builder's reset
falls, and may store it: it can change ``node_count``, the flags, the
forwarding register and the stage 4 registers (lines 235 to 283). The front
engine is idle after reset (line 338), so ``front_on`` is low and no map,
feature or list write leaves (lines 607 to 622), and ``last3`` and
``tail_valid`` stay 0. ``node_count``, the flags and ``forward_valid`` are
cleared by the next header (lines 236, 237 and 251 to 254), and the stage 3 and 4
registers are loaded again by each pixel before use. No header transfers
before the map clear after reset has ended (``stream_in.v:110``).

4.2.4 Weight read registers (M3 10, M3 95)
''''''''''''''''''''''''''''''''''''''''''

M3 10 holds ``read_q`` of set 1's weight wrapper at 1 (``sram_256x128.v:48``),
so its read register loads the macro output in every cycle. M3 95 resets
``ce_q`` to 1 (line 27), so the macro of set 1 reads, and never writes, during
reset, and the read register loads in the cycle after. Neither changes a
weight word or the word of a read that the core issues. A weight word is used
only by the west register and the bias registers of the broadcast
(``weight_broadcast.v:243`` to 258 and 277), which load only at stage 3 of an
issued read, in the cycle after the read register of the core's set
(``ibiza_gnn.v:273``) was loaded by that read.

4.2.5 Settings clock (M3 25)
''''''''''''''''''''''''''''

With the term stuck at 1, ``settings_on`` is 1 in every state
(``sequencer.v:313``), and the settings registers (lines 323 to 331 and 352 to
357) load in every cycle, not only in ``IDLE``, ``A_PREFETCH`` and
``READOUT``. They load from the register set of the event's set (line 312)
and its layer. ``set_q`` changes only when an event is taken (line 290) and
``layer_q`` only at the end of ``B_DRAIN``, into ``A_PREFETCH`` (line 253).
The register set in use is written only as the shadow set, once no accepted
event uses it (``config_loader.v:233``, 244, 321 and 322), because
configuration beats are held until then (``stream_in.v:141``). The rounding
constants follow their shifts after two loads, and ``A_PREFETCH`` lasts five
cycles. Every added load therefore loads the values already held.

4.2.6 Read request compare (M3 29)
''''''''''''''''''''''''''''''''''

``count_q <= LANE_COUNT`` (``sequencer.v:456``) compares with 3, which holds
exactly when bits 5:2 of ``count_q`` are 0. Bit 1 takes no part, so the
mutant changes no value of the compare.

4.2.7 Columns outside the column states (M3 104)
''''''''''''''''''''''''''''''''''''''''''''''''

The sequencer issues a column in every state except ``A_GROUP``, ``B_GROUP``
and ``B_MESSAGE``, whose own values are unchanged. These columns carry no
flag except in ``READOUT`` (first at count 1 and last at count 32,
``sequencer.v:417`` to 423). In ``IDLE`` the weight port belongs to the
loader (``ibiza_gnn.v:363`` to 367), and in the other states the extra reads
change no weight word. Without a flag, a column only adds a product into the
lane accumulators between two sums, and every sum starts from its start value
with its first column (``mac.v:38``); the added column after a group's last
column accumulates at the edge at which the result register takes the
finished sum (``weight_broadcast.v:350`` and 400), so the result register
still takes the old one. In ``READOUT`` the flagged column loads the lane
result registers and writes them into the banks of group 0, region 2
(``weight_broadcast.v:180``, ``bank_write.v:41``). The lane results are read
next only after a later result load of the next event, for a bank write, a
message operand or a feature write-out, and a bank word is read only after the
phase-A write of the same event. The pool, the head words and the feature
writes take nothing from the added columns.

4.2.8 Reset of ``result_valid_q`` (M3 105)
''''''''''''''''''''''''''''''''''''''''''

Without its reset, ``result_valid_q`` takes ``score_valid_q``
(``output_head.v:135``), which the reset clears in the first reset cycle, so
the mutant differs at most in the second cycle of a reset, if a result was
being written when it began. All six reset outputs come from one register
stage with one input (``reset_sync.v:25``), so every consumer of
``result_valid`` is in reset in that cycle too: the sequencer, the builder's
copy registers, the loader's event counts and the queue's pointers and entry
flags (``result_queue.v:75`` to 81 and 137 to 141). Only the score, trigger
and cycle registers of entry 0 load (lines 128 to 133), and an entry is
presented only after a later result has loaded them again.

4.3 Checks
----------

The invariants behind the reasons were checked in every cycle of the twelve
bench runs of the extended bench, on the original RTL, by a monitor included
into a copy of the bench outside ``tb/`` (``build/mut_work/inv``). Every run
passed. The following table gives the number of cases in which each applied,
summed over the runs. None failed.

=========================================================================================================  =======  ========
Invariant                                                                                                  Cases    Failures
=========================================================================================================  =======  ========
Bank word into a gather register only in the cycle after its bank's read register loaded, 8 banks (4.2.2)  56,988   0
Bank 7 read of address a finds a as the last address written of a and a ^ 32 (4.2.1)                       6,711    0
Bank read finds its word written since the last readout cycle (4.2.1, 4.2.7)                               56,451   0
Weight word into the broadcast only in the cycle after the core's set's read register loaded (4.2.4)       441,579  0
Settings registers equal what they would load whenever their clock is stopped, outside reset (4.2.5)       461,104  0
Front engine idle and no header in the three cycles after the builder's reset falls (4.2.3)                93       0
=========================================================================================================  =======  ========

Each equivalent survivor was also run on every bench run of the extended
bench, with the mutant of its draw switched on, and all twelve runs passed.

4.4 Runs after the change
-------------------------

Run M4 (``signoff run signoff/ibiza_gnn.toml --only
design,bench,coverage,mutants -j 4 --out build/mut_bench``) passed all four
groups with the extended bench. All twelve runs passed, in 3.4 s of
simulation together. Coverage stayed at 99.6% of lines (1,052 of 1,056) and
99.2% of branches (501 of 505), with the same places uncovered. The default
draw caught 26 of 30 (86.7%) over all modules and 20 of 20 (100%) in control
logic, and left the four survivors of section 1.

The three draws were then repeated with the extended bench, as runs M5
(``--seed 2``), M6 (``--seed 3``) and M7 (``--seed 4``), with output folders
``build/mut_seed2_bench`` to ``build/mut_seed4_bench``. They drew the same
mutants as M1 to M3 and gave the figures of the following table.

====  =====  ============  ============  =====================================
Run   Seed   All           Control       Left
====  =====  ============  ============  =====================================
M5    2      29/30, 96.7%  18/20, 90%    26, 94, 107, all equivalent
M6    3      29/30, 96.7%  18/20, 90%    5, 103, 106, all equivalent
M7    4      26/30, 86.7%  17/20, 85%    6 open; 10, 25, 29, 95, 104, 105
                                         equivalent
====  =====  ============  ============  =====================================

In M5 the mutants 13 and 106 fail ``review``, 95 fails ``workload`` and 104
fails ``output``; in M6 the mutant 101 fails ``workload``.

4.5 Admission cycles (M3 6)
---------------------------

M3 6 is not equivalent. With bit 6 of the node count set, the map clear of
copy 0 (``graph_builder.v:495``) reads up to 64 list words beyond the event's
nodes and clears map words that are already 0, so no data changes. The clear
ends up to 64 cycles later, copy 0 is free later (lines 457 and 533), and a
header bound for copy 0 can be accepted later (line 85). Every decision stays
the same and on time. The bench of section 4.1 bounded the admission of a
header only from below, so the mutant survived M3 and M7.

The block accepts a held header in a fixed cycle. The header is accepted in the
cycle after the first cycle in which it is waiting and every condition of
section 7.5 of the specification holds (``stream_in.v:139`` to 148), and each
condition comes to hold in a cycle that follows from the events ahead of it.
The specification gives the conditions but not these cycles. The rule below
was read from the RTL and is proposed as an addition to section 7.5 of the
specification, and the bench check rests on it. Events are numbered from each
reset. Event k has its last beat in cycle t_k, N_k nodes and C_k compute cycles
(bits 63:48 of beat 1), and the second beat of decision j transfers in cycle
D_j. The cycles are given in the following table.

=====================  ===========================================================  ============================
Cycle                  Value                                                        RTL
=====================  ===========================================================  ============================
Take of event k, T_k   max(t_k + 6, R_(k-1) + 1)                                    ``sequencer.v:149``
Compute start, S_k     T_k unconfigured, T_k + 1 without nodes,                     ``sequencer.v:186``, 623
                       T_k + LANES + 3 otherwise
Result, R_k            S_k + C_k                                                    ``sequencer.v:645``
Lists built, B_k       t_k + 6 without nodes, t_k + 6 N_k + 16 otherwise            ``graph_builder.v:329``
Map clear start, X_k   max(R_k + 1, B_k, E_(k-1) + 1)                               ``graph_builder.v:455``
Map clear end, E_k     X_k + 1 without nodes, X_k + N_k + 4 otherwise               ``graph_builder.v:456``, 457
Header k + 1 accepted  1 + max(P + 1, u + 2, B_k, min(R_k + 1, S_k + ADMIT_AFTER),  ``stream_in.v:148``,
                       E_(k-1) + 1, D_(k-3) + 2)                                    ``result_queue.v:88``
=====================  ===========================================================  ============================

P is the first cycle in which the header is presented and u the cycle of the
last beat accepted before it. Copies alternate, so header k + 1 takes the copy
of event k - 1. A term that names an event before the last reset is left out.
One clear runs at a time, and the clears follow the events in order, because a
header waits for the lists of the event ahead of it.

The bench now derives this cycle for every header and compares it exactly when
the header's own decision arrives, with the node count and the configured flag
of the expected decision. A header whose decision is lost at a reset is not
checked. The ``review`` case gains a last phase, in which an event of 50 nodes
in copy 0 and one of 90 nodes in copy 1 are each followed by two header-only
events, and the second header waits for the map clear of the first event. Its
``review.in.hex`` and ``review.exp.hex`` were generated again, and the other
cases are unchanged, byte for byte. Over the twelve runs the bench checks 251
headers, and for five of them the map clear is the last condition (``random``
seed 2, both ``mixed`` runs and the two headers of the new phase).

Run M8 (``signoff run signoff/ibiza_gnn.toml --only design,bench -j 4 --out
build/m6_bench``) passed all twelve runs on the original RTL. Run M9 (``--only
mutants --seed 4 -j 4 --out build/m6_seed4``) drew the same 30 mutants as M3
and M7 and caught M3 6 with the ``output`` run.

.. code-block:: text

   all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   6,all,caught,test=output,"rtl/graph_builder.v:495: u_builder.copy_nodes0[6] stuck at 1 in ...
   BENCH FAIL: cycle 13673: header 2 after reset accepted at cycle 1670, expected 1647 (waiting 1600, lists 1604, compute 1646, copy 1605, queue -1)

With the mutated netlist of M9 and the same bench (``build/mut_work/m6_s4``,
``+signoff_mutant=6``), ``output``, ``prescale`` and ``review`` fail and the
other nine runs pass. In ``review`` the header behind the header-only events
of the release spacing phase comes 20 cycles late (44,934 against 44,914), and
the header behind the 50-node event of the new phase 64 cycles late (157,890
against 157,826). All twelve runs pass on that netlist with no mutant on. Run
M10 (``--only coverage,mutants -j 4 --out build/m6_cov``) repeated coverage
and the default draw. The figures before and after the change are given in the
following table.

=====================================  ======================  ======================
Figure                                 Before (M4, M7)         After (M8 to M10)
=====================================  ======================  ======================
Bench runs passed                      12 of 12                12 of 12
Simulation time of the runs            3.4 s                   4.0 s
Headers checked for their exact cycle  0                       251
Line coverage                          99.6% (1,052 of 1,056)  99.6% (1,052 of 1,056)
Branch coverage                        99.2% (501 of 505)      99.2% (501 of 505)
Default draw, all modules              26 of 30, 86.7%         26 of 30, 86.7%
Default draw, control logic            20 of 20, 100%          20 of 20, 100%
Seed 4 draw, all modules               26 of 30, 86.7%         27 of 30, 90%
Seed 4 draw, control logic             17 of 20, 85%           17 of 20, 85%
=====================================  ======================  ======================

The rule is checked only at three lanes and only on the headers of the twelve
runs. A first version of the check compared the first header after a reset at
its transfer. It took one of the 20 failures that the ready-stub run of the
header spacing check relies on, so every header is now checked at its own
decision. The other survivors of the seed 4 draw (10, 25, 29, 95, 104 and 105)
remain equivalent, as section 4.2 gives.

5 Draws of release 1.3
======================

Release 1.3 adds one term to the trigger of each result queue entry
(specification, section 2.4). The four draws were run again on its RTL and
bench with ``signoff run signoff/ibiza_gnn.toml --only mutants -j 4``, and with
``--seed 2``, 3 and 4, as runs M11 to M14. Each drew the same mutants as its
last record and gave the same verdicts. In the draw with seed 2, mutant 100
moved from line 128 to line 130 of ``result_queue.v`` because of the new RTL
comment, and it is still caught, now by ``mixed_1``. The figures are given in
the following table, with M15 of section 5.1.

====  =======  ============  ============  ============
Run   Seed     All           Control       Same draw as
====  =======  ============  ============  ============
M11   default  26/30, 86.7%  20/20, 100%   M10
M12   2        29/30, 96.7%  18/20, 90%    M5
M13   3        29/30, 96.7%  18/20, 90%    M6
M14   4        27/30, 90%    17/20, 85%    M9
M15   default  26/30, 86.7%  20/20, 100%   M10
====  =======  ============  ============  ============

No draw lands on the new term. Three mutants of it were made by hand: the
unconfigured term dropped, the dropped flag in place of the overflow flag, and
the configuration error flag in place of the unconfigured flag. The
``prescale`` case fails on each.

5.1 Bench change
----------------

The review of the change (design review, section 5) asked for cases of queue
entry reuse, back-to-back overflow events, the sample matrix and reset. The
``prescale`` case gained decisions 62 to 104 and the ``reset`` case decisions
11 to 20, generated again by ``tests/gen_cases.py``. The other cases are
unchanged, byte for byte. All twelve runs pass on the RTL of release 1.3.

The new decisions were run on copies of the RTL, each with one change. The
decisions that fail on each are given in the following table. Decisions are
numbered from 0 as the testbench reports them, and the new ones are those
above 61 in ``prescale`` and above 10 in ``reset``. The testbench's error
limit was raised in the copies, so that every failing decision is listed. On
release 1.2 the header-only events that reuse an overflow event's entry pass,
and their phases fail through the overflow events around them. The late tail
is caught by those header-only events and by no earlier decision of either
case.

====================================================  ====================================================  ==================
Change in the copy                                    ``prescale``                                          ``reset``
====================================================  ====================================================  ==================
Trigger line of release 1.2                           47, 48, 50, 51, 53, 56, 58, 62, 67, 72, 77, 82, 87,   15
                                                      89, 91, 93, 100, 101
Tail flags written into the entry 100 cycles late     66, 71, 76, 81, 86                                    17 to 20
Trigger takes the overflow flag of the entry before   12, 47, 49, 50, 52 to 54, 58, 63, 67, 68, 72, 73,     17
                                                      77, 78, 82, 83, 87 to 94, 103
Overflow flag not cleared by the tail, only by reset  34 decisions from 15 on, among them 66, 71, 76, 81    20
                                                      and 86
Unconfigured term dropped                             60, 61, 95, 96                                        11, 12, 14, 16
Dropped flag in place of the overflow flag            46, 47, 50, 53, 56, 58, 62, 67, 72, 77, 82, 87, 89,   15
                                                      91, 100, 101, 104
Configuration error flag in place of unconfigured     60, 61, 96                                            11, 12, 14, 16
Overflow on the 129th pixel, not after 128 nodes      46, 104                                               none
====================================================  ====================================================  ==================

Run M15 (``signoff run signoff/ibiza_gnn.toml --only mutants -j 4 --out
build/rv13/so_mut``) repeated the default draw with the extended bench. It
drew the same mutants as M10 with the same verdicts, caught 26 of
30 (86.7%) over all modules and 20 of 20 (100%) in control logic, and left the
four survivors of section 1. No figure dropped. The draws with seeds 2 to 4
were not repeated with the extended bench.

6 Draws of release 2.0
======================

Release 2.0 gates each macro's clock with the wrapper's chip-enable register
(specification, section 5.1). The four draws were run on its RTL and the
locked bench before the change landed, with ``signoff run
signoff/ibiza_gnn.toml --only mutants -j 4`` and with ``--seed 2``, 3 and 4,
each with an output folder of its own, as runs M16 to M19. The figures are
given in the following table.

====  =======  ============  ============  ============
Run   Seed     All           Control       Last record
====  =======  ============  ============  ============
M16   default  26/30, 86.7%  20/20, 100%   M15
M17   2        29/30, 96.7%  18/20, 90%    M12
M18   3        29/30, 96.7%  18/20, 90%    M13
M19   4        28/30, 93.3%  17/20, 85%    M14
====  =======  ============  ============  ============

No survivor is new. The default draw keeps the four survivors of section 1,
whose reasons hold with the gated clock, because each rests on the cycle in
which the read word is sampled and not on the word that the macro returns on
other cycles. The draws now take a few mutants in the new module. The default
draw takes the gate's test enable stuck at 1, and the seed 3 draw its test
enable stuck at 0 and inverted. Sign-off sets these aside as scan mode. The
seed 2 draw takes the gate's clock stuck at 1 twice, and the seed 4 draw its
clock stuck at 0, and the bench catches all three. Each of these replaced a
mutant of the last record, so the seed 2 draw lost two caught mutants and the
seed 4 draw lost survivor 29 of M14, which is why its figure rose.

A gate that passes every edge changes nothing at the ports, so no bench run
can catch a mutant of its enable. The own check ``make sim-macro-clock``
compares every rising edge of each macro clock with the chip-enable register
in the twelve bench runs, and it fails on a clock gate model that never
closes (``make sim-macro-clock-bad``).

7 Release 3.0
=============

Release 3.0 changes no RTL file, so sign-off draws the same default mutants as
for release 2.0. In R29 the default draw catches 26 of 30 (86.7%) and 20 of 20
control mutants, with the four survivors of section 1 (0, 10, 18 and 20) and
the same two set aside as scan mode. The draws with seeds 2 to 4, which the
requirement asks for on each RTL change, were not run again, since no RTL file
changed; M17 to M19 of release 2.0 hold for the same files.

8 Release 3.1
=============

Release 3.1 changes ``result_queue`` alone (specification, section 11). Each
queue entry's ``trigger`` register now keeps the classifier's compare, and
the trigger table is applied where the entry is read out, so beat 1 carries
the compare in bit 34 and the forced trigger in bit 32. The RTL, bench and
cases of release 3.1 are patches applied to a copy of the design under
``build/eco_3_1``, and sign-off of the 3.1 configuration reads that copy.

The four draws were run on the copy, two at a time with ``-j 3`` each, with
``signoff run signoff/ibiza_gnn_3_1.toml --only mutants -j 3``, and with
``--seed 2``, 3 and 4, each with an output folder of its own
(``build/signoff_m31_s1`` to ``build/signoff_m31_s4``), as runs M20 to M23.
Before them, ``make eco-tree eco-cases`` rebuilt nothing, and the input hashes
of the copy and of its cases equalled the recorded ones. Every draw passes
both bars, as the following table gives.

====  =======  ============  ============  ===========================  ===============  =========
Run   Seed     All           Control       Survivors                    Last record      Wall time
====  =======  ============  ============  ===========================  ===============  =========
M20   default  26/30, 86.7%  20/20, 100%   0, 10, 18, 20                M16, R29         385.7 s
M21   2        29/30, 96.7%  18/20, 90%    27, 94, 107                  M17              350.5 s
M22   3        29/30, 96.7%  18/20, 90%    5, 103, 106                  M18              387.9 s
M23   4        28/30, 93.3%  17/20, 85%    10, 26, 95, 104, 105         M19              375.5 s
====  =======  ============  ============  ===========================  ===============  =========

The first start of M20 was stopped after about ten seconds and started again,
because its log folder had been removed, and its output folder holds the
second run alone. R32, the whole sign-off of release 3.1, gives the figures
and survivors of M20 in its default draw.

8.1 Survivors
-------------

No survivor lies on the logic that release 3.1 changes, and each was already
known. The default draw is R29's draw row for row: all 56 mutants of R29 have
the same change and verdict in M20, and only the run named as the first to
fail differs (mutant 3, ``score0_q[1]`` inverted, is now reported on
``smoke,then=compare``). The draws with seeds 2 to 4 agree with M17 to M19
in their figures and survivors. No run folder of M17 to M19 is kept, so they
were not compared row by row. The survivors of seeds 2 to 4 are given in the
following table, with the section of this record that gives their reason and
the earlier draws that left them. Places are given in the copy's RTL.

===  ======  =====================================  ========================================  ======  ====================
Run  Number  Place                                  Change                                    Reason  Earlier runs, number
===  ======  =====================================  ========================================  ======  ====================
M21  27      ``sram_64x256.v:37``, bank 7           ``addr_q[5]`` stuck at 0                  4.2.1   M1 and M5, 26
M21  94      ``bank_write.v:43``                    ``bank_ce[1]`` stuck at 1                 4.2.2   M1 and M5, 94
M21  107     ``graph_builder.v:176``                ``valid2`` reset to 1                     4.2.3   M1 and M5, 107
M22  5       ``sram_64x256.v:38``, bank 7           address bit 5 stuck at 0 into ``addr_q``  4.2.1   M2 and M6, 5
M22  103     ``sram_64x256.v:45``, bank 4           ``read_q`` stuck at 1                     4.2.2   M2 and M6, 103
M22  106     ``bank_write.v:43``, bank 6            ``selected`` stuck at 1 in ``bank_ce``    4.2.2   M2 and M6, 106
M23  10      ``sram_256x128.v:45``, weights, set 1  ``read_q`` stuck at 1                     4.2.4   M3, 10
M23  26      ``sequencer.v:313``                    ``state_q == A_PREFETCH`` stuck at 1      4.2.5   M3, 25
M23  95      ``sram_256x128.v:28``, weights, set 1  ``ce_q`` reset to 1                       4.2.4   M3, 95
M23  104     ``sequencer.v:409``                    constant of ``issue_column`` inverted     4.2.7   M3, 104
M23  105     ``output_head.v:123``                  reset of ``result_valid_q`` lost          4.2.8   M3, 105
===  ======  =====================================  ========================================  ======  ====================

Two survivors carry other numbers than in M1 to M3, 27 against 26 and 26
against 25, and the record of M17 to M19 gives no numbers. Reason 4.2.8 cites
the score, trigger and cycle registers of entry 0, and release 3.1 changes the
trigger register. The reason still holds, because the register now loads the
compare alone, on ``result_here`` as before, and the entry is presented only
after a later result has loaded it again. The forced term reads ``sampled``
and the flags, which are written at the reservation and at the tail, not at
the result.

M22 sets aside control mutant 91 (``config_loader.v:354``, the enable of
``u_gate_set1`` stuck at 1, into ``cfg_set1``). Section 6 names only the test
enable of the macro clock gate for the seed 3 draw, so it cannot be told
whether M18 set it aside as well.

The places of section 1 carry the line numbers from before the clock gates
of release 2.0. ``sram_128x64.v:43`` is now line 45, ``sram_64x256.v:55`` is
now 57, and ``sram_64x256.v:35`` and 36 are now 37 and 38.

8.2 Changed logic
-----------------

None of the 200 counted mutants of the four draws, nor any replaced one, lies
on the changed logic. The draws took 15 mutants in ``result_queue`` and
``stream_out``, and the bench caught all of them. Hand mutants of the new
logic were therefore applied to a copy of the RTL outside the project, one at
a time and each on one queue entry, and the twelve runs of the copy's design
description were run on each with the simulator. The unchanged copy passed
all twelve. The 63 mutants are given in the following table, with the entries
caught by the first ``compare`` case.

==============================================  ===========  ================
Mutant                                          Entries      Caught
==============================================  ===========  ================
Compare register stuck at 0, at 1, inverted     0 to 3 each  all 12
Compare register enable stuck at 0 or at 1      0 to 3 each  all 8
Release 3.0 trigger line kept in the register   0 to 3       all 4
Forced term stuck at 1                          0 to 3       all 4
Forced term without ``sampled``                 0 to 3       0, 1, 3
Forced term without the overflow flag           0 to 3       all 4
Forced term without ``~flags[2]``               0 to 3       0, 1
Config error flag in place of ``flags[2]``      0 to 3       0, 1
Dropped flag in place of the overflow flag      0 to 3       all 4
Bit 34 forced, bit 32 not forced, both swapped  0 to 3 each  all 12
``stream_out`` bit 34 stuck at 0 or 1           output path  both
``stream_out`` bit 32 taken from bit 34         output path  caught
==============================================  ===========  ================

Of the 63 mutants, 58 were caught and 5 survived: ``sampled`` dropped from the
forced term in entry 2, ``~flags[2]`` dropped in entries 2 and 3, and the
config error flag in place of ``flags[2]`` in entries 2 and 3. Each forcing
term changes bit 32 only on a decision whose compare is 0 and which no other
term forces. In the twelve runs no such decision with the sample flag landed
in entry 2, and the unconfigured overflow events, which come only among the
first events after a reset, landed in entries 0 and 1 alone.

The ``compare`` case was extended to close both gaps. After a second reset,
four unconfigured overflow events fill the four entries, and under the set
that compares 0 with prescale 1 four further events are each sampled, so
that only the sample forces the trigger, again in every entry. The figures of
the run ``smoke,then=compare`` before and after the extension are given in
the following table.

==============================================  ==========  ==========
Figure                                          Before      After
==============================================  ==========  ==========
Decisions of ``smoke,then=compare``             40          48
Cycles of the run                               181,503     209,314
Stream entries of the run (limit 16,384)        4,585       5,628
Hand mutants caught, of 63                      58          63
Unchanged RTL                                   pass        pass
==============================================  ==========  ==========

Each of the five survivors now fails ``smoke,then=compare`` on a new
decision, for example the unconfigured term and the sampled term of entry 2.

.. code-block:: text

   BENCH FAIL: cycle 196033: decision 42 beat 1 is 0003000100000000, expected 0000000000000000 in bits 47:0
   BENCH FAIL: cycle 208050: decision 46 beat 1 is 01fd0002086527d9, expected 00000003086527d9 in bits 47:0

The cases patch carries the extension together with further decisions of
the case, so that the run of release 3.1 holds 58 decisions (run records,
section 15). The hand mutants were run on the case of 48 decisions, with the
simulator directly and not through sign-off, and only the run
``smoke,then=compare`` was repeated with the extended case, since no other
case file changes. The four draws were not run again after the extension.
