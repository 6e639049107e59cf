.. ==============================================================================
.. spec.rst
.. Ibiza-GNN block specification
.. ==============================================================================

=========================================
Ibiza-GNN event classifier: specification
=========================================

1 Design
========

Ibiza-GNN is the event classifier of a Cherenkov camera trigger processor. It
receives the cleaned pixels of each camera event on a 64-bit AXI4-Stream at
its west edge, builds a hexagonal-neighbor graph of the pixels, runs a
three-layer message-passing graph neural network over it, and returns two
class scores, the classifier's compare and a trigger bit on a 64-bit
AXI4-Stream at its east edge. Every decision leaves exactly ``LATENCY`` cycles
after the last beat of its event, whatever the pixel count, because the
readout behind the block holds waveforms for a fixed depth (Atlas TGC paper
"Strategy for timing adjustment of ATLAS end-cap/forward muon trigger system",
section 3; LHCb technical note "Timing and Fast Control", section 2). The
48-bit event tag travels with the event so that the readout can match each
decision to its buffered waveforms.

The block is one flat ASAP7 level, ``ibiza_gnn``, with one clock ``clk`` at
1.50 GHz (666 ps) at the SS corner and 16 SRAM macros. Releases 3.0 to 4.2
are this 1.50 GHz grade, and releases 1.0 to 2.0 were closed at 1.41 GHz
(709 ps). Its
size parameter is ``LANES``, the number of node lanes, in the range 2 to 5.
The chosen value is 3, chosen from the cell counts of trial synthesis
(section 9), and every figure below is for 3 unless stated.

This specification describes release 4.2 at the same 666 ps grade. Release
4.0 carried the compare of the decision (section 2.4) into its RTL, as release
3.1 did with a metal-only fix of the release 3.0 layout, and release 4.2
repairs the reset at the ports (section 8.2). Release 4.2 is laid out anew at
the outline, pin shapes and pin order of release 3.1. Its ports behave as in
release 3.1 but at a reset, where they are quiet from the first cycle of the
internal reset and complete a decision whose beat 0 has transferred. At the
ports, release 3.0 differs further in that bit 34 of decision beat 1 is
always 0.

The main figures are given in the following table.

======================================  ===================================
Item                                    Value
======================================  ===================================
Clock period, SS 0.63 V 100 C           666 ps (709 ps up to release 2.0)
Node lanes (``LANES``)                  3
Nodes per event                         0 to 128
Features per node (F)                   16, int8
Message-passing layers                  3
Fixed latency (``LATENCY``)             36,000 / ``LANES`` = 12,000 cycles
Fixed latency in time                   7.99 us at 666 ps (8.51 us at 709 ps)
Worst-case compute (``CMAX``)           9,624 cycles (section 7.3)
Sustained rate, 128-pixel events        one event per 8,634 cycles (testbench)
Required rate                           60,000 events/s = 23,500 cycles
Conflict-free gather latency            5 rising edges
Decisions waiting, at most              4 (``QUEUE_DEPTH``)
======================================  ===================================

2 Network and arithmetic
========================

2.1 Requantization
------------------

Requantization to ``w`` bits with shift ``s`` (0 to 31) is written
``rq_w(x, s)``. For ``s > 0`` it adds 2^(s-1) to the signed integer ``x``,
shifts right arithmetically by ``s`` and saturates to the signed ``w``-bit
range. For ``s = 0`` it only saturates. Rounding is therefore half up, toward
positive infinity (``rq8(-3, 1) = -1``, ``rq8(3, 1) = 2``).

2.2 Input features
------------------

Each stored pixel becomes one node with 16 int8 input features, as listed in
the following table.

=======  ==========================================
Feature  Value
=======  ==========================================
0        ``rq8(charge, in_shift)`` (charge unsigned)
1        peak time minus 128
2        q minus 32
3        r minus 32
4 to 15  0
=======  ==========================================

2.3 Layers
----------

Each layer ``l`` = 1, 2, 3 has its own weights and shifts. For every node
``i`` with features ``h_i`` (16 int8) and neighbor set ``N(i)``, it computes
the values below, where products are int8 by int8, sums are exact, and ``o``
runs over the 16 output channels.

- projection ``n_i[o] = rq16(sum_k W_n[o][k] h_i[k], shift_n)``
- own term ``s_i[o] = rq16(sum_k W_s[o][k] h_i[k] + b_s[o], shift_s)``
- message ``m_i[o] = rq8(sum_{j in N(i)} ReLU(n_j[o] + s_i[o]), shift_m)``
- update ``h'_i[o] = ReLU(rq8(sum_k W_u[o][k] h_i[k] + sum_k W_u[o][16+k] m_i[k] + b_u[o], shift_u))``

A node without neighbors has ``m_i = 0``. The biases ``b_s`` and ``b_u`` are
int16.

2.4 Readout
-----------

After layer 3 the features are pooled over all nodes into a 32-entry int8
vector ``p``. For ``o`` from 0 to 15, ``p[o] = rq8(sum_i h_i[o], shift_pool)``
and ``p[16+o] = max_i h_i[o]``, which is 0 for an event with no nodes. The
scores are ``score[c] = rq16(sum_k W_o[c][k] p[k] + b_o[c], shift_out)`` for
``c`` = 0, 1, with int8 weights ``W_o`` and int16 biases ``b_o``. The compare
is 1 when ``score[1] - score[0]`` (17-bit signed) is greater than or equal to
the int16 ``threshold``.

The decision carries the compare in beat 1, bit 34 (interface, section 5),
taken with the event's own configuration set and before the table below
forces the trigger. An unconfigured event has compare 0, because its scores
are 0 and no compare is taken for it. A configured event without nodes, such
as a header-only event, has the compare of its bias-only scores.

The decision's trigger is the compare, except in the cases given in the
following table. The first row that applies sets it.

=============================================  =======
Event                                          Trigger
=============================================  =======
Unconfigured (section 6)                       0
Flagged ``overflow`` (section 4.1)             1
Sampled (section 6.1)                          1
Any other                                      compare
=============================================  =======

An event is flagged overflow when a pixel arrives while 128 nodes are already
stored. Such an event is among the brightest showers that the camera sees, and
the classifier sees only part of it, so its scores are no sound basis for
rejecting it. It therefore triggers whatever the compare gives. Its compare is
still carried, and it is taken over the 128 stored nodes only. The forced
trigger changes nothing else. The ``sampled`` bit, the compare, the scores,
the flags, the compute cycles and the latency are those the event would have
without it, and the event is counted and sampled like any other
(section 6.1). An unconfigured event keeps trigger 0 even when it is flagged
overflow.

The rule acts on the overflow flag as section 4.1 defines it, which counts the
nodes stored and not the pixels lost. An event whose 129th pixel is out of
range or repeats a stored position is flagged both overflow and dropped, and
it triggers. The readout can then mirror the rule from the flag alone.

2.5 Accumulator widths
----------------------

No sum saturates before requantization, so the order of accumulation is free
and the RTL matches the reference model bit for bit. The widths are derived in
the following table from the largest magnitudes of the operands.

===================  ================================  ======
Sum                  Largest magnitude                 Bits
===================  ================================  ======
W_n h, W_s h + b     16 x 2^14 + 2^15                  20
W_u [h; m] + b       32 x 2^14 + 2^15                  21
Gather, 6 terms      6 x (2^15 + 2^15)                 20
Pool sum, 128 nodes  128 x 127                         15
W_o p + b            32 x 2^14 + 2^15                  21
===================  ================================  ======

The lane accumulators are 22 bits wide, one bit above the largest need.

3 Reference model
=================

The reference model (``model/ibiza_model.py``) implements sections 2, 4.1 and
6 of this specification in plain integer Python, with no dependence on the
RTL. It reads an input stream of beats and writes the decisions that the block
must return, with their flags, and is the source of every expected decision in
the testbench. The cycle timing of the block is not modelled. Latency, rate
and gather figures are measured by the testbench against sections 6 and 7.

4 Graph construction
====================

4.1 Pixels and nodes
--------------------

Pixels are numbered in arrival order. A pixel is stored as node ``i``, the
count of nodes stored before it, unless one of the following applies, in which
case it is dropped and the event is flagged. The two flags are raised
independently, so a pixel that arrives after 128 nodes and is also out of range
or repeated raises both.

- 128 nodes are already stored (flag ``overflow``).
- Its q or r is above 63 (flag ``dropped``).
- A node with the same (q, r) is already stored in this event (flag
  ``dropped``). The first pixel at a position is kept.

4.2 Neighbors
-------------

Coordinates are axial. The six neighbor slots of a node at (q, r) are given in
the following table. A slot is empty when its position lies outside 0 to 63 or
holds no node of the event.

====  ============
Slot  Position
====  ============
0     (q+1, r)
1     (q+1, r-1)
2     (q, r-1)
3     (q-1, r)
4     (q-1, r+1)
5     (q, r+1)
====  ============

5 Memories
==========

5.1 Macros
----------

The block holds 16 macros, listed in the following table. A pair marked
"per copy" alternates between events, so that one event is read in while the
previous one is computed.

=================  ===================  =====  ==========  =================
Use                Macro                Count  Words x b   Owner
=================  ===================  =====  ==========  =================
Projection banks   ``fakeram7_64x256``  8      64 x 256    compute
Node features      ``fakeram_256x128``  2      256 x 128   per copy
Pixel map          ``fakeram_256x128``  2      256 x 128   per copy
Neighbor lists     ``fakeram7_128x64``  2      128 x 64    per copy
Weights            ``fakeram_256x128``  2      256 x 128   per set
=================  ===================  =====  ==========  =================

Every macro sits behind a wrapper whose address, write-enable, chip-enable and
write-data inputs are registered by scan flops and whose read data is
registered before use. A read presented at the wrapper in cycle ``t`` returns
its word from the wrapper's output register in cycle ``t + 3``. The macros have
no write mask.

From release 2.0 each macro takes its clock through a clock gate of its own
in the wrapper (``macro_clock_gate``), enabled by the wrapper's chip-enable
register. With ``scan_en`` low, the gate passes exactly the edges on which the
macro samples an access. On every edge that it stops, a free-running macro
would neither have written nor produced a word that the wrapper keeps, because
the output register loads only on the edge after a read edge. The ports
therefore behave as in release 1.3. With ``scan_en`` high the gate is open,
and the macro is clocked on every shift edge as before. The gate is an
``ICGx8DC`` cell. ICGx4 would meet the 60 ps clock slew limit at the macro's
clock pin of about 25 fF alone (50.5 ps at TT), with little left for the wire,
and ICGx8DC gives 22 ps there in F12.

The shipped simulation view of ``fakeram_256x128`` ORs each write into the old
word, and the other two macros ship none. The project's own models
(``rtl/models/``) replace the word on a write, return the read word one cycle
after the address is sampled, and return X when not enabled.

5.2 Word formats
----------------

The word of each memory is laid out as in the following table.

================  ===================  ==========================================
Memory            Address              Word
================  ===================  ==========================================
Projection bank   region x 16 + j / 8  ``n_j[o]`` in bits 16o+15:16o
Node features     region x 128 + i     ``h_i[o]`` in bits 8o+7:8o
Pixel map         r x 4 + q / 16       entry for q mod 16 in bits 8e+7:8e
Neighbor list     i                    slot s in bits 8s+7:8s, q in 53:48,
                                       r in 61:56
Weights           see 5.3              int8 or int16 fields
================  ===================  ==========================================

A map entry and a neighbor slot are 8 bits: bit 7 is valid and bits 6:0 hold a
node index. Node ``j`` lives in bank ``j mod 8``. Layer ``l`` writes and reads
bank region ``l - 1``, so a layer's reads never meet the next layer's writes.
Node features use region 0 for the input features and layers 2 and 3's
outputs alternate: layer 1 reads region 0 and writes region 1, layer 2 reads 1
and writes 0, layer 3 reads 0 and writes 1.

5.3 Weight memory
-----------------

Each weight word holds one column of a matrix, so that a single read feeds one
weight to each of the 16 MACs of every lane. The map is given in the following
table, for layer ``l`` = 1, 2, 3 and base ``B = 64 (l - 1)``.

=================  ==================================================
Word address       Contents
=================  ==================================================
B + k              ``W_n[o][k]`` in byte o, k = 0 to 15
B + 16 + k         ``W_s[o][k]`` in byte o
B + 32 + k         ``W_u[o][k]`` in byte o, k = 0 to 31
192 + 4 (l - 1)    ``b_s[o]``, o = 0 to 7, int16 in bits 16o+15:16o
193 + 4 (l - 1)    ``b_s[o]``, o = 8 to 15
194 + 4 (l - 1)    ``b_u[o]``, o = 0 to 7
195 + 4 (l - 1)    ``b_u[o]``, o = 8 to 15
204 + k            ``W_o[0][k]`` in byte 0, ``W_o[1][k]`` in byte 1,
                   k = 0 to 31, other bytes ignored
236                ``b_o[0]`` in bits 15:0, ``b_o[1]`` in bits 31:16,
                   other bits ignored
=================  ==================================================

Words 0 to 236 make one complete set (``WEIGHT_WORDS`` = 237). Words 237 to
255 are not written and not read.

6 Configuration
===============

Weights, shifts, the threshold and the prescale form one configuration set.
Two sets exist. The set in force is the one that new event headers take, and
the shadow set is the one being loaded. Configuration packets (interface,
section 4) write weight words into the shadow weight memory and write the
shift, threshold and prescale registers into the shadow register set.

A commit makes the shadow set the set in force, provided that every weight word
0 to 236 and the register packet have been written since the previous accepted
commit or since reset. Otherwise the commit is dropped and the configuration
error flag is raised. Each event takes the index of the set in force when its
header is accepted and uses that set from its input requantization to its
compare.

After an accepted commit the previous set is still used by every event accepted
before the commit. The two sets swap roles (the old set's memory and registers
become the shadow) in the first cycle in which no accepted event still uses the
old set, whether or not a new event has arrived. From a commit until that swap,
the first beat of a configuration packet is held off (``s_axis_tready`` low),
while event packets flow normally. A configuration sent straight after a commit
therefore waits only for the events in flight, never for a later event.

Events whose header is accepted before the first accepted commit after reset
are not computed. Their decision carries scores of 0, trigger 0 and the flag
``unconfigured``.

6.1 Prescaled sample
--------------------

A decision tells the readout only what the classifier chose, so a trigger
also keeps a prescaled sample of events whatever the classifier says. This lets
the readout measure how many good events the classifier rejects. Each
configuration set holds a 16-bit unsigned ``prescale``, which is written into
the shadow set by a registers packet and takes effect with an accepted commit,
like the threshold.

The events whose header is accepted while a set is in force are numbered
k = 1, 2, 3 and so on from the accepted commit that put the set in force. An
event is sampled when the prescale of its set is not 0 and k is a multiple of
it. A prescale of 0 therefore samples no event, and a prescale of 1 samples
every event. Events flagged overflow, dropped, late or configuration error
are counted like any other. Events flagged ``unconfigured`` are neither
counted nor sampled.

A sampled event's decision carries trigger 1 whatever the compare gives, and
its ``sampled`` bit at 1. Its scores, its compare, its flags and its latency
are those it would have without the sample. Every other decision has
``sampled`` at 0 and the trigger of section 2.4, which is 0 for an
unconfigured event, 1 for an event flagged overflow and the compare otherwise.
A trigger forced by the overflow flag therefore leaves ``sampled`` at 0, and
an overflow event that is also sampled has both bits at 1. The outcomes at the
ports, including those where the count meets a commit, a malformed packet or a
reset, are given in the interface, sections 4.2, 5, 6 and 7.

The count is kept in ``config_loader``, which passes a sample flag with each
accepted header to the result queue. The flag is set in the entry that the
header reserves, together with the unconfigured flag. The comparison of the
count with the prescale is registered, so the flag of a header comes from the
count after the previous header. This is exact because no header transfers in
the cycle after a header or a commit (interface, section 2), and the
testbench asserts that spacing.

Each result queue entry keeps the compare of its event in its trigger
register, which is written when the result arrives. The trigger table of
section 2.4 is applied where the entry is read out for beat 1. There the
trigger is the compare ORed with the sample flag, and with the overflow flag
unless the unconfigured flag is set. The event's tail writes the overflow flag
five cycles after the event's last beat and sets the entry's release cycle.
An entry is read out only after both its tail and its result have arrived, so
the readout always sees the event's own overflow flag. The flags and the
sample flag are not written again until the decision's second beat transfers
and frees the entry (section 7.5).

Release 3.0 ORed the same terms into the trigger register when the result
arrived. That took the event's own overflow flag only because the tail of an
entry comes before its result, since the core takes the event six cycles
after its last beat at the earliest (section 7.5) and writes the result only
when its compute ends. The order still holds, and the testbench asserts it for
every entry.

7 Units and pipeline
====================

7.1 Units
---------

The units are listed in the following table, one module per file.

======================  =====================================================
Unit                    Function
======================  =====================================================
``stream_in``           west handshake, packet parsing, admission, flags
``config_loader``       shadow weight writes, register sets, commit, swap, sample count
``graph_builder``       pixel map, input features, neighbor lists, map clear
``sequencer``           layer and phase schedule, lane groups, gather issue
``weight_broadcast``    weight memory reads and broadcast register pipeline
``node_lane``           16 MACs, operands, own terms, update, per lane
``mac``                 int8 multiply with product register, accumulator
``requant``             shift, round half up, saturate
``gather_arbiter``      one address per bank per cycle, same-node merge
``gather_crossbar``     8 banks to ``LANES`` lanes, 256 bits each
``gather_accumulate``   own term added, ReLU, sum per destination
``bank_write``          projection writes from the lanes into the banks
``pool``                sum and max over nodes
``output_head``         output layer and compare
``result_queue``        decisions waiting for their release time, sample flags, trigger table
``stream_out``          east handshake, two-beat decisions, late flag
``sram_64x256``         wrapper of ``fakeram7_64x256``
``sram_256x128``        wrapper of ``fakeram_256x128``
``sram_128x64``         wrapper of ``fakeram7_128x64``
``clock_gate``          wrapper of the ICG cell
``macro_clock_gate``    wrapper of the macro's ICG cell, in each SRAM wrapper
``reset_sync``          two-flop reset synchronizer and fan-out register
======================  =====================================================

7.2 Lane schedule
-----------------

The lanes run in lockstep. Group ``g`` holds nodes ``g LANES`` to
``g LANES + LANES - 1``, and lane ``k`` takes node ``g LANES + k``. An event
with ``N`` nodes has ``ceil(N / LANES)`` groups. A lane whose node index is
``N`` or above computes nothing that is written or pooled, and presents no
gather request.

The weight memory delivers one column per cycle. It is registered at the west
end of the broadcast and again in one register per channel column at the edge
of the lane strips, and reaches every lane's 16 MACs together. Each column of
each lane keeps its own copy of the lane's operand register. The MAC registers
its product before the accumulator, because an 8 x 8 multiply and a 22-bit
accumulate after the broadcast do not fit one period at SS. The column issued
by the sequencer in cycle ``c`` is registered at the west end at edge
``c + 4``, in the column and operand registers at ``c + 5``, in the product
register at ``c + 6``, and reaches the accumulators at edge ``c + 7``.

Each layer has two phases, with every group of the event in each.

- Phase A: 16 columns of ``W_n`` per group, back to back (16 cycles a group).
  The projection ``n_i`` is written to bank ``i mod 8``. The lanes of one group
  write to different banks for any ``LANES`` up to 8.
- Phase B: per group, 16 columns of ``W_s`` (cycles 0 to 15), 16 columns of
  ``W_u`` for ``h`` (cycles 16 to 31) while the gather runs, and 16 columns of
  ``W_u`` for ``m`` from cycle ``M``, at least 34. The next group's cycle 0 is
  cycle ``M + 16``, so a group without stall takes 50 cycles.

Phase B of layer 1 also waits for the neighbor lists of the event to be built.
Between phases and layers the sequencer waits until every write of the
previous phase has reached its memory.

7.3 Gather
----------

A group's gather starts in its phase-B cycle ``R0`` = 19, four cycles before
its own terms are registered. Each lane presents
its node's non-empty neighbor slots in slot order, one request at a time, and
keeps presenting a request until it is granted. In each cycle each bank grants
the request of the lowest-numbered lane presenting to it, and also every other
lane presenting the same node there (the read is shared). A lane takes at most
one word per cycle. Every cycle with a request pending grants at least one,
so a group of ``LANES`` lanes finishes issuing within ``6 LANES`` cycles.

A request granted in cycle ``t`` is added into the lane's gather sum at rising
edge ``t + 5``, counting the edge that ends cycle ``t`` as edge 1. The five
stages are given in the following table.

====  ==============================================================
Edge  Work
====  ==============================================================
1     arbitration into the bank's wrapper address register
2     the macro samples the address
3     read word into the bank's wrapper output register
4     8:1 crossbar per lane and bit into the lane's gather register
5     own term added, ReLU, and accumulate per destination
====  ==============================================================

If the group's last request is granted in cycle ``t_last`` (phase-B cycles),
the ``m`` columns start at ``M = max(34, t_last + 4)``. The start is taken
from the gather's own completion signal, so the term ``t_last + 4`` is
``t_last + G - 1`` for a gather of ``G`` edges. A group with no request has
``M = 34``. A conflict-free group, with at most six requests a lane and no two
lanes in one bank at once, is granted by cycle 24 and so never stalls. A group
whose requests all go to distinct nodes of one bank stalls
``M - 34 = 19 + 6 LANES - 1 + 4 - 34`` cycles, which is 6 at three lanes. A
group whose 15 requests go to 15 distinct nodes of one bank stalls 3 cycles,
so the gather latency is ``G = stall + 2`` for that group.

The worst case compute (``CMAX``) is derived in the following table for 128
nodes in 43 groups at three lanes, with every group stalling 6 cycles in every
layer and the neighbor build (6 cycles a node plus 32) delaying layer 1's
phase B.

==============================================  ======
Item                                            Cycles
==============================================  ======
Neighbor build beyond layer 1 phase A, 800-688    112
Phase A, 3 x 43 x 16                            2,064
Phase B, 3 x 43 x 50                            6,450
Gather stalls, 3 x 43 x 6                         774
Drains, prefetch, readout, queue write, margin    224
Total (``CMAX``)                                9,624
==============================================  ======

With ``G = ceil(128 / LANES)`` groups, the same terms give
``CMAX = max(0, 800 - 16 G) + 3 G (16 + 50 + 6 LANES - 12) + 224`` for any
lane count. Section 7.5 lists its values over the range 2 to 5.

7.4 Compute cycles
------------------

The sequencer counts the cycles from the start of an event's compute (its
first column issue, or its readout where it computes no layer) to the cycle
in which its scores enter the result queue. An unconfigured event counts from
the cycle in which the core takes it and returns 3. The count, saturated at
65,535, is returned with the decision (interface, section 5). Two events with
the same node count and the same number of non-empty neighbor slots per node
differ in this count only by their gather stalls, which lets the testbench
measure the gather latency from the ports.

7.5 Fixed latency and admission
-------------------------------

If an event's last beat transfers in cycle ``t``, its decision's first beat is
presented (``m_axis_tvalid`` high) from cycle ``t + LATENCY``. To guarantee
this, an event header is accepted only when all of the following hold.

- The memory copy that the event will use is free: the previous event in that
  copy has finished its compute and its map clear.
- A result queue entry is free. The entry is reserved when the header is
  accepted and freed when the decision's second beat transfers.
- No accepted event is waiting to start its compute, and the previous event
  has been read in and its neighbor lists are built.
- The compute is idle, or the event in compute has run at least
  ``ADMIT_AFTER = 2 CMAX + 40 - LATENCY`` = 7,288 cycles.

Each condition comes to hold in a fixed cycle, and a held header is accepted
(``s_axis_tready`` high) in the cycle after the first cycle in which it is
waiting and every condition holds. This timing is given for verification,
and a source must not rely on it (interface specification, section 2).
Events are numbered from reset. Event ``k`` has its last beat in cycle
``t_k``, ``N_k`` nodes and ``C_k`` compute cycles (section 7.4). The core
takes it in cycle ``T_k = max(t_k + 6, R_k-1 + 1)``. Its compute starts in
cycle ``S_k``, which is ``T_k`` for an unconfigured event, ``T_k + 1`` for an
event without nodes and ``T_k + LANES + 3`` otherwise, and its scores enter
the result queue in cycle ``R_k = S_k + C_k``. Its neighbor lists are built
from cycle ``B_k``, which is ``t_k + 6`` for an event without nodes and
``t_k + 6 N_k + 16`` otherwise. The map clear of its copy reads the neighbor
list of each node once, and one clear runs at a time. It starts in cycle
``X_k = max(R_k + 1, B_k, E_k-1 + 1)`` and ends in cycle ``E_k``, which is
``X_k + 1`` for an event without nodes and ``X_k + N_k + 4`` otherwise.

For the header of event ``k + 1``, first presented in cycle ``P`` after a
last beat accepted in cycle ``u``, the conditions hold from the cycles given
in the following table. ``D_j`` is the cycle in which the second beat of
decision ``j`` transfers, and a term that names an event before the last
reset is left out.

=======================================  ====================================
Condition                                Holds from cycle
=======================================  ====================================
Header waiting                           ``max(P + 1, u + 2)``
Event ``k`` read in, its lists built     ``B_k``
Event ``k`` started                      ``T_k + 1``
Compute idle or past ``ADMIT_AFTER``     ``min(R_k + 1, S_k + ADMIT_AFTER)``
Memory copy of event ``k - 1`` free      ``E_k-1 + 1``
Result queue entry free                  ``D_k-3 + 2``
=======================================  ====================================

The last rule keeps the scores of every event ahead of its release. The core
takes event ``k + 1`` in cycle ``max(t_k+1 + 6, R_k + 1)``, and its scores
enter the result queue at most ``LANES + 3 + CMAX`` cycles later. The first
term bounds them by ``t_k+1 + CMAX + LANES + 9``. The second applies only when
event ``k`` is still in compute as the header is accepted. The header is then
accepted from cycle ``S_k + ADMIT_AFTER + 1`` and ``R_k`` is at most
``S_k + CMAX``, so the scores enter by
``t_k+1 + 2 CMAX + LANES + 3 - ADMIT_AFTER``, which is
``t_k+1 + LATENCY - 37 + LANES``. The margin between the scores and the
release is therefore the smaller of ``37 - LANES`` and
``LATENCY - CMAX - LANES - 9`` cycles, which is 34 at three lanes. The result
queue needs the scores at least two cycles before the release, because the
release match is registered and the output register loads beat 0 in the
following cycle.

The schedule figures for each lane count are given in the following table.

=========  ===========  ========  ===============  ==============
``LANES``  ``LATENCY``  ``CMAX``  ``ADMIT_AFTER``  Margin, cycles
=========  ===========  ========  ===============  ==============
2          18,000       12,896    7,832            35
3          12,000       9,624     7,288            34
4          9,000        8,000     7,040            33
5          7,200        7,160     7,160            26
=========  ===========  ========  ===============  ==============

The sustained rate of back-to-back 128-pixel events is set by the compute,
about 8,600 cycles an event with no stalls, against 23,500 cycles for 60,000
events per second.

7.6 Front end and core
----------------------

The compute units sit in one structural module, ``gnn_core``, and the input,
configuration and output units around it in the top. They meet at the signals
listed in the following table. ``gnn_core`` holds the eight projection banks,
and the top holds the other twelve macros and selects each copy's or set's
memory port by the owner of that copy or set.

=========================  ====  ========================================================
Signal                     Dir   Meaning (direction seen from ``gnn_core``)
=========================  ====  ========================================================
``event_valid``            in    an admitted event's input features are written
``event_ready``            out   the core starts that event in this cycle
``event_copy``             in    memory copy of the event
``event_nodes[7:0]``       in    node count, 0 to 128
``event_set``              in    configuration set of the event
``event_configured``       in    0 for an event accepted before the first commit
``lists_ready[1:0]``       in    the copy's neighbor lists are complete for its event
``cfg_set0/1[90:0]``       in    register sets, packed as in ``ibiza_gnn_defs.vh``
``core_admit``             out   the core is idle or past ``ADMIT_AFTER``
``core_active``            out   the core owns ``core_copy`` and reads ``core_set``
``core_copy/set``          out   copy and set of the event in compute
``feat_*``                 out   feature memory port of ``core_copy`` (ce, we, addr,
                                 wdata; ``feat_rdata`` in)
``nbr_*``                  out   neighbor list read port of ``core_copy``
``wgt_*``                  out   weight memory read port of ``core_set``
``result_valid``           out   scores, compare and compute cycles of the event are
                                 valid; the event's copy is released in this cycle
``result_score0/1[15:0]``  out   scores
``result_trigger``         out   compare of the event's own set, 0 for an unconfigured
                                 event
``result_cycles[15:0]``    out   compute cycles
=========================  ====  ========================================================

8 Clocking, reset, modes and test
=================================

8.1 Clock
---------

The block has one clock domain, ``clk``. The clock tree starts at the south
pin and includes the 16 macro clock gates. Clock gates are ICG cells behind the
``clock_gate`` and ``macro_clock_gate`` wrappers, with the test enable on
``scan_en``. The first kind stops the lane register groups, the gather
registers and the configuration registers when idle, and the second stops
each macro on the cycles without an access (section 5.1).

A macro clock gate is not balanced by the tree builder, because that would
add the gate's delay to the macro's arrival. It sits at its macro's clock pin
and takes a clock driver of its own, a copy of the driver of the nearest leaf
buffer that no other gate stops, fed from the same net. The gate then stands
in for a leaf, and the macro is clocked with the registers. On the leaf's own
input net, the gate's clock pin of 6.2 fF at the far end of the net raised
the slew there to 81 ps at TT (run records, section 13).

The 66 east output registers (``u_stream_out.m_axis_*``) are clocked later
than the other registers on purpose. The east input budget of 355 ps counts
from the registers' mean midpoint arrival, and ``m_axis_tready`` reaches these
registers through its buffer tree and their load enables, which made it the
worst setup class of releases 3.0 and 3.1. After the tree is evened, the clock
tree stage puts one more ``BUFx8_ASAP7_75t_SL`` on each of the 12 leaf nets
that clock them, between the leaf buffer and the registers. In F15 their late
arrival lies 23.4 ps after the registers' mean at SS on average, and their
midpoint arrivals 19.3 to 26.8 ps after the mean midpoint arrival, within the
port register skew limit of 33.3 ps (F15's clock table at SS).
Sign-off is told of the offset under ``[[timing.offset]]`` of the block's
configuration. The offset took sign-off setup at SS from +8.6 ps on the
``m_axis_tready`` class (trial T26, run Q9) to +14.9 ps on a lane MAC path
(T27, Q10), and F14 held +15.5 ps with ``m_axis_tready`` at +19.8 ps (R36).
F15 holds +13.4 ps, from the sequencer's ``round_u`` to a start register of
the weight broadcast, with ``m_axis_tready`` at +14.9 ps into
``m_axis_tdata[53]`` (R41).

8.2 Reset
---------

``rst_n`` is active low and asynchronous at the port. It is synchronized by two
flops and distributed through a registered fan-out stage, and the internal
reset then acts synchronously on every register. ASAP7's scan flops have no
asynchronous reset. The internal reset is ORed into the enable of every
``clock_gate``, because a synchronous reset never reaches a register whose
clock is stopped. The macro clock gates take no reset. Nothing behind them is
reset, and their enable is a wrapper register on the free-running clock, which
the reset clears.

``rst_n`` must be held low for at least 8 clock cycles (``RESET_MIN``). The
internal reset asserts 3 cycles after ``rst_n`` falls and releases 3 cycles
after it rises, so 8 cycles hold the internal reset for at least 5 cycles,
enough for the clock-gate latch and for every pipeline register. SRAM contents
are not reset.

The registers behind the ports clear one edge earlier, from the
synchronizer's second stage, so the ports are quiet in the first cycle of the
internal reset. These are ``s_axis_tready`` and the 66 output stream
registers. The output stream completes a decision whose beat 0 has
transferred. Its beat 1 is loaded or kept as in operation until it transfers,
and the output is cleared after it. Its transfer pops no result queue entry,
since the queue has been reset. A 12-bit counter in ``stream_out`` counts the
cycles since the last reset and stops at 4,095, below the 7,200 cycles of
``LATENCY`` at five lanes. A beat 1 is owed only with the counter full, so
the random state of power-up rarely passes for one. An owed beat holds the
counter full. After the internal reset releases, both pixel maps are cleared
(256 cycles), and only then may ``s_axis_tready`` rise. The effect of reset on
each port is given in the interface specification, section 7.

8.3 Modes
---------

The modes are listed in the following table.

=========  ===========  ==========  =========================================
Mode       ``scan_en``  Period      Use
=========  ===========  ==========  =========================================
``func``   0            666 ps      operation
``shift``  1            10 ns       scan load and unload through 16 chains
=========  ===========  ==========  =========================================

Every register, the macro wrappers' registers included, is a scan flop on one
of 16 chains of similar length, stitched by location after global placement.
The macros' inputs are driven by scan flops and their outputs are registered
before use. No chain ends on the first stage of the reset synchronizer.

9 Floorplan
===========

The core is twice as wide as it is tall, and its area is the cell area plus
the macro area over the starting utilization of 0.63. This section describes
``ibiza_gnn``, the frozen outline, and the 0.63 is its figure. Release 4.0
adds a second outline of the same netlist, ``ibiza_gnn_compact``, whose
floorplan is given in section 9.2. The macro area is
8 x 1,556.1 + 6 x 1,404.5 + 2 x 361.2 = 21,598 um2. The outline was frozen
with the RTL after the first full pass, at a core of 324.0 x 162.0 um
(52,488 um2) and a die of 328.32 x 166.32 um.

Trial synthesis of the whole block gave 67,191, 84,829, 96,911 and 117,692
cells for two, three, four and five lanes (run S1 in ``runs/``). Three lanes
come nearest the planned 80,000 cells and are the chosen size.

The zones follow the data flow from west to east, as given in the following
table.

====================  ==========================================================
Zone                  Contents
====================  ==========================================================
West, north           pixel maps and neighbor lists, ``graph_builder``
West, south           feature and weight memories, ``config_loader``, west end
                      of the weight broadcast
West edge, middle     ``s_axis_`` pins and ``stream_in``
Centre                lane strips, west to east, channel ``c`` in column ``c``
Centre, north/south   four projection banks each, in facing pairs
East                  ``pool``, ``output_head``, ``result_queue``,
                      ``stream_out``, ``m_axis_`` pins
South edge            ``clk``, ``rst_n``, ``scan_`` pins
====================  ==========================================================

Each lane's accumulator and operand registers are placed in bit slices by a
script, in columns ordered by channel, and every scripted register must end
within 2 um of its slot after the final optimization.

The placement of run F15, the layout of release 4.2, is shown in the
following figure, with every cell in the colour of its unit.

.. figure:: ../runs/images/placement_units.png
   :width: 100%

   Placement by unit, run F15

The data enters at the west edge, where the pixel maps, neighbor lists,
feature and weight memories and the graph builder lie, and leaves through the
pool, output head and result queue in the strip along the east edge. The
three lanes share one band across the centre, lane 0 to the south and lane 2
to the north, with the gather registers and the weight broadcast columns
between their MAC columns. The eight projection banks lie in facing pairs
north and south of the band, and their registers stand in the channels
between them and along both edges of the band.

9.1 Spare cells
---------------

Groups of spare cells let a later change of function be made in the metal
layers alone. Release 1.2 added them to the final layout of release 1.1. From
release 2.0 they are planned on the legal placement and placed with the logic
(``flow/spares.tcl``), ahead of the clock tree and routing, and F15, the
layout of release 4.2, holds 57 groups with the farthest logic cell 23.86 um
from a group's centre (23.72 um in F14, release 4.0, 22.60 um in F13, release
3.0, and 22.96 um in F12, release 2.0). A group holds 15 spare cells and two
tie cells on free sites. Every input of a spare, the clock of a spare flop
included, is tied to the group's own low tie cell, and every output is open.
The high tie cell drives nothing and serves a fix as a constant. Spares, tie
cells and tie nets are marked dont_touch, so that no repair sizes or removes
them. Spares are named ``spare_gNNN_K`` and tie cells ``sparetie_gNNN_lo``
and ``sparetie_gNNN_hi``.

The mix of a group follows what the functional ECO of release 1.1 needed. Its
patch and repair added 512 cells, and the 57 groups together hold at least as
many cells of each kind, as the following table gives.

===========================  =============  =========  =====
Kind                         Release 1.1    A group    Pool
===========================  =============  =========  =====
Scan flop (SDFHx1)           69             2          114
Inverter (INVx1, INVx2)      155            3 + 1      228
Buffer (BUFx2, BUFx4)        79             1 + 1      114
AO32                         75             2          114
AND2, OR2                    69             1 + 1      114
AO21                         48             1          57
NAND2, NOR2                  17             1 + 1      114
Total                        512            15         855
===========================  =============  =========  =====

The 1.1 column counts AND and OR gates of two to five inputs as AND2 and OR2,
and every other AND-OR, OR-AND and XOR gate as AO21. Spares are RVT, except
one LVT buffer per group, because the 1.1 repair chose LVT buffers. No spare
is SLVT. Spare flops are scan flops, but they are on no chain, so the 16
chains of release 1.1 keep their flops, order and lengths.

The clock of a spare flop is tied off. Hung on the nearest clock leaf, a spare
flop delayed the other registers of that leaf by 0.45 to 0.9 ps at SS where it
sat next to them, and by up to 9.5 ps where the nearest free leaf was far
(trial T3 in ``runs/runs.rst``), against the 1 ps that a start sink may move.
With the clock tied, no arrival of release 1.1 moved by more than 0.25 ps
(run E4). A fix that uses a spare flop connects its clock to the nearest leaf
and must time that leaf again.

The groups are placed where the logic is. Points on a 2 um grid that have two
groups' worth of free sites within 5 um are candidates, and each covers the
logic cells within 21 um of it. The point that covers the most cells not yet
covered is taken, until every logic cell is covered. The centre of a group is
the mean of its cells' centres, and its cells spread around the point to find
free runs in dense logic, so the points are planned at 21 um for a limit of
25 um. The sites inside the two placement fences (the west end of the weight
broadcast and the east zone) and the slot sites of the scripted registers are
not used. The plan of run E4 has 57 groups, and the following table gives the
distance from the cells of each unit to the nearest group centre.

=====================================  ======  ============  =============
Unit                                   Cells   Mean (um)     Largest (um)
=====================================  ======  ============  =============
Node lanes 0, 1 and 2                  28,292  9.1 to 11.5   21.1
Gather units                           13,599  10.3          20.8
Projection banks, bank write           13,462  10.7          22.1
Weight broadcast, weight memories      10,806  10.6          21.8
Graph builder, maps, neighbor lists    7,271   9.3           22.6
Config loader                          2,288   11.4          20.7
Pool, output head, queue, out stream   6,250   9.2           21.4
Sequencer and input stream             2,243   9.8 to 14.4   21.7
Clock tree, repair buffers             23,612  10.0          22.1
=====================================  ======  ============  =============

Every logic cell lies within 25 um of a group, and the farthest lies 22.63 um
from one (``checks/spare_reach.py``, run E4), 22.96 um in F12, 22.60 um in
F13, 23.72 um in F14 and 23.86 um in F15. From release 4.0 the plan counts
each macro's clock gate at the macro's clock pin, where the clock tree stage
places it, because a map macro's gate and its hold buffers ended 25.4 um from
the nearest group when the gate was counted where placement had left it. The
spares and tie cells are 969 cells, 0.88% of the placed cells and 0.70% of
the cell area in F15 (``checks/spare_reach.py`` on the final DEF). In release
1.2 the five gates of release 1.0 that drove nothing since the 1.1 ECO were
spares too. Release 2.0 has no such gates.

The router holds one ``M2`` and one ``M3`` track across the box of every
group under obstructions, which the final stage removes, so that a fix can
reach its spares on the lowest layers. From release 3.0 the held tracks are
chosen before routing from the shapes that are fixed by then
(``flow/spare_tracks.py``): on each layer the track nearest the group's
centre, within 3 um, that no macro, power, pin, blockage or placed cell shape
blocks across the span. In F12, where the ``M2`` track was taken in the
middle of a row over the scan flops' ``M2`` pin shapes, the held ``M2`` track
was free in only 6 groups. In F13 the held ``M3`` track was free after
routing in all 57 groups and the held ``M2`` track in 45, and in one group a
repair had resized a flop under the held track to a size with ``M2`` pins on
it.

Release 4.0 adds three rules, drawn from the fix of release 3.1.

- Wide groups. A group that is the nearest group of at least a fifth of the
  registers of the result queue or of the output stream holds 8 tracks on
  each of ``M2``, ``M3`` and ``M4``, anywhere across its 10 um box, so that a
  fix of the decision bits can route multi-input spares there. Its ``M2``
  tracks avoid the cells of the ``m_axis_tready`` cone and the east output
  registers whose families have ``M2`` pin shapes.
- Closed rows. Before each timing repair the row segment under every held
  ``M2`` track is closed. The cells of the families with ``M2`` pin shapes on
  it are marked dont_touch and FIRM, and placement blockages cover its free
  sites. The final stage lifts both before the fill.
- Released tracks. Where the router can reach a pin only across a held
  track, it leaves a short against the obstruction. That track is released,
  the design is routed again, and the release is written to the routed track
  table, which the later checks read.

F15 has two wide groups, ``g054`` and ``g057``, beside the result queue and
the output stream. The rows closed before the repair on global routes are 59
segments in 49 rows, with 135 cells marked and 72.6 um2 of blockages. The
held ``M2`` track of ``g032`` was released, because a pin at
(183.991, 50.634) um could be reached only across it, and the second route
left no violation. Every held track of F15 is free after routing, 59 on
``M2``, 71 on ``M3`` and 16 on ``M4``. Twelve groups hold no ``M2`` track:
``g032``, whose track was released, and eleven in which every ``M2`` track
within 3 um crosses a macro. The wide groups keep 8, 8 and 8 free tracks
(``g054``) and 9, 10 and 8 (``g057``, whose ``M2`` and ``M4`` boxes slid
3.132 um) on ``M2``, ``M3`` and ``M4`` across their boxes. The integration
notes, section 9.2, give the free tracks and their cause for every group.

Release 1.3 used eight spares of release 1.2, in the two groups nearest the
result queue, for the trigger rule of section 2.4. Each queue entry took an
inverter for its overflow flag and an AO21 or AO32 that adds the flag to the
trigger's next state. Release 2.0 synthesizes that rule with the rest of the
logic. Release 3.1 used 13 spare cells of F13 in three groups, and four gates
that the change freed, listed in the release history, section 5.1. Releases
4.0 to 4.2 synthesize that logic as well, so every spare of F15 is free, and
the spare view lists the pool of each group.

9.2 Compact outline
-------------------

``ibiza_gnn_compact`` is an area-recovery derivative of the block. It lays
out the netlist of ``ibiza_gnn`` under the same mode constraints, clock, port
budgets and limits, with the same pin edges and pin order, on a die of at most
49,145 um2, 10% below the frozen die of 54,606 um2. Its core is twice as wide
as tall. The core height is a multiple of 2.16 um, the common step of the rows
(0.27 um) and the macro pin tracks (0.048 um), and the width a multiple of
0.432 um (eight sites of 0.054 um). The largest such core under the goal is
306.72 x 153.36 um (71 steps of 2.16 um), and the die, with the 2.16 um
margin, 311.04 x 157.68 um (49,044.8 um2). The next step, a core of
311.04 x 155.52 um, gives a die of 50,407 um2.

The outlines are compared in the following table. Cells and macros are those
of the current netlist (84,921 cells of 11,829.5 um2 and 16 macros of
21,598.0 um2, counted from their LEF sizes by the floorplan stage). The
standard-cell density is the cell area over the row area that the macro halos
leave.

=========================================  ===============  ==========================
Figure                                     ``ibiza_gnn``    ``ibiza_gnn_compact``
=========================================  ===============  ==========================
Die, um                                    328.32 x 166.32  311.04 x 157.68
Die area, um2                              54,606           49,045
Core, um                                   324.0 x 162.0    306.72 x 153.36
Core area, um2                             52,488           47,039
Starting utilization, setting              0.63             0.71
Starting utilization, current netlist      63.7%            71.1%
Row area outside macros and halos, um2     26,713           21,226 (A, B), 21,238 (C)
Standard-cell density, synthesized cells   44.3%            55.7%
Standard-cell density at F13's cell area   55.7%            70.1% (predicted)
=========================================  ===============  ==========================

9.2.1 Why the row does not fit
..............................

The row of ``ibiza_gnn`` needs three tall pairs at a pitch of 45.792 um and
two bank pairs at 88.56 um, 314.5 um of the 306.72 um core before the east
zone. A bank pair channel needs only its slots: 2.5 um from the macro, two
flops of 1.35 um at a 3.5 um pitch, so 7.35 um on each side and a channel of
15 um. That gives a bank pair pitch of 83.808 um and back 9.5 um, and the row
would still need 303.0 um of macros and halos, which leaves 1.7 um for the east
zone. The west pin channels of 10 um hold the wrapper registers of the tall
macros and cannot shrink. Two full bank rows in 153.36 um also leave a lane
band of 55.0 um instead of 63.7 um, and that band held 93% of the global-route
overflow of F9 ("Ibiza-GNN: routing congestion of F9", section 3).

The arrangements below therefore take a tall pair out of the west. A column
holds at most one tall pair with the neighbor lists (107.6 um with the halo),
or one bank pair over one tall pair (46.8 + 2 + 84 = 132.8 um), or two bank
pairs with the band between them. Eight banks need two bank pair columns of
83.808 um in every arrangement, since one row of four pairs needs 335 um.

9.2.2 Data flow and arrangements
................................

The data flow is that of section 9. Pixels enter at the middle of the west
edge, ``graph_builder`` writes the pixel maps, the neighbor lists and the input
features, and ``config_loader`` writes the weights. The lanes read operands
from the feature memory and write their updates back, write projections into
the banks and gather from them, and take one weight column per cycle from the
broadcast, whose head register (``west_q``) sits at the weight pins. After
layer 3 ``pool`` takes the words written to the feature memory
(``feat_wdata``), and the scores leave through the
output head and result queue at the east edge. The lanes and banks must share
one band, the maps and neighbor lists must stay by ``stream_in``, and the
tall pair that leaves the west is the one whose other end is nearest the band.

The three arrangements are given in the following table. Each is selected by
the setting ``macro_arrangement`` of the outline file, which the environment
variable ``MACRO_ARRANGEMENT`` overrides for a trial.

====  ========================  ==============================================================
Name  Setting                   Arrangement
====  ========================  ==============================================================
A     ``weights_east``          Maps, neighbor lists and features in two west columns as in
                                ``ibiza_gnn``. Two bank columns with four banks north and four
                                south of the band. The weight pair at the east end of the
                                band, with the broadcast head and the east zone over it.
B     ``features_east``         As A, with the weights in the west and the features at the
                                east end of the band, under the east zone.
C     ``banks_over_memories``   Maps over the neighbor lists in one west column. Six banks in
                                the north row, over the features and weights and over banks
                                6 and 7, which stand alone in the south row. The band starts
                                east of the weights.
====  ========================  ==============================================================

A is the first arrangement to be judged. It keeps the west of ``ibiza_gnn``
where the graph is built and read, and moves the memory with the fewest
writes from the west. The weights are written only by configuration packets,
and one weight column a cycle feeds every lane from the broadcast head, which
works as well from the east end of the band as from the west. The output
head, which takes the output weights from the broadcast (``head_word``), sits
beside them in the east zone. The cost is the write port of the weights
(128 data bits, 8 address bits and the enables) from ``config_loader`` across
the die, a single-cycle path of about 200 um.

B keeps the configuration path short and moves the feature memory instead.
``pool`` takes layer 3's updates from the write port of the feature memory,
so both lie at the east end of the band, by the output units. The cost is the input
feature writes of ``graph_builder`` (128 data bits) across the die, on every
pixel of the read-in.

C keeps all memories that ``graph_builder`` and ``config_loader`` write in the
west, as ``ibiza_gnn`` does, and the broadcast head at the west end of the
band. It trades the band's width for room under it: only banks 6 and 7 stand
south of the band, and a free block of 74.4 x 46.8 um lies under its west half
for the gather and bank write logic. Banks 0 to 3 stand over the features and
weights, and their read data reach the crossbar through the 17.8 um gap above
those macros.

C also stretches the crossbar. Its longest reach, from the read data
registers of banks 0 and 1 (x about 83 to 90 um) to the gather word registers
of column 15 (about 288 um), is 198 to 205 um, against about 135 um in
``ibiza_gnn`` and 126 um in A. The crossbar class held +16.1 ps in F13 with
70.9 ps of wire on its worst path, so at the same delay per um the longer
reach costs about 37 ps and leaves about -21 ps. The gather cannot take
another stage within its five edges (section 7.3), so C is kept only if the
path table of its first trial shows the crossbar class at 0 ps or above.

9.2.3 Macro places
..................

The macro places are given in the following tables, in core coordinates (the
core origin is at 2.16, 2.16 um of the die), for the lower left corner of each
macro. Pairs face across their channel as in ``ibiza_gnn``. A pair in the
south row is flipped so that its read data face north, and lifted 0.024 um to
bring its pins onto the M4 tracks. Every pair pitch includes one halo of 2 um,
since halos may overlap.

The places of arrangement A are given in the following table. B is A with the
features and the weights exchanged.

===============================  =====================  ==========  =========
Macros                           x, um                  y, um       Orient
===============================  =====================  ==========  =========
Pixel maps 0, 1                  0.000, 26.720          69.120      MY, R0
Neighbor lists 0, 1              45.792, 72.512         131.760     MY, R0
Features 0, 1                    45.792, 72.512         0.024       R180, MX
Banks 0, 1                       91.584, 139.834        105.840     MY, R0
Banks 2, 3                       175.392, 223.642       105.840     MY, R0
Banks 4, 5                       91.584, 139.834        0.024       R180, MX
Banks 6, 7                       175.392, 223.642       0.024       R180, MX
Weights 0, 1                     259.200, 285.920       0.024       R180, MX
===============================  =====================  ==========  =========

The places of arrangement C are given in the following table.

===============================  =====================  ==========  =========
Macros                           x, um                  y, um       Orient
===============================  =====================  ==========  =========
Pixel maps 0, 1                  0.000, 26.720          69.120      MY, R0
Neighbor lists 0, 1              0.000, 26.720          0.024       R180, MX
Banks 0, 1                       45.792, 94.042         105.840     MY, R0
Banks 2, 3                       129.600, 177.850       105.840     MY, R0
Banks 4, 5                       213.408, 261.658       105.840     MY, R0
Features 0, 1                    45.792, 72.512         0.024       R180, MX
Weights 0, 1                     91.584, 118.304        0.024       R180, MX
Banks 6, 7                       213.408, 261.658       0.024       R180, MX
===============================  =====================  ==========  =========

The channels and halos are given in the following table.

============================================  ===============  =====================
Space                                         ``ibiza_gnn``    ``ibiza_gnn_compact``
============================================  ===============  =====================
Macro halo                                    2.0 um           2.0 um
Tall pair channel                             10.0 um          10.0 um
Tall pair pitch                               45.792 um        45.792 um
Bank pair channel                             20.0 um          15.0 um
Bank pair pitch                               88.56 um         83.808 um
Rows between a tall pair and the banks over   none             17.8 um (C)
============================================  ===============  =====================

9.2.4 Zones
...........

The zones that the floorplan writes for the placement stages are given in the
following table, in core coordinates. The lane band is split into three lane
strips and 16 channel columns, with a write stripe of 16 slot rows for every
four banks on each of its edges, as in section 9. The east zone keeps the
800 um2 of ``ibiza_gnn``.

======================  ========================  ========================  ========================  ========================
Zone                    ``ibiza_gnn``             A                         B                         C
======================  ========================  ========================  ========================  ========================
Lane band, x            137.376 to 312.496        91.584 to 257.200         91.584 to 257.200         137.376 to 295.216
Lane band, y            48.824 to 112.480         48.824 to 103.840         48.824 to 103.840         48.824 to 103.840
Lane band, size         175.1 x 63.7 um           165.6 x 55.0 um           165.6 x 55.0 um           157.8 x 55.0 um
Lane band, area         11,146 um2                9,111 um2                 9,111 um2                 8,684 um2
Channel column          10.95 um                  10.35 um                  10.35 um                  9.87 um
Write stripes, N / S    4.32 / 4.32 um            4.32 / 4.32 um            4.32 / 4.32 um            6.48 / 2.16 um
Lane strip height       18.3 um                   15.5 um                   15.5 um                   15.5 um
Broadcast head          91.6 to 135.0, y 86.0     259.2 to 302.6, y 86.0    45.8 to 89.2, y 86.0      91.6 to 135.0, y 86.0
East zone               314.5 to 324.0,           259.2 to 306.7,           259.2 to 306.7,           297.2 to 306.7,
                        y 38.9 to 123.1           y 98.3 to 115.1           y 86.1 to 103.0           y 34.6 to 118.7
======================  ========================  ========================  ========================  ========================

Each broadcast head zone is 12 um deep. In C the band has no south banks over
x = 137.0 to 211.4 um, and the rows there reach down to the core edge.

9.2.5 Pins
..........

The pins keep the edge, layer, shape and order of ``ibiza_gnn``, and each
pin's place along its edge is scaled by the ratio of the die edges, on the
0.048 um track grid and at least two tracks from its neighbor. The pin spans
are given in the following table, in die coordinates.

======  ====  =====  =====================  =====================  ===========
Edge    Pins  Layer  ``ibiza_gnn``, um      Compact, um            Least gap
======  ====  =====  =====================  =====================  ===========
West    68    M4     y 53.196 to 93.132     y 50.412 to 88.332     0.096 um
East    67    M4     y 62.604 to 125.196    y 59.340 to 118.716    0.096 um
South   35    M5     x 1.068 to 308.940     x 1.020 to 292.668     0.096 um
======  ====  =====  =====================  =====================  ===========

9.2.6 Predicted figures
.......................

The figures of arrangement A are predicted against F13 in the following
table. The lane band congestion of F13 is counted from the first global route
of its rebuild (``5_1_congestion.rpt``), over the band of section 9. The
prediction scales the band's overflow with its lost area and horizontal
tracks, the wire length with the die's side, and the supply current density
with the core area. Power and IR drop rest on the typical-only SRAM views and
the 3 mW allowance per macro, so they are estimates. None of the compact
figures is measured.

======================================  ====================================  ======================================
Figure                                  F13 (``ibiza_gnn``)                   A (``ibiza_gnn_compact``), predicted
======================================  ====================================  ======================================
Lane band, first global route           249 gcells over, by 296 tracks        about 600 gcells, by 700 tracks
Worst gcell in the lane band            13 on 10 tracks (130%)                about 150%
Whole die, first global route           534 gcells over, by 616 tracks        about 900 gcells, by 1,050 tracks
Hold buffers, all / at macro inputs     6,237 / 1,411                         about 6,300 / 1,400
Wire length                             1.350e6 um                            about 1.31e6 um
Power, sustained workload at TT         102.9 mW (estimate)                   about 101.5 mW (estimate)
Static IR drop, VDD / VSS               1.73% / 1.66% (estimate)              about 1.9% / 1.8% (estimate)
======================================  ====================================  ======================================

The band of A has 14% fewer horizontal tracks than F13's band for the same
nets, so its overflow is expected to grow more than in proportion. The wire
length falls by the die's side (5.2%), less the weight write port across the
die (about 140 nets of 200 um). The hold buffers follow the clock skew and the
short scan paths, which the outline does not change. Power falls by the wire
capacitance only, since the allowance, the macros and the registers stay. The
grid keeps its pitches and carries the same current on 10% less area.

Only the floorplan stage has been run on the three arrangements. Every macro
lies within the core, no macro lies within another's halo, no macro is
turned, and all 6,046 signal pin shapes of the macros are on the M4 tracks.

9.2.7 Results
.............

After the predictions above were written, each arrangement was built through
the clock tree and judged at global route, as runs C1 to C3. Global route
overflowed in all three and stopped, so no arrangement reached detailed
routing, and none of the predicted figures of 9.2.6 could be measured beyond
the congestion. The router's figures are given in the following table, with
those of F14, the layout of ``ibiza_gnn`` for release 4.0.

=====================================  ==========  ==========  ==========  ==========
Figure                                 C1, A       C2, B       C3, C       F14
=====================================  ==========  ==========  ==========  ==========
Die over capacity, global route        50%         42%         54%         22%
Worst gcell demand                     185%        175%        294%        135%
Gcell edges short of free tracks       2,190       3,612       26,706      0
Nets across the worst area's edge      4,338       4,247       8,203       n/a
Tracks across that edge                3,791       3,780       6,461       n/a
=====================================  ==========  ==========  ==========  ==========

The prediction for A expected the overflow to grow more than in proportion to
the lost tracks, and it did: half the die asks for more than detailed routing
can fill, and 2,190 gcell edges have no free track, against none in F14. The
worst area of A and B is the west of the die from (0, 0) to (142.5, 157.7) um,
where ten macros stand and the nets that leave it outnumber its tracks by 14%
in A and 12% in B. The worst gcell of A lies at (93.5, 112.9) um, at the west
mouth of the lane band. C is the worst of the
three, with the middle column from (136.2, 0) to (223.4, 157.7) um short by
27%. Its crossbar budget (9.2.2) was not judged, because no path table could
be taken after its global route failed. B was run without wide spare groups,
since its wide group ``g052`` found no 8 clear ``M2`` rows.

``ibiza_gnn_compact`` is therefore not signed off. It has no routed layout and
no hand-off views. ``make signoff`` builds it to its placed database and runs
its configuration without the release bars, with every check that needs a
routed layout written down as pending with its reason. CI builds it through
the clock tree and runs the early sign-off on it. The router judged that each
arrangement would need a larger die, other macro places or more layers to
close.

10 Power and threshold voltage
==============================

Signals use M1 to M7. Standard-cell rails on M1 and M2 connect through straps
to an M8 and M9 mesh, with the block's supply pins on M9. Each macro's M4
supply pins reach the grid through straps over the macro. The static IR drop
must stay at or below 3% per rail with 3 mW per macro. SLVT cells may be at
most 35% of all cells, and LVT cells are free.

The grid is given in the following table. Each row holds one VDD and one VSS
strap per pitch.

==================  =====  ==========  ==========  ====================================
Grid                Layer  Width (um)  Pitch (um)  Reaches
==================  =====  ==========  ==========  ====================================
Core                M1/M2  0.018       0.54        cell rails
Core                M5     0.120       5.4         rails, through M2 to M5 via stacks
Core                M6     0.288       10.8        M5 straps
Core                M7     0.288       10.8        M6 straps
Core                M8     1.600       10.8        M7 straps
Core                M9     1.600       10.8        M8 mesh, block supply pins
Small SRAMs         M5     0.120       2.16        the macro's M4 supply pins
Small SRAMs         M6     0.288       2.16        M5 straps over the macro
Small SRAMs         M7     0.544       5.4         M6 straps, and M8 above
Large SRAMs         M5     0.120       5.4         M4 pins, core M6 above
==================  =====  ==========  ==========  ====================================

The neighbor-list macros draw as much current as the large SRAMs on a sixth
of their area, so they get their own dense M5 to M7 straps. With the core M6
and M7 straps 10 um away, their current ran sideways on thin straps, and the
drop there was 6.0% (sign-off run R2). The core M5 pitch is 5.4 um because the
macro halos cut the M5 straps beside the macros, and the flop columns in the
bank channels were otherwise 8 um from the nearest strap.

11 RTL freeze
=============

The RTL was frozen at commit ``12eea6f`` after the first full pass to
sign-off, and release 1.0 was signed off on it. From then on an RTL change
needs a reason from a report, a review or a failing test, and the reason is
given in its commit.

Release 1.1 changes the RTL once, at commit ``54bc62e``, to add the prescaled
sample of section 6.1, which the readout needs to measure the events that the
classifier rejects. The change touches ``config_loader``, ``result_queue`` and
the top level only, and it reaches the layout as a functional ECO on the final
database of release 1.0.

Release 1.2 changes no RTL. It adds spare cells to the final database of
release 1.1 (section 9.1).

Release 1.3 changes the RTL once, in ``result_queue``, so that an event flagged
overflow triggers unless it is unconfigured, for the reason given in section
2.4. The change adds one term to the trigger of each result queue entry, and it
reaches the layout as a metal-only ECO on the final database of release 1.2,
using its spare cells (section 9.1).

Release 2.0 changes the RTL once, in the three macro wrappers, to cut power.
The power breakdown of release 1.3 (run records, section 13) shows 62.9 mW of
the 154.9 mW in the macros' clock pins, which the macros' typical views
charge on every clock edge whether or not the macro is enabled. Each wrapper
now gates its macro's clock with its chip-enable register (section 5.1), and
``scan_en`` is connected to the wrappers for the gate's test enable. Nothing
else changes, and the ports behave exactly as in release 1.3,
cycle for cycle. Release 2.0 is laid out anew at the outline, pins and pin
order of release 1.3.

Release 3.0 changes no RTL. It closes the block at 666 ps (1.50 GHz) at SS.
The path table of release 2.0's layout timed at 666 ps (run records, section
14.1) shows 856 failing endpoints in 22 classes, the worst the gather
accumulate stage (edge 5 of section 7.3) at -27.6 ps, the lane MAC
accumulators at -26.5 ps, the crossbar into the gather word registers at
-19.1 ps and ``m_axis_tready`` into the east output registers at -19.8 ps.
Synthesis at 666 ps, timing repair with the scan flops free to be resized
and given another threshold voltage, and the layout flow close every class
without a change of logic, so every schedule figure of sections 7.2 to 7.5
stays as it is and the ports behave exactly as in release 2.0, cycle for
cycle. Release 3.0 is laid out anew at the outline, pins and pin order of
release 2.0.

Release 3.1 changes the RTL once, in ``result_queue``, so that decision beat 1
carries the compare in bit 34 (section 2.4). Before it, a readout counting the
events that the classifier rejects could not tell the compare of an event
whose trigger was forced, and close to a commit it could not recompute the
compare, because the decision does not name the event's set (design review,
section 5). Each entry's trigger register now keeps the compare, and the
trigger table is applied where the entry is read out (section 6.1). Every
other bit, the trigger and the sampled bit included, the latency, the order
of decisions, the flags and the sample count stay exactly as in release 3.0.
The change reaches the layout as a metal-only ECO on F13, the final database
of release 3.0, made of spare cells and rewiring alone (section 9.1).

In release 3.1 the checkout's RTL, reference model, testbench and cases
stayed at release 3.0, and the RTL and test changes were patches in ``eco/``,
which make applied to a copy of the design in the build folder, so that make
could still rebuild F13 from the RTL.

Release 4.0 changes the RTL once, in ``result_queue``, at commit ``0aadbcd``,
with the change of release 3.1, so that the compare of bit 34 is a register
path of its own instead of spare gates on F13. The metal fix had departed from
the rule that no net driven by ``m_axis_tready`` be a cut point, at a cost of
0.6 ps of setup margin (run records, section 15.1). The model, testbench and
cases carry it too, the patches and the copy are removed, and one case
(``forced``) is added. The ports behave exactly as in release 3.1, cycle for
cycle, which the port trace against the RTL of release 3.1 checks on every
cycle of every bench run. Release 4.0 is laid out anew at the outline, pin
shapes and pin order of release 3.1 (F14), and its netlist is also laid out on
the compact outline of section 9.2, which is not signed off.
``make release-3.0`` and ``make release-3.1`` rebuild F13 and E8 from their
release commits, and E8 is the start of the frozen check.
