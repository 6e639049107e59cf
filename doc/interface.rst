.. ==============================================================================
.. interface.rst
.. Ports, beat formats and ordering rules of ibiza_gnn
.. ==============================================================================

===================================
Ibiza-GNN: interface specification
===================================

1 Ports
=======

The block ``ibiza_gnn`` has the ports listed in the following table. Both
streams follow AXI4-Stream: a beat transfers in a cycle in which ``tvalid``
and ``tready`` are both high at the rising edge that ends it, and a source
holds its beat stable from the cycle in which it raises ``tvalid`` until the
beat transfers.

====================  =====  =====  =====  ===============================================
Port                  Dir    Width  Edge   Function
====================  =====  =====  =====  ===============================================
``clk``               in     1      south  clock, 666 ps at SS (1.50 GHz)
``rst_n``             in     1      south  reset, active low, asynchronous assertion
``scan_en``           in     1      south  scan shift enable, 0 in operation
``scan_in``           in     16     south  scan chain inputs
``scan_out``          out    16     south  scan chain outputs
``s_axis_tvalid``     in     1      west   input beat valid
``s_axis_tready``     out    1      west   input beat accepted
``s_axis_tdata``      in     64     west   input beat
``s_axis_tlast``      in     1      west   last beat of a packet
``s_axis_tuser``      in     1      west   configuration packet, on a first beat
``m_axis_tvalid``     out    1      east   decision beat valid
``m_axis_tready``     in     1      east   decision beat accepted
``m_axis_tdata``      out    64     east   decision beat
``m_axis_tlast``      out    1      east   second beat of a decision
====================  =====  =====  =====  ===============================================

The input stream is timed with an input delay of 285 ps and the output stream
with an output delay of 355 ps, both against the mean clock arrival at the
registers. In operation ``scan_en`` is 0 and ``scan_in`` is ignored. Every
output is driven from a register.

2 Packets on the input stream
=============================

The input stream carries packets, each ending with a beat whose
``s_axis_tlast`` is high. The value of ``s_axis_tuser`` on a packet's first
beat selects the packet kind, and is ignored on later beats. With
``s_axis_tuser`` low the packet is an event, and with it high a configuration
packet.

After every reset the block discards input beats up to and including the first
beat with ``s_axis_tlast`` high, because a source that was not reset may be in
the middle of a packet. A source that starts cleanly with the block must first
send one beat with ``s_axis_tlast`` high, which is discarded. Every discarded
beat is accepted (``s_axis_tready`` high) once the map clear after reset has
finished.

``s_axis_tready`` is low in the cycle after every accepted beat with
``s_axis_tlast`` high. Within an event the block accepts at most one pixel beat
every second cycle. A source must not rely on any other pattern of
``s_axis_tready``.

3 Event packets
===============

3.1 Beats
---------

The first beat of an event is its header and carries the event tag in bits
47:0. Bits 63:48 of the header are ignored. Each following beat carries one
pixel, laid out as in the following table. A header with ``s_axis_tlast`` high
is an event with no pixels.

=======  ==============================
Bits     Field
=======  ==============================
15:0     charge, unsigned
23:16    peak time, unsigned
31:24    axial q, valid 0 to 63
39:32    axial r, valid 0 to 63
63:40    ignored
=======  ==============================

3.2 Header admission
--------------------

A header is held (``s_axis_tready`` low while it is presented) until the
conditions of the specification, section 7.5, hold: its memory copy is free,
a decision entry is free, no accepted event waits to start its compute, and
the compute is idle or far enough through its event. The event takes the
configuration set in force in the cycle in which its header transfers. Pixel
beats of an admitted event are never held for longer than one cycle at a time.

3.3 Pixels
----------

The specification, section 4.1, gives which pixels become nodes. A dropped
pixel is still accepted. The rules are decided in arrival order, so a repeated
coordinate keeps the first pixel even when the two arrive two cycles apart and
fall in one pixel-map word.

4 Configuration packets
=======================

4.1 Opcodes
-----------

The first beat of a configuration packet carries its opcode in bits 63:56.
The packets are listed in the following table.

======  ===========  ===================  ============================================
Opcode  Name         Beats                First-beat fields
======  ===========  ===================  ============================================
0x01    weights      1 + 2 x count        bits 7:0 start word, bits 23:16 count
0x02    registers    3                    bits 15:0 threshold, int16, and bits 31:16
                                          prescale, unsigned
0x03    commit       1                    none
======  ===========  ===================  ============================================

A weights packet writes ``count`` consecutive 128-bit words into the shadow
weight memory, from ``start``. Word ``start + w`` takes bits 63:0 from beat
``1 + 2w`` and bits 127:64 from beat ``2 + 2w``, and is written when its second
beat transfers. The word formats are those of the specification, section 5.3.

A registers packet writes the shadow register set. Its second and third beats
carry one shift in the low five bits of each byte, as given in the following
table. The three upper bits of each byte are ignored.

====  ==========  ==========
Byte  Beat 2      Beat 3
====  ==========  ==========
0     in_shift    shift_u2
1     shift_n1    shift_n3
2     shift_s1    shift_s3
3     shift_m1    shift_m3
4     shift_u1    shift_u3
5     shift_n2    shift_pool
6     shift_s2    shift_out
7     shift_m2    (ignored)
====  ==========  ==========

A commit applies the rules of the specification, section 6. The prescale in
bits 31:16 of a registers packet's first beat sets the prescaled sample of the
specification, section 6.1. Release 1.0 ignored these bits, so a configuration
written for release 1.0 with them not 0 samples events under release 1.1.

4.2 Malformed packets
---------------------

A packet is well formed when its opcode is listed, its fields are in range
(``count`` from 1 and ``start + count`` at most 237), and ``s_axis_tlast`` is
high on exactly its last beat. The outcome of each malformed case is given in
the following table. Every case raises the configuration error flag.

======================================  =====================================================
Case                                    Outcome
======================================  =====================================================
Unknown opcode, count 0, range          every beat through ``s_axis_tlast`` accepted and
                                        discarded
``s_axis_tlast`` before the last beat   words whose two beats arrived are kept and count as
                                        written; registers (the prescale among them) and
                                        commit take no effect
No ``s_axis_tlast`` on the last beat    as if well formed up to that beat, and every further
                                        beat through ``s_axis_tlast`` discarded; registers and
                                        commit take no effect
Commit of an incomplete set             dropped, the set in force and the sample count are
                                        unchanged
======================================  =====================================================

The flag is held until the next event header transfers and is reported in that
event's decision.

5 Decisions
===========

Each event returns one decision of two beats, in input order, on the output
stream. The beats are laid out as in the following table.

=====  =======  =====================================================
Beat   Bits     Field
=====  =======  =====================================================
0      47:0     event tag
0      48       overflow: a pixel arrived with 128 nodes stored, and was dropped
0      49       dropped: a pixel out of range or at a repeated position
0      50       late: beat 0 first presented after its release cycle
0      51       unconfigured: no set committed when the header arrived
0      52       configuration error since the previous event header
0      63:53    0
1      15:0     score 0, int16
1      31:16    score 1, int16
1      32       trigger, as given below
1      33       sampled: kept by the prescaled sample
1      34       compare with the event's own set, before the trigger
                table, and 0 when unconfigured
1      47:35    0
1      63:48    compute cycles (specification, section 7.4)
=====  =======  =====================================================

``m_axis_tlast`` is high on beat 1 and low on beat 0. The release cycle of an
event is ``t + LATENCY``, where ``t`` is the cycle in which its last beat
transferred on the input. Beat 0 is presented from its release cycle if the
output is free then, and otherwise in the cycle after the previous decision's
beat 1 transfers. Beat 1 is presented in the cycle after beat 0 transfers.

The trigger is the classifier's compare (specification, section 2.4), except
in the cases given in the following table. The first row that applies sets it.

============================  =======
Decision                      Trigger
============================  =======
Unconfigured                  0
Overflow                      1
Sampled                       1
Any other                     compare
============================  =======

An overflow event triggers whatever the compare gives, because the classifier
saw only part of it (specification, section 2.4). The forced trigger leaves
``sampled`` at 0 unless the event is also sampled, and the compare, the
scores, the flags, the compute cycles and the release cycle are unchanged. An
overflow event is counted and sampled like any other.

Bit 34 carries the compare that the event's own configuration set gives,
before the table above forces the trigger, so the readout needs neither the
threshold nor the set to know it. An unconfigured event has bit 34 at 0. The
compare of an event without nodes and of an overflow event is given in the
specification, section 2.4.

An event was rejected by the classifier when bit 51 of beat 0 and bit 34 of
beat 1 are both 0, whatever bit 32 says. An overflow or sampled event with
compare 0 therefore counts as rejected although it triggers, and an
unconfigured event never counts. In release 3.0 bit 34 is always 0, so this
rule does not apply to it.

6 Requests on one resource
==========================

The outcome wherever two requests meet on one address or resource is given in
the following table.

=================================================  ==============================================================
Case                                               Outcome
=================================================  ==============================================================
Two lanes request the same node in one cycle       one read, granted to both, each adds it to its own sum
Two lanes request different nodes of one bank      the lower lane is granted, the other presents again next cycle;
                                                   the sums do not depend on the order
Two pixels in one map word, or one position twice  the read of the second sees the first's entry by forwarding;
                                                   a repeated position keeps the first pixel
A commit while events are in flight                events accepted before the commit keep their set; the set
                                                   swaps once none of them remains; configuration beats are
                                                   held from the commit until then
A second configuration straight after a commit     held until the swap, which needs no further event
An accepted commit while events are in flight      events accepted before the commit keep their sample numbers
                                                   and the old prescale; the next header is number 1 of the new
                                                   set
An overflow event across an accepted commit        it keeps its set and sample number, triggers, and carries the
                                                   compare of its own set in bit 34
A write into the old set after the swap            reaches no decision still waiting, because the compare is
                                                   taken before the swap and kept in the event's queue entry
Tail and result of one event in its queue entry    the entry is read out only after both have arrived, and the
                                                   trigger table is applied there from the entry's own flags
                                                   (specification, section 6.1), so the trigger takes the
                                                   event's own overflow flag
A header while its memory copy is busy             held until the copy's previous event finished compute and
                                                   map clear
A header while four decisions are waiting          held until the oldest decision's second beat transfers
Decision due while ``m_axis_tready`` is low        beat 0 stays presented; decisions due meanwhile wait in order
                                                   and carry the late flag
Events ending one cycle apart                      impossible: ``s_axis_tready`` is low in the cycle after every
                                                   last beat, so release cycles differ by at least two
=================================================  ==============================================================

7 Reset
=======

Reset acts on the whole block, which has one clock domain. ``rst_n`` must be
low for at least 8 clock cycles. Cycle f is the cycle whose closing edge
first samples ``rst_n`` low. The internal reset asserts in cycle f + 3 and
releases 3 cycles after ``rst_n`` rises. The ports are given in the following
table from cycle f + 3 to the end of the map clear after the internal reset
(256 cycles).

====================  =====================================================================
Port                  From cycle f + 3 to the end of the map clear
====================  =====================================================================
``s_axis_tready``     0; no beat is accepted
``m_axis_tvalid``     1 while an owed beat 1 is presented, then 0; decisions waiting are lost
``m_axis_tdata``      the owed beat 1, then 0
``m_axis_tlast``      1 while an owed beat 1 is presented, then 0
``scan_out``          scan state, not defined in operation
====================  =====================================================================

A decision whose beat 0 has transferred by cycle f + 2 owes its beat 1. That
beat, with its own data, is presented from the cycle after beat 0 transfers
and stays presented until it transfers, through the reset and the map clear
and after them for as long as ``m_axis_tready`` stays low. The output stream
is 0 after it, so a readout that was not reset with the block receives only
whole decisions. A beat 0 that has not transferred by cycle f + 2 is withdrawn
and its decision is lost.

A reset clears the configuration, the configuration error flag and the sample
count: no set is committed afterwards, and the shadow set counts as
unwritten. Events are then unconfigured and neither counted nor sampled until
the next accepted commit, and the first header after that commit is sample
number 1. The first input beats after reset are discarded through the first
``s_axis_tlast``, as section 2 says. A beat that a source presents in the
first cycle after the internal reset releases waits for the map clear and is
then accepted and discarded.

At power-up the registers hold random values until the reset acts, so the
ports are not defined before cycle f + 3 of the first reset, and
``s_axis_tready`` or ``m_axis_tvalid`` may be high then. A source must
present no beat and a readout must take no beat before that cycle, which a
power-on reset common to the block and its neighbors gives. A beat 1 is owed
only after the block has been out of reset for 4,095 cycles, which no decision
precedes. A random power-up state passes for an owed beat 1 only when that
count is also full, a chance of at most 3 in 4,096, and the state shows a
transferred beat 0. A readout that frames by ``m_axis_tlast`` should therefore
drop a beat 1 that it receives before any beat 0 after its own reset.
