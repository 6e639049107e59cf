.. ==============================================================================
.. integration.rst
.. Notes for the chip integration of ibiza_gnn
.. ==============================================================================

==============================
Ibiza-GNN: integration notes
==============================

1 Block
=======

``ibiza_gnn`` is delivered as one hard macro with one clock domain, ``clk``
at 666 ps (1.50 GHz) at the SS corner (0.63 V, 100 C). Its ports, beat formats
and reset behaviour are given in the interface specification, and its function
in the block specification. This is release 4.0 of the block.

Release 4.0 carries the compare bit of release 3.1 (decision beat 1, bit 34)
in its RTL, reference model, testbench and cases, and the block is laid out
anew from that RTL. Its final layout is F14, the layout of trial T28, at the
outline, signal pin shapes and pin order of release 3.1. Sign-off's frozen
check compares the ports, pins, pin order and outline of F14 with the final
DEF of release 3.1 (E8) and finds no change in any of them (R36). R36, the
whole sign-off of F14, ends in SIGNOFF PASS with 29 checks passed, DRC, LVS,
equivalence and the gate simulation among them. The netlist, placement,
clock tree and routing are new. Release 4.0 therefore takes the
place of release 3.1 with the same pins, supply stripes and port budgets, and
every other view must be taken again.

The one netlist is laid out on two outlines, which are given in the
following table. Only ``ibiza_gnn`` is signed off and delivered.
``ibiza_gnn_compact`` is an area-recovery derivative whose global route
overflowed in each of the three macro arrangements tried, so it has no routed
layout and no hand-off views (section 10).

=====================  ==================  ==================  ===========  ==============
Outline                Die                 Core                Starting     Status
                                                               utilization
=====================  ==================  ==================  ===========  ==============
``ibiza_gnn``          328.32 x 166.32 um  324.0 x 162.0 um    63.7%        signed off
``ibiza_gnn_compact``  311.04 x 157.68 um  306.72 x 153.36 um  71.1%        not signed off
=====================  ==================  ==================  ===========  ==============

The starting utilization is the cell and macro area of the netlist
(11,829.5 and 21,598.0 um2) over the core area, as the floorplan stage reports
it (F14 and C1). The figure of 63% belongs to ``ibiza_gnn``, whose outline
was sized at that utilization for release 1.0 and has been kept since. The
compact outline is set to 71%.

Figures in these notes are those of F14 and of its whole sign-off R36 unless
another run is named. Figures named with F13, R29, E8 or R32 belong to
releases 3.0 and 3.1 and are kept for comparison.

For the chip, the pins and the supply stripes of release 4.0 are those of
releases 3.1, 3.0 and 2.0, so the block takes its place in the floorplan
unchanged. Against release 3.1 the following items are new and must be taken
again:

- the layout, the netlist and the parasitics
- the Liberty views and the resolved constraints of every corner, built from
  F14 (section 2)
- the port slacks and the port buffers (section 4)
- the clock insertion delay and skew, with the east output registers clocked
  later than the mean (section 5)
- the power and IR drop figures (section 6)
- the scan chains, their order and inversions (section 7)
- the spare cell view and the free routing at the spare groups, with two wide
  groups by the result queue and the output stream (section 9)

A decision still leaves the block 12,000 cycles after the last beat of its
event. At 666 ps that is 7.99 us, against 8.51 us at the 709 ps of release
2.0. A readout that keeps each event's waveforms until its decision arrives
must be deep enough for this latency at the clock that the chip runs the block
at.

The function at the ports is that of release 3.1, cycle for cycle.
``make sim-port-trace`` runs the RTL of release 3.1, taken from its release
commit with its RTL patch, and the RTL of release 4.0 on the same testbench
and cases, and finds the ports equal on every cycle of all 12 bench runs
(1,931,923 cycles). Bit 34 of decision beat 1 carries the compare of the
event's own configuration set, taken before the trigger table, and 0 for an
unconfigured event (interface specification, section 5). Up to release 3.0
that bit is always 0. A readout counts an event as rejected by the classifier
when bits 51 and 34 are both 0, whatever the trigger in bit 32 gives.

Release 3.1 was the metal-only fix of release 3.0's layout F13, and its final
layout was run E8. It kept the outline, pins, pin order, placement, clock
tree and base layers of F13 and changed eight masks (``V1`` to ``M5``). Its
checkout kept the RTL of release 3.0, and its RTL, model, bench and case
changes were patches in ``eco/``, which make applied to a copy of the design
under ``build/``. Release 4.0 takes those changes into the sources and
removes the patches and the copy.

Release 3.0 is the 1.50 GHz grade of release 2.0. Its RTL is that of release
2.0, unchanged, so the ports behave as in release 2.0, cycle for cycle. It is
closed at 666 ps at SS instead of 709 ps, with the same clock uncertainty
(21 ps setup, 8 ps hold), the same derates of 5% and the same port budgets in
picoseconds. Its layout F13 was laid out anew at the outline, signal pin
shapes and pin order of release 2.0, which are those of release 1.3. The
pins of every layout at the frozen outline are taken from ``flow/pins.tsv``,
which ``flow/pin_table.py`` writes from the final DEF of release 1.3.

Synthesis and every repair of the layout work to 666 ps. Timing repair may
resize the scan flops among ``SDFHx1`` to ``SDFHx3`` and change their
threshold voltage. ``SDFHx4`` is barred because of its larger clock pin, which
made a leaf of such flops miss the skew limit in trial T17. The ECO stage
repairs hold to a margin of 14 ps, since sign-off read hold 4 to 5 ps below
the ECO stage's own figure (T16, and Q8 on T25). The 66 east output registers
are clocked about 20 ps after the mean arrival (section 5.1). Before every
repair the row segments under the held ``M2`` tracks of the spare groups are
closed, and a held track that blocks the only access to a pin is released by
the router (section 9.2).

The function of release 3.0 is that of releases 2.0 and 1.3. Release 2.0 clocks
each of the 16 SRAM macros through an ``ICGx8DC`` clock gate of its own,
enabled by the chip-enable register of the macro's wrapper, to cut power
(block specification, sections 5.1 and 8.1), with the ports cycle for cycle
as in release 1.3. From release 1.3, a decision whose overflow flag (beat 0,
bit 48) is set and whose unconfigured flag (bit 51) is not carries trigger 1
(interface specification, section 5). Up to release 3.0, a readout that
measures the events the classifier rejects must leave these decisions out, or
compute the compare again from the scores and the threshold. From release 3.1
it reads the compare in bit 34. From release 1.1, a registers packet
carries a 16-bit prescale in bits 31:16 of its first beat, and the decision of
a sampled event has ``sampled`` (bit 33 of beat 1) at 1 and its trigger at 1
(interface specification, sections 4.1 and 5). A configuration written for
release 1.0 with those bits not 0 samples events from release 1.1 on.

Releases 1.1 to 1.3 were changes to the final layout of release 1.0 (F9).
Release 1.1 added the prescaled sample as a functional ECO (E2), release 1.2
added 57 groups of spare cells (E4), and release 1.3 joined eight of those
spares to the result queue with new wires on ``M2`` and ``M3`` only (E7).
Release 2.0 synthesizes the RTL of release 1.3 with the macro clock gates and
lays it out from the start, so nothing of those ECOs, their kept wires or
their spare cells is left in it. Releases 3.0 and 4.0 are laid out from the
start as well. The RTL changes since the freeze are those of release 1.1
(commit ``54bc62e``), release 1.3 (``400a28e``), release 2.0 (``23dd19e``)
and release 4.0 (``0aadbcd``), which changes ``result_queue`` as the patch of
release 3.1 did. Release 3.0 changes no RTL, and its clock period moves in
commit ``eb6313e``.

The releases are given in the following table. Each is rebuilt from its
release commit by the Makefile and scripts of that commit. The DEFs of
releases 1.0 to 1.3 were checked byte for byte against those of their
release runs, and that of release 2.0 has the hash of its release run.
``make release-3.0`` and ``make release-3.1`` rebuild F13 and E8 from
``6605c74`` and ``b13a979`` and check each DEF against the SHA-256 of its
sign-off. E8 is the start of sign-off's frozen check. ``make final-verified``
checks that the DEF of F14 rebuilds byte for byte (SHA-256
``c5be327595a71596a7389c1687eb438a6090d98aa97b469d62efca13e7373670``), so
that no change made for the compact outline can move it unseen.

=======  ================  ===========  ==========================================================
Release  Commit            Sign-off     Change
=======  ================  ===========  ==========================================================
1.0      ``809cd80``       R6, R7       first layout (F9)
1.1      ``fdc98a8``       R11 to R13   prescaled sample trigger, a functional ECO on F9 (E2)
1.2      ``7fa0137``       R16 to R20   spare cells, an ECO on E2 (E4)
1.3      ``f92cb2a``       R21 to R23   overflow events trigger, a metal-only ECO on E4 (E7)
2.0      ``288d282``       R25 to R27   macro clock gates, laid out anew (F12)
3.0      ``6605c74``       R29 to R31   1.50 GHz grade at 666 ps, laid out anew (F13)
3.1      ``b13a979``       R32 to R35   compare bit, a metal-only ECO on F13 (E8)
4.0      (release commit)  R36          compare bit in the RTL, laid out anew (F14)
=======  ================  ===========  ==========================================================

The main figures are given in the following table. Power and IR drop are
estimates, because the SRAM macros have typical views only (section 11).

=======================================  ==================  ======
Figure                                   Value               Run
=======================================  ==================  ======
Die                                      328.32 x 166.32 um  R36
Core, 2.16 um inside the die edge        324.0 x 162.0 um    R36
Clock period at SS                       666 ps              R36
Setup slack, func mode at SS             +15.5 ps            R36
Hold slack, func mode at FF              +9.2 ps             R36
Power, sustained workload at TT          103.0 mW            R36
Static IR drop, VDD / VSS                1.40% / 1.26%       R36
Decision latency, 12,000 cycles          7.99 us             R36
Mean midpoint clock arrival, SS          297.9 ps            R36
Registers' mean late arrival, SS         320.2 ps            F14
Midpoint arrivals at SS, with macros     278.9 to 320.9 ps   F14
Skew of midpoint arrivals, SS            42.0 ps             F14
Spare groups, of which wide              57, 2               F14
Spare and tie cells                      855 and 114         F14
Spares used                              0                   F14
=======================================  ==================  ======

The worst setup path at SS runs from a start register of weight broadcast
column 2 (``u_core.u_weight_broadcast.g_column[2].start_q[1]``) into bit 21
of the accumulator of lane 1, column 2, and holds +15.5 ps. The path from
``m_axis_tready`` into the east output registers, the worst of releases 3.0
and 3.1 (+8.4 ps in R29 and +7.8 ps in R32), holds +19.8 ps, because those
registers are clocked later (section 5.1). The worst hold path at FF runs from
the west input ``s_axis_tdata[23]`` into its beat register and holds +9.2 ps.

The two clock arrivals of the table measure different things. The mean
midpoint arrival is taken midway between the early and the late arrival of
each register and averaged over the registers, and it is the reference of the
port budgets. The mean late arrival is the average of the late arrivals alone
(section 5.1).

Sign-off counts the port budgets from the clock pin of the register whose
midpoint arrival lies nearest the mean midpoint arrival over the registers,
and it finds that register on its own extraction of the layout. The registers
that R36 found are given in the following table, with the mean midpoint
arrival at each corner.

======  ==============================================================================  ========
Corner  Reference register (R36)                                                        Mean
======  ==============================================================================  ========
SS      ``u_core.u_weight_broadcast.west_q[3]$_DFF_P_``                                 297.9 ps
TT      ``u_core.u_gather_accumulate.g_lane[0].g_channel[12].sum_q[11]$_DFFE_PP_``      224.0 ps
FF      ``u_core.g_lane[0].u_lane.g_column[14].u_mac.product_q[14]$_DFF_P_``            182.6 ps
======  ==============================================================================  ========

The hand-off constraints resolve the same rule on the parasitics of the routed
database (section 2). On F13 the two picks differed and moved the port slacks
by up to 2.6 ps (TT). On F14 the hand-off constraints pick
``g_copy[0].u_features.rdata[65]`` at SS,
``u_core.u_gather_accumulate.g_lane[0].g_channel[5].sum_q[4]`` at TT and
``u_core.u_weight_broadcast.tag_q2[8]`` at FF, so they differ from sign-off's
picks again, and the port slacks of the two were not compared register by
register (section 11).

2 Hand-off views
================

The views are built from the routed database of ``ibiza_gnn`` by
``make final views`` at 666 ps and stand under ``build/flow/``, as listed in
the following table. The compact outline has no routed layout, so no view is
built for it. The pins and the outline of F14 are those of release 3.1
(R36), so the abstract keeps its pins, and the Liberty views, the constraints
and every other view must be taken again. The views of F14 had not been built
when these notes were written, so no figure of them is given here, and the
figures of this section are those of F13. Release 3.1's own abstract equalled
that of release 3.0 apart from its comment line.

===============  ================================================  ==================================
View             File                                              Use
===============  ================================================  ==================================
Layout           ``6_final.gds``                                   chip assembly
Abstract         ``views/ibiza_gnn.lef``                           floorplan and routing
Timing           ``views/ibiza_gnn_ss.lib``, ``_tt.lib``,          setup at SS, typical, hold at FF
                 ``_ff.lib``
Netlist          ``views/ibiza_gnn.v``                             simulation, equivalence, flat STA
Parasitics       ``views/ibiza_gnn.spef``                          flat STA
Constraints      ``views/ibiza_gnn_func_ss.sdc``,                  flat STA, per mode and corner
                 ``_func_tt.sdc``, ``_func_ff.sdc``,
                 ``_shift_ss.sdc``, ``_shift_tt.sdc``,
                 ``_shift_ff.sdc``
Scan order       ``views/ibiza_gnn_scan_order.tsv``                test pattern generation
Scan chains      ``views/ibiza_gnn_scan_chains.tsv``               test pattern generation
Port table       ``views/ibiza_gnn_ports.tsv``                     top-level pin planning
Spare cells      ``views/ibiza_gnn_spares.tsv``                    metal-only fixes (section 9)
===============  ================================================  ==================================

Each Liberty view is written in a session of its own with one corner loaded,
from the functional constraints without the port driving cells, because the
top level adds its own drivers. Each output carries two ``rising_edge`` arcs,
and the one with ``sdf_cond`` holds the early times, as the file's header
comment states.

The constraints of the views are the mode constraints of the block with their
port budgets resolved. The sources ``constraints/func.sdc`` and
``constraints/shift.sdc`` take the budget reference from a Tcl procedure of
the sign-off installation, which a top-level timing tool does not have, so
they are not hand-off items. In each resolved file that procedure is replaced
by ``-reference_pin`` on the clock pin of the register whose midpoint arrival
lies nearest the mean at that corner (section 1), and the clock is always
propagated, so any STA tool can read them with the block netlist and SPEF.
The project's own check (``make check-handoff``) times the hand-off netlist
and SPEF in plain OpenSTA under each resolved file and under its source, and
compares the setup and hold slack of every port. On F13 they are equal in
both modes at all three corners (337 port slacks in func and 319 in shift,
largest difference 0.00 ps). On F14 they are equal too (337 port slacks in
func and 325 in shift at SS, TT and FF, largest difference 0.00 ps). The
check failed on a copy of the func SS file without the reference pin, with
334 differences (F13); that bad case was not run on F14.

The netlist leaves out the filler, decap and tap cells. It holds the 16 macro
clock gates and their clock drivers (section 5.3) and the 12 clock buffers of
the east output registers (section 5.1). The parasitics are those of the
routed database.

3 Pins
======

3.1 Signal pins
---------------

The streams leave the block on opposite edges, so that the block sits between
the cleaning stage to the west and the trigger distribution to the east. No
pin is on the north edge. The signal pins of F14, the same as those of
releases 1.3 to 3.1 (R36), are listed in the following table, with their
position along the edge from the south-west corner.

======  =====  ====  =============================================  ===================
Edge    Layer  Pins  Ports                                          Centres, um
======  =====  ====  =============================================  ===================
West    M4     68    ``s_axis_tdata[63:0]``, ``s_axis_tvalid``,     y 53.196 to 93.132
                     ``s_axis_tlast``, ``s_axis_tuser``,
                     ``s_axis_tready``
East    M4     67    ``m_axis_tdata[63:0]``, ``m_axis_tvalid``,     y 62.604 to 125.196
                     ``m_axis_tlast``, ``m_axis_tready``
South   M5     35    ``clk``, ``rst_n``, ``scan_en``,               x 1.068 to 308.940
                     ``scan_in[15:0]``, ``scan_out[15:0]``
======  =====  ====  =============================================  ===================

Every pin is a 0.024 um wide shape reaching 0.084 um into the die from its
edge. The pins are not on a regular pitch, because the pin placer of release
1.0 set each one near its logic within the edge's region, and every later
release keeps those places. Adjacent pins on every edge are at least
0.096 um apart (two 0.048 um tracks). ``clk`` is at x = 162.060 um, with
``rst_n`` and ``scan_en`` beside it at 160.236 and 160.332 um. Chain i has
``scan_in[i]`` and ``scan_out[i]`` in the i-th 20.52 um stretch of the south
edge from the west.

3.2 Supply pins
---------------

``VDD`` and ``VSS`` are each 30 vertical M9 stripes, 1.6 um wide and 162.018 um
long (y 2.151 to 164.169 um) at a pitch of 10.8 um (F14). The two rails
alternate, ``VSS`` from x = 3.36 um and ``VDD`` from x = 6.56 um. The top level
connects to them from above. Signals are routed on M2 to M7, and M8 and M9
carry only the power mesh. The obstructions of the abstract cover M1 to M9 over
the whole die, so no top-level wire may cross the block.

4 Budgets and port electrical
=============================

4.1 Budgets
-----------

The pin groups and their budgets are given in the following table. They are
those of release 2.0 in picoseconds. The outputs of every group are driven
from registers.

============================  =====  ========================  ========================
Pins                          Edge   Input delay               Output delay
============================  =====  ========================  ========================
``s_axis_*``                  west   285 ps                    285 ps
``m_axis_*``                  east   355 ps                    355 ps
``scan_in``, ``scan_out``     south  250 ps (func), 3 ns       250 ps (func), 3 ns
                                     (shift)                   (shift)
``clk``                       south  clock
``rst_n``                     south  asynchronous
``scan_en``                   south  constant per mode
============================  =====  ========================  ========================

Budgets count from the mean midpoint arrival of the clock at the registers,
taken midway between the early and the late arrival and averaged over every
register, which is 297.9 ps at SS, 224.0 ps at TT and 182.6 ps at FF in R36
(288.2, 217.5 and 179.0 ps for release 3.0 in R29). The reference register is
named in section 1. The minimum input and output delay is 0 for every group.
In the block's own timing every input is driven by a ``BUFx2_ASAP7_75t_L``
and every output loaded with 10 fF.

The sign-off slacks are given in the following table (R36). Setup and Hold
are the worst paths between registers and from the inputs, and Output setup
and Output hold the worst paths to an output.

============  ==========  ============  ==========  ===========
Mode, corner  Setup       Output setup  Hold        Output hold
============  ==========  ============  ==========  ===========
func, SS      +15.5 ps    +54.3 ps      +15.3 ps    +115.9 ps
func, FF      +127.7 ps   +160.0 ps     +9.2 ps     +60.6 ps
shift, SS     +6.709 ns   +6.672 ns     +15.3 ps    +115.9 ps
============  ==========  ============  ==========  ===========

At SS the worst setup path runs into a lane MAC accumulator (section 1), and
``m_axis_tready`` into the east output registers holds +19.8 ps
(``m_axis_tdata[3]``). At TT and FF the worst setup path runs from
``m_axis_tready`` into the output register of ``m_axis_tdata[4]``, with
+90.6 ps and +127.7 ps. The worst output setup path is at ``m_axis_tlast``.
The worst hold path at FF runs from ``s_axis_tdata[23]`` into
``u_stream_in.beat_data[23]`` (+9.2 ps), and at SS it runs on the scan input
between two registers of lane 1, column 2 (+15.3 ps). R36 reports the slack of
every endpoint, so the hold of every input is measured, and
``s_axis_tdata[23]`` is the worst of them.

Against the hand-off constraints of F13, the worst input setup slack at SS was
+5.4 ps at ``m_axis_tready``, 3.0 ps less than sign-off read, because the
hand-off timing uses the parasitics of the routed database instead of
sign-off's own extraction. The hand-off timing of F14 is not given here. The
top level must keep the arrival of ``m_axis_tready`` within its 355 ps, since
no other input comes as close to its budget.

The slacks of the last three releases are given in the following table. The
shift mode and the FF figures other than hold are not repeated.

======================  ==========  ==========  ==========
Slack                   3.0 (R29)   3.1 (R32)   4.0 (R36)
======================  ==========  ==========  ==========
Setup, func at SS       +8.4 ps     +7.8 ps     +15.5 ps
Setup, func at TT       +88.5 ps    +82.5 ps    +90.6 ps
Output setup, func, SS  +64.0 ps    +48.2 ps    +54.3 ps
Hold, func at SS        +20.2 ps    +20.2 ps    +15.3 ps
Hold, func at FF        +8.7 ps     +8.7 ps     +9.2 ps
======================  ==========  ==========  ==========

In release 3.1 the worst setup path at SS ran from ``m_axis_tready`` through
the spare ``BUFx4`` of group ``g057``, a 57 um wire and the spare ``NOR2`` and
``OR2`` of group ``g056`` into the output register of ``m_axis_tdata[34]``
(+7.817 ps). In release 4.0 bit 34 is a plain register path like the other
decision bits, and the east output registers are clocked later, so the class
of ``m_axis_tready`` no longer binds.

4.2 Pin capacitance and drive
-----------------------------

Every port's net holds one buffer, which is the only load of an input
and the only driver of an output. The buffer of each group is given in the
following table, as the final netlist of F14 holds it.

=================  ====  ====  ====================================================
Ports              Dir   Pins  Buffer (count)
=================  ====  ====  ====================================================
``clk``            in    1     BUFx12_ASAP7_75t_SL
``rst_n``          in    1     BUFx2_ASAP7_75t_R
``scan_en``        in    1     BUFx2_ASAP7_75t_R
``scan_in``        in    16    BUFx2_ASAP7_75t_R (15), BUFx3_ASAP7_75t_R (1)
``s_axis_tdata``   in    64    BUFx2_ASAP7_75t_R/L (56/2), BUFx3/x4_ASAP7_75t_R (5/1)
``s_axis_tvalid``  in    1     BUFx2_ASAP7_75t_L
``s_axis_tlast``   in    1     BUFx3_ASAP7_75t_R
``s_axis_tuser``   in    1     BUFx2_ASAP7_75t_SL
``m_axis_tready``  in    1     BUFx6f_ASAP7_75t_SL
``s_axis_tready``  out   1     BUFx2_ASAP7_75t_L
``m_axis_tdata``   out   64    BUFx2_ASAP7_75t_L/SL/R (58/4/2)
``m_axis_tvalid``  out   1     BUFx2_ASAP7_75t_SL
``m_axis_tlast``   out   1     BUFx2_ASAP7_75t_SL
``scan_out``       out   16    BUFx2_ASAP7_75t_R/L (9/7)
=================  ====  ====  ====================================================

Every output is therefore driven with the strength of a BUFx2. The pin
capacitance of an input is that of its buffer and wire, and that of an output
the block's own wire at the pin, which adds to the top level's load. Both are
written to the Liberty views, and those of F14 were not built for these notes.
In the views of F13 the inputs took 0.66 to 9.64 fF and the outputs 0.17 to
2.94 fF at SS, every output was limited to 92.16 fF and 320 ps, and the inputs
carried a max_transition of 302.9 to 319.9 ps and no max_capacitance.

The port table ``views/ibiza_gnn_ports.tsv`` holds these figures for every
group, with the pin span, spacing and shape and the Liberty arcs. It is
written by ``flow/port_figures.py`` from the LEF view, the Liberty views and
the netlist, which stops on a missing file, an unparsed line or ports that
differ between the views. It stopped so on a copy of the LEF with a misspelt
keyword, on a Liberty view with an unparsed line, on a netlist connection
without its dot and on a missing netlist.

5 Clock and reset
=================

5.1 Clock
---------

The clock tree is built inside the block from the south ``clk`` pin and
reaches the 16,034 registers, the 34 clock gates of the register groups and
the 16 macro clock gates, which clock the 16 macro pins. The clock arrivals
at its sinks are given in the following table (F14). They are the late
arrivals of a rising edge at ``clk``, driven by the constraints'
``BUFx2_ASAP7_75t_L``, with their derates of 1.05 late and 0.95 early applied
and no uncertainty.

======  =================  ======  ========  ========  ========
Corner  Sinks              Count   Earliest  Mean      Latest
======  =================  ======  ========  ========  ========
SS      registers          16,034  298.3 ps  320.2 ps  344.5 ps
SS      macros             16      298.6 ps  305.9 ps  321.7 ps
SS      macro clock gates  16      262.0 ps  269.3 ps  282.7 ps
SS      other clock gates  34      154.3 ps  207.2 ps  235.8 ps
TT      registers          16,034  222.0 ps  240.0 ps  260.4 ps
TT      macros             16      222.2 ps  229.8 ps  242.0 ps
TT      macro clock gates  16      197.3 ps  204.0 ps  214.6 ps
TT      other clock gates  34      114.8 ps  155.6 ps  177.4 ps
FF      registers          16,034  178.7 ps  194.8 ps  213.7 ps
FF      macros             16      178.4 ps  186.9 ps  197.3 ps
FF      macro clock gates  16      159.5 ps  167.4 ps  176.6 ps
FF      other clock gates  34      92.1 ps   126.3 ps  144.2 ps
======  =================  ======  ========  ========  ========

The mean of the registers in this table is their mean late arrival. The skew
is judged on the midpoint arrival instead, midway between the early and the
late arrival, because the port budgets count from the mean midpoint arrival
(section 4.1). The project's own check holds the midpoint arrival of every
register and macro within 33.3 ps of the registers' mean midpoint arrival at
SS, TT and FF. The midpoint figures of F14 are given in the following table.

======  ==================  ===========================  ==========  ==============
Corner  Mean midpoint       Midpoints, registers and     Skew        Farthest from
        arrival             macros                                   the mean
======  ==================  ===========================  ==========  ==============
SS      299.1 ps            278.9 to 320.9 ps            42.0 ps     21.7 ps
TT      224.5 ps            207.9 to 243.3 ps            35.4 ps     18.9 ps
FF      182.6 ps            167.6 to 200.2 ps            32.6 ps     17.6 ps
======  ==================  ===========================  ==========  ==============

At every corner the register farthest from the mean is an east output
register, which is clocked later on purpose, as given below. Sign-off reads
the mean midpoint arrival on its own extraction as 297.9 ps at SS, 224.0 ps at
TT and 182.6 ps at FF (R36). It checks the 104 port registers that the offset
below leaves held to the mean against the same limit of 33.3 ps, and the
farthest (``u_stream_in.beat_presented``) lies 10.8 ps from the mean at SS
(R36). The insertion delay reaches 344.5 ps at SS, 260.4 ps at TT and 213.7 ps
at FF, against a limit of 400 ps. The largest clock slew is 54.7 ps at SS,
44.3 ps at TT and 41.8 ps at FF, against a limit of 60 ps, and sign-off reads
40.2 ps at TT (R36). The mean early arrival at the registers is 278.0 ps at
SS, 208.9 ps at TT and 170.3 ps at FF (F14). Against release 3.0, the mean
midpoint arrival at SS is 10.7 ps later (288.4 ps in F13) and the mean late
arrival 11.5 ps later (308.7 ps in F13). The clock gates sit ahead of their
registers in the tree, so they are reached earlier. The sink and gate tables
are written by ``flow/clock_report.tcl`` for ``make check-clock``, which
checks them with ``checks/clock_tree.py``.

The 66 east output registers (``u_stream_out.m_axis_*``) are clocked later
than the mean. The east input budget of 355 ps counts from the mean midpoint
arrival, and ``m_axis_tready`` reaches these registers through its buffer
tree and their load enables, which made it the worst setup class of releases
3.0 and 3.1. After the tree is evened, the clock tree stage moves their clock
pins behind one more ``BUFx8_ASAP7_75t_SL`` on each of the 12 leaf nets that
clock them, placed at the mean of the registers' places. Their late arrival
then lies 22.1 ps after the registers' mean at SS, 17.5 ps at TT and 15.3 ps at
FF on average. Their midpoint arrivals lie 18.4 to 21.7 ps after the mean
midpoint arrival at SS, 12.5 to 18.9 ps at TT and 9.3 to 17.6 ps at FF, within
the skew limit (F14). The offset is declared to sign-off under
``[[timing.offset]]`` in ``signoff/ibiza_gnn.toml``. With it, sign-off setup
at SS went from +8.6 ps on the ``m_axis_tready`` class (Q9, trial T26) to
+14.9 ps on a lane MAC path (Q10, trial T27).

The Liberty views carry the tree as clock tree path arcs of ``clk``. On F13,
for a rising edge at zero input slew, these gave 248.0 ps (min) and 298.3 ps
(max) at SS, and 155.5 ps and 185.9 ps at FF. The arcs of F14 are not given
here, because its views were not built for these notes.

5.2 Reset
---------

``rst_n`` may be asserted and released at any time, because it enters a
two-flop synchronizer inside. It is timed only by a maximum delay of one period
from the pin to the first stage, with no hold check. It must be held low for at
least 8 clock cycles. The block accepts no input beat and presents no decision
from 3 cycles after ``rst_n`` falls until 256 cycles after the internal reset
releases. The macro clock gates take no reset, because their enable is a
wrapper register that the reset clears.

5.3 Macro clock gates
---------------------

Each macro's clock passes an ``ICGx8DC`` gate in its wrapper
(``macro_clock_gate``), whose enable is the wrapper's chip-enable register and
whose test enable is ``scan_en``, so the gate is open for the whole shift. The
tree builder does not balance these gates. Each gate stands beside its macro
and has a clock driver of its own (``macro_clock_driver_*``, a ``BUFx12``),
placed beside the driver of the leaf it stands in for and fed from that
driver's input net, so the macro is clocked with the registers. Sixteen of
the other 34 clock gates, which the tree builder hung on trunk nets among
buffers, have such a driver too (``gate_clock_driver_*``, F14). The late
arrival of the clock at each gate's input and at the macro's clock pin, in ps,
and the clock slew at the macro pin are given in the following table (F14).

===========================  =======  ======  =======  ======  =======  =======  =======
Macro wrapper                Gate SS  Pin SS  Gate FF  Pin FF  Slew SS  Slew TT  Slew FF
===========================  =======  ======  =======  ======  =======  =======  =======
``g_copy[0].u_features``     279.5    317.2   174.1    194.3   32.6     21.9     16.2
``g_copy[0].u_map``          275.4    312.6   171.2    191.2   32.5     21.8     16.1
``g_copy[0].u_neighbors``    263.3    299.2   162.8    181.9   32.4     21.7     16.0
``g_copy[1].u_features``     282.7    321.7   176.6    197.3   32.9     22.1     16.3
``g_copy[1].u_map``          274.8    311.8   170.8    190.6   32.5     21.8     16.1
``g_copy[1].u_neighbors``    262.9    298.7   162.3    181.5   32.6     21.9     16.3
``g_set[0].u_weights``       272.4    307.9   168.4    187.3   32.5     21.7     16.1
``g_set[1].u_weights``       272.1    307.4   168.2    187.0   32.4     21.6     16.0
``u_core.g_bank[0].u_bank``  263.1    300.0   163.7    183.4   32.7     21.9     16.3
``u_core.g_bank[1].u_bank``  263.6    300.7   164.0    183.9   33.0     22.1     16.4
``u_core.g_bank[2].u_bank``  274.6    311.7   173.3    193.2   32.8     22.0     16.3
``u_core.g_bank[3].u_bank``  272.7    309.2   172.0    191.5   32.8     22.1     16.4
``u_core.g_bank[4].u_bank``  263.8    299.4   159.5    178.4   32.6     21.8     16.1
``u_core.g_bank[5].u_bank``  264.1    300.1   159.8    178.8   32.8     22.1     16.4
``u_core.g_bank[6].u_bank``  262.0    298.6   165.4    184.9   32.7     21.9     16.2
``u_core.g_bank[7].u_bank``  262.2    298.9   165.5    185.1   32.8     22.1     16.4
===========================  =======  ======  =======  ======  =======  =======  =======

The gate and its wire add 35.3 to 39.0 ps at SS and 18.8 to 20.7 ps at FF. The
midpoint arrivals of the macro pins lie between 19.7 ps ahead of and 2.1 ps
after the registers' mean midpoint arrival at SS, within the skew limit, and
their slew is at most 33.0 ps at SS against the limit of 60 ps. The slack of
each gate's enable against its clock is given in the following table (F14).

======  ===================  ===================
Corner  Enable setup slack   Enable hold slack
======  ===================  ===================
SS      +224.2 to +363.1 ps  +173.9 to +251.8 ps
TT      +370.2 to +457.5 ps  +116.5 to +167.5 ps
FF      +448.6 to +507.6 ps  +82.0 to +118.4 ps
======  ===================  ===================

The least enable setup slack at SS is that of the gate of feature memory 1
(``g_copy[1].u_features``), and every other gate keeps more than +260 ps.

6 Power and IR drop
===================

The power is taken by sign-off at TT (0.7 V, 25 C) over the sustained
workload, a 54.5 us run in the func mode at 666 ps. It is an estimate, because
the SRAM macros have typical views only and take the sign-off allowance of
3 mW each (section 11). The figures of release 2.0 (R25), release 3.0 (R29)
and release 4.0 (R36) are given in the following table. Release 3.1 drew
102.9 mW in R32, the total of R29 within 0.1 mW.

===============================  ===========  ===========  ===========
Group                            2.0 (R25)    3.0 (R29)    4.0 (R36)
===============================  ===========  ===========  ===========
SRAM macros                      55.8 mW      56.1 mW      56.1 mW
Registers                        20.9 mW      22.5 mW      22.5 mW
Combinational cells              13.8 mW      14.9 mW      14.8 mW
Clock tree                       8.8 mW       9.4 mW       9.5 mW
Total                            99.3 mW      102.9 mW     103.0 mW
of which leakage                 2.3 mW       2.3 mW       2.3 mW
===============================  ===========  ===========  ===========

Release 4.0 draws 0.1 mW more than release 3.0, within the limit of 110 mW.
Its clock tree takes 0.1 mW more, with the 12 clock buffers of the east
output registers among its cells. The macro part split and the idle power
below are those of releases 2.0 and 3.0, and they were not taken on F14.

Against release 2.0, the workload runs the same cycles in 6.1% less time, so
the dynamic power rises. The total rises by 3.6 mW (3.6%), against 103 mW
predicted before the run, and stays under the limit of 110 mW. The registers,
the clock tree and the combinational cells rise by 7.4%, 6.2% and 8.4%, about
the ratio of the periods (6.5%), with the larger cells that repair chose for
666 ps on top. The macro power is split by ``flow/power_breakdown.py``
(``make power-breakdown``) from sign-off's per-instance table and the macro
accesses of the workload run, as the following table gives for the 16 macros together.
The clock pin part is the Liberty energy of the clock pin for each clock edge
that reaches the macro, the access part the rest of the macro's internal
power, and the allowance the fixed 3 mW per macro of the sign-off limits.

===============================  ===========  ===========
Macro part                       2.0 (R25)    3.0 (R29)
===============================  ===========  ===========
Clock pin                        5.59 mW      5.95 mW
Access                           0.01 mW      0.02 mW
Output nets                      0.09 mW      0.09 mW
Leakage                          2.06 mW      2.06 mW
Allowance, 16 x 3 mW             48.00 mW     48.00 mW
Total                            55.75 mW     56.11 mW
===============================  ===========  ===========

A macro's clock pin part follows the share of cycles on which it is accessed,
and at 666 ps it rises with the ratio of the periods. It is 0.09 to 0.10 mW
for the projection banks (2.1% to 2.5% of the cycles), 0.18 to 0.32 mW for the
maps, features and neighbor lists, 0 for the idle weight set and 3.70 mW for
the weight set in use (91.6%). Without the gates, every macro's clock pin
would take 4.04 mW at 666 ps, so the gates save 58.68 mW (R29).

The saving rests on the kit's typical SRAM views, which charge the clock
pin's energy on every clock edge whether the macro is enabled or not. A
compiled SRAM that stops its own internal clock while its chip enable is low
draws little on those edges already, so gating its clock would gain much less
than the 59 mW given here. The figure must be taken again with the views of
the SRAM that the chip uses.

The activity is taken from a simulation without cell delays, so glitch power
is left out.

The idle power was reported, not signed off, by ``flow/power_idle.tcl``
(``make power-idle``) over 2,000 cycles after reset and the clear of the
pixel maps, with no input beat, at the period of each release. It uses the
final netlist and the TT parasitics of the sign-off run, R25 for release 2.0
and R29 for release 3.0. The figures are given in the following table.

===============================  ===========  ===========
Group                            2.0 (R25)    3.0 (R29)
===============================  ===========  ===========
SRAM macros, Liberty part        2.06 mW      2.06 mW
Registers                        14.68 mW     15.69 mW
Combinational cells              0.50 mW      0.58 mW
Clock tree                       6.47 mW      6.91 mW
Total, Liberty views             23.72 mW     25.23 mW
of which leakage                 2.36 mW      2.41 mW
Macro allowance, 16 x 3 mW       48.00 mW     48.00 mW
Total with allowance             71.72 mW     73.23 mW
===============================  ===========  ===========

An idle macro draws only its leakage. Most of the rest is the clock at the
registers that no clock gate stops, which rises with the clock rate.

The static IR drop with ideal supplies at the 30 M9 pin stripes of each rail
is given in the following table (R36). It is an estimate, as the power is.
Release 3.0 gave 1.73% on VDD and 1.66% on VSS (R29), and release 2.0 1.06%
and 1.17% (R25). The block's own drop is held to 3% per rail. The top level's
drop adds to it, so the chip budget must leave room for both.

======  ======  ========  ===================================================================
Rail    Drop    Voltage   Worst at
======  ======  ========  ===================================================================
VDD     1.40%   9.81 mV   ``g_copy[1].u_neighbors.wdata_q[1]$_DFFE_PP_`` (71.6, 141.8 um)
VSS     1.26%   8.83 mV   ``_109283_`` (118.1, 10.3 um)
======  ======  ========  ===================================================================

7 Scan
======

The block holds 16,034 scan flops on 16 chains, each from ``scan_in[i]`` to
``scan_out[i]``. ``scan_en`` at 1 shifts the chains and opens every clock
gate, the macro clock gates included, and it must be held at 0 in operation,
which the func constraints set by case analysis. The shift mode is timed at a
period of 10 ns with 3 ns budgets on every port.

The chains are stitched by location after global placement. The flops are
cut into 16 vertical stripes of equal count from west to east, and each chain
climbs the west half of its stripe and comes down the east half, so that it
starts and ends near its south pins. The scan flops are ``SDFH`` cells, which
have only a ``QN`` output, so every flop inverts. The chains traced from the
final netlist of F14 are given in the following table. A parity of 1 means that
``scan_out`` shows the complement of the bit shifted in at ``scan_in``.

=====  =====  ==========  ======
Chain  Flops  Inversions  Parity
=====  =====  ==========  ======
0      1,002  1,020       0
1      1,002  1,008       0
2      1,002  1,008       0
3      1,002  1,046       0
4      1,002  1,142       0
5      1,002  1,120       0
6      1,002  1,070       0
7      1,003  1,085       1
8      1,002  1,134       0
9      1,002  1,094       0
10     1,002  1,096       0
11     1,002  1,074       0
12     1,002  1,090       0
13     1,002  1,114       0
14     1,002  1,084       0
15     1,003  1,015       1
=====  =====  ==========  ======

Every chain of release 4.0 is new, with a new order of flops and new
inversion counts, so test patterns made for release 3.1 must be generated
again. The lengths and parities are those of releases 3.0 and 3.1. The 114
spare flops are on no chain, with ``SI``, ``SE`` and ``D`` tied low, and the
chain trace checks that none is on a chain.

The order file ``views/ibiza_gnn_scan_order.tsv`` lists every flop by chain
and position from ``scan_in``, with the parity of the inversions between
``scan_in`` and that flop. The chain file ``views/ibiza_gnn_scan_chains.tsv``
gives each chain's length, inversions and first and last flop. No chain ends
on the first stage of the reset synchronizer (F14).

8 Register slots
================

The slice script ``flow/slices.tcl`` places the registers of the datapath on
fixed slots before global placement, and marks them firm so that placement
keeps them there. The registers placed are given in the following table
(F14).

=========================================================  =========
Registers                                                  Count
=========================================================  =========
Bank wrapper read and write data, address and controls     4,168
MAC operands and accumulators, 3 lanes x 16 columns        1,440
Weight broadcast, per column                               1,152
Gather sums                                                960
Gather words                                               768
Total                                                      8,488
=========================================================  =========

The slots follow the data flow and the lanes' bit order. The lane band is cut
into one strip per lane, lane 0 to the south, and each strip into one column
per channel, channel 0 to the west. In each column the operand bits stand in
one stack and the accumulator bits in the stack 2 um east of it, least
significant bit lowest, with the gather word and sum on top of them. The
broadcast registers of a column stand in one stack east of the accumulators,
at the middle of the band, where they reach every lane alike. Each bank keeps
its read data, address and control registers in the rows of its channel beside
the macro pins, read data nearest the band, and its write data registers in a
stripe along the band edge, each under the column that feeds it.

The script reads the placement settings (``halo``, ``bank_slots_per_row``,
``bank_slot_pitch``, ``write_slots_per_row``), the zones that the floorplan
stage writes (``build/flow/zones.tcl``, which holds the lane band) and the
power grid database ``2_3_pdn.odb`` with its macros and taps. It writes
``3_1_slices.odb`` and the slot list ``build/flow/slots.tsv``. It runs as the
first step of ``make place``, and because each stage's hash includes the one
before, a changed floorplan or setting reruns it. It stops with an error if a
register kind, a lane column or one of the 8 banks is not found, so a renamed
register group stops the flow instead of being left to the placer.

Every scripted register must end within 2.0 um of its slot (``slot_tolerance``
in the placement settings). ``checks/slots.py`` measures this on a DEF against
the slot list, on the placed layout in ``make check-slots`` and on the final
one in ``make check-final``. The check reads the tolerance from the placement
settings. On the final layout of F14 all 8,488 registers stand on their slots
(the farthest is 0.000 um away), and the check passes.

9 Spare cells and metal-only fixes
==================================

The layout holds 57 groups of spare cells, so that a change of function can be
made in the metal layers alone. They are planned on the legal placement and
placed with the logic by ``flow/spares.tcl``, ahead of the clock tree and
routing. A group holds two scan flops (``SDFHx1``), three ``INVx1`` and one
``INVx2``, ``BUFx2`` and ``BUFx4``, two ``AO32``, ``AO21``, ``NAND2``,
``NOR2``, ``AND2`` and ``OR2``, with one low and one high tie cell. The block
specification, section 9.1, gives the mix and the placement of the groups.
The pool of F14 is given in the following table. Every spare and tie cell of
F14 is free.

===================  =========  ======  =====
Cell                 Threshold  Group   Pool
===================  =========  ======  =====
``SDFHx1``           RVT        2       114
``INVx1``            RVT        3       171
``INVx2``            RVT        1       57
``BUFx2``            RVT        1       57
``BUFx4``            LVT        1       57
``AO32x1``           RVT        2       114
``AO21x1``           RVT        1       57
``NAND2x1``          RVT        1       57
``NOR2x1``           RVT        1       57
``AND2x2``           RVT        1       57
``OR2x2``            RVT        1       57
Spares                          15      855
``TIELOx1``          LVT        1       57
``TIEHIx1``          LVT        1       57
===================  =========  ======  =====

Every logic cell lies within 25 um of a group's centre, and the farthest lies
23.72 um from one (``checks/spare_reach.py``, F14; 22.60 um in F13). The spare
plan counts each macro's clock gate at the macro's clock pin, where the clock
tree stage places it, because a map macro's gate and its hold buffers ended
25.4 um from the nearest group when the plan counted the gate where placement
had left it. The spares and tie cells are 969 cells, 0.90% of the 108,001
placed cells and 0.71% of the cell area (R36). The view
``views/ibiza_gnn_spares.tsv`` lists every spare and tie cell with its group,
the unit whose cells the group mostly serves, the group's centre, the cell
type, its threshold flavour, its place and its orientation, and for a spare
that a fix uses, the role ``used`` and the net that it drives. Release 4.0
reuses no logic gate as a spare and uses no spare, so the view of F14 lists
the 855 spares and 114 tie cells, none of them used.

Every spare input is tied to the low tie of its group through a short net
(``sparetie_gNNN_net``), and every spare output is open. A spare flop's clock
is tied low as well, so the spares load neither the clock tree nor any signal
net. The spares, the tie cells and the tie nets are marked dont_touch in the
database, which a repair must respect. A flow that reads only the DEF or the
netlist does not see that mark, and the prefixes ``spare_`` and ``sparetie_``
must then be kept from optimization by name.

A metal-only fix starts from the final database and the netlist of the new
RTL (``make metal``, as in releases 1.3 and 3.1, run records, sections 12 and
15), in this way.

1. The changed registers are found by comparing the synthesized netlist of
   the new RTL with the final netlist, and each changed cone is mapped onto
   the spare gates nearest the cells that it joins, with a spare inverter
   where a signal is needed in the other polarity. A constant takes the
   group's high tie, or stays on the low tie. A change that start cells can
   make with pins moved takes no spare, and release 3.1 chose its groups by
   the rules of section 9.4.
2. The chosen spares, their tie cells and tie nets lose their dont_touch mark
   while their pins are joined to the fix nets, and take it again after. No
   other mark, cell, fill cell or place may change, and the stage stops if
   one does.
3. A spare flop's clock is joined to the nearest clock leaf, and its ``SE``
   and ``SI`` stay tied low unless the new register must join a scan chain.
   The leaf's registers then arrive later by about 0.5 to 0.9 ps at SS for a
   flop beside them (trial T3), so that leaf must be timed again.
4. Every start wire stays where it is. A wire is cut back only from a pin that
   the fix frees, on the fix's own layers, and the new connections are routed
   on those layers with every other net held, so the router can move no other
   wire. The layers were ``V1`` to ``M3`` in release 1.3 and ``V1`` to ``M5``
   in release 3.1.
5. The fixed layout is compared with the start by sign-off's frozen check,
   with the base layers, pins, pin order, outline and clock tree kept, and by
   the project's own wire comparison (``make check-metal``).

9.1 Spares of release 1.3
-------------------------

Release 1.3 made its trigger change with eight spares of release 1.2, an
inverter for the overflow flag and an AO21 or AO32 for the trigger's next
state of each result queue entry, in the two groups of E4 nearest the queue.
Releases 2.0 to 4.0 synthesize that logic with the rest. The groups of each
layout are planned anew, and a group name of release 4.0 does not denote the
group of the same name in an earlier release.

9.2 Free routing
----------------

A fix is planned to reach its spares on ``M2`` and ``M3``. During routing,
one ``M2`` and one ``M3`` track across each group's box (12 um long, centred
on the group's cells) is held under an obstruction, which the final stage
removes. The groups by the result queue and the output stream are wide and
hold 8 tracks on each of ``M2``, ``M3`` and ``M4``, so that a fix of the
decision bits can reach multi-input spares there. A group is wide when it is
the nearest group of at least a fifth of the registers of ``u_queue`` or
``u_stream_out``. In F14 these are ``g053`` (149 of the 516 queue registers
and 23 of the 69 output stream registers) and ``g057`` (276 and 31).

The held tracks are chosen by ``flow/spare_tracks.py`` on the DEF written
after the clock tree, before routing, and listed in
``build/flow/spare_tracks.tsv``, from which ``flow/route.tcl`` creates the
obstructions. On each layer the track nearest the group's centre within 3 um
is taken, provided no macro, power, pin, blockage or placed cell shape blocks
it across the span. The span slides along its track only where no such track
is clear at the centre, and only as far as it still covers every cell of the
group. A wide group may take its tracks anywhere across its 10 um box, and its
``M2`` tracks avoid the cells of the ``m_axis_tready`` cone and the east
output registers whose cell families have ``M2`` pin shapes (69 such cells in
F14). A group with no such track on a layer gets no obstruction there, and
the table below gives the cause.

Before each timing repair, on global routes and on detailed routes, the row
segment under each held ``M2`` track is closed, so that no repair can bring
``M2`` pin shapes onto the track by resizing a cell (``SDFHx1``, ``XOR2x1``,
``NAND3x2`` and other sizes of a few families have them). The cells of those
families on the segment are marked dont_touch and FIRM, and the free sites
of the segment are covered by placement blockages. Other cells on it may
still be sized, so the ``m_axis_tready`` cone beside the wide groups keeps its
repair. The final stage lifts the marks and blockages before the fill. The
closed rows of F14 are given in the following table.

===========================  ========  ====  ============  ==========  ==========
Stage                        Segments  Rows  Cells marked  Blockages   Area
===========================  ========  ====  ============  ==========  ==========
Repair on global routes      59        53    170           363         68.1 um2
Repair on routes (ECO)       58        52    1 (169 kept)  383         68.7 um2
Final stage, lifted                          171           387
===========================  ========  ====  ============  ==========  ==========

Where a pin can be reached only across a held track, the router leaves a
short against the track's obstruction. The route stage then releases that
track, removes its obstruction and routes the design again, and it writes
the release into ``build/flow/spare_tracks_routed.tsv``, which the ECO stage
and the final checks read. In F14 the first detailed route left two shorts on
``M2``, both against the held ``M2`` track of ``g020`` at (114.367, 86.274) um.
That track was released, and the second route left no violation. The route
stage's DRC report, that of the ECO stage and the final DRC report of F14 are
empty.

In release 2.0 the ``M2`` track was taken from the middle of a row, where the
scan flops have pins and an obstruction on ``M2``, or across a macro, and the
held ``M2`` track was free after routing in only six groups (F12). On F14,
58 ``M2``, 71 ``M3`` and 16 ``M4`` tracks are held after the release. Of the
single groups, 38 ``M2`` and 54 ``M3`` tracks are held at the group's centre
and 4 and 1 with the span slid. The 8 tracks of ``g053`` are held at its
centre on every layer, and the ``M2`` and ``M4`` tracks of ``g057`` with its
box slid by 1.512 um. Thirteen groups hold no ``M2`` track, as given below.

The free tracks around each group were counted on the final DEF of F14 by
``make headroom`` (``flow/free_tracks.py``) over a 10 um box centred on the
group. A track is unblocked when it is clear of power, macro, pin, cell and
blockage shapes across the whole box, and free when it is also clear of
routed wires and vias, each within the spacing of a default-width wire. A
layer without a free track has its cause given as a macro where no track of
the box is unblocked, and as wires where unblocked tracks remain. The held
tracks were checked across their span on the same DEF, with the routed track
table. ``make headroom`` fails on a held track that is not free and on a wide
group with fewer than 8 free tracks on any of its layers. The counts and
causes are given in the following table. M2 and M3 give the free tracks
across the box, and Held M2 and Held M3 whether the held track is free after
routing, released or none where no track is held. For a wide group they give
its held tracks that are free.

========  =============  ===  ===  ===========  ===========  ===========================
Group     Centre (um)    M2   M3   Held M2      Held M3      Cause where none is free
========  =============  ===  ===  ===========  ===========  ===========================
``g001``  23.1, 2.6      162  255  free         free
``g002``  19.0, 65.0     35   55   free         free
``g003``  21.3, 87.2     0    47   none         free         M2 crosses a macro
``g004``  24.8, 127.3    0    82   none         free         M2 crosses a macro
``g005``  21.3, 144.9    0    56   none         free         M2 crosses a macro
``g006``  26.1, 82.9     0    24   none         free         M2 taken by wires
``g007``  37.0, 43.0     199  256  free         free
``g008``  48.0, 107.1    0    187  free         free         M2 crosses a macro
``g009``  48.7, 89.2     0    58   free         free         M2 crosses a macro
``g010``  67.4, 10.9     0    46   none         free         M2 crosses a macro
``g011``  67.2, 64.0     0    24   none         free         M2 crosses a macro
``g012``  67.3, 69.2     0    10   none         free         M2 crosses a macro
``g013``  62.5, 139.9    16   3    free         free
``g014``  70.7, 27.8     0    54   none         free         M2 crosses a macro
``g015``  67.7, 145.2    2    29   free         free
``g016``  71.7, 74.7     0    25   none         free         M2 crosses a macro
``g017``  79.0, 107.4    21   18   free         free
``g018``  99.1, 118.9    7    4    free         free
``g019``  115.2, 2.9     42   82   free         free
``g020``  114.1, 85.9    35   21   released     free
``g021``  115.0, 23.3    0    86   none         free         M2 crosses a macro
``g022``  115.1, 25.3    0    87   none         free         M2 crosses a macro
``g023``  114.9, 67.3    0    65   none         free         M2 crosses a macro
``g024``  119.1, 116.9   1    4    free         free
``g025``  131.1, 142.9   204  258  free         free
``g026``  149.0, 71.0    1    2    free         free
``g027``  149.3, 98.6    1    1    free         free
``g028``  159.4, 51.8    49   0    free         free         M3 crosses a macro
``g029``  167.0, 93.0    1    1    free         free
``g030``  168.8, 101.0   1    1    free         free
``g031``  180.7, 21.1    1    24   free         free
``g032``  185.0, 20.8    1    12   free         free
``g033``  180.8, 140.9   1    3    free         free
``g034``  183.1, 144.9   1    5    free         free
``g035``  186.6, 60.8    1    1    free         free
``g036``  195.0, 71.0    1    1    free         free
``g037``  195.1, 109.0   1    1    free         free
``g038``  211.3, 94.9    1    1    free         free
``g039``  225.2, 56.9    1    1    free         free
``g040``  222.9, 81.1    1    2    free         free
``g041``  239.2, 63.1    1    1    free         free
``g042``  235.0, 101.0   1    2    free         free
``g043``  264.8, 3.3     54   181  free         free
``g044``  259.1, 59.1    1    1    free         free
``g045``  262.8, 71.3    1    1    free         free
``g046``  267.0, 94.8    1    1    free         free
``g047``  266.9, 103.2   1    1    free         free
``g048``  271.0, 145.0   1    12   free         free
``g049``  276.9, 34.6    0    6    free         free         M2 crosses a macro
``g050``  274.4, 41.5    1    2    free         free
``g051``  276.2, 131.3   1    9    free         free
``g052``  298.9, 70.9    1    4    free         free
``g053``  305.1, 79.0    8    14   8 of 8 free  8 of 8 free
``g054``  304.7, 103.3   1    7    free         free
``g055``  317.3, 3.2     55   184  free         free
``g056``  321.2, 40.7    1    13   free         free
``g057``  319.1, 125.9   0    8    8 of 8 free  8 of 8 free  M2 crosses a macro
========  =============  ===  ===  ===========  ===========  ===========================

Every held track of F14 is free after routing: 58 of 58 on ``M2``, 71 of 71
on ``M3`` and 16 of 16 on ``M4``. In ``g008``, ``g009``, ``g028`` and
``g049`` every track of the box on one layer crosses a macro, and the held
track is free because its span was slid clear of it. The same holds on
``M2`` in ``g057``, whose box slid by 1.512 um along the ``M2`` and ``M4``
tracks. Across their own boxes, slid where they were, the wide groups keep
the free tracks of the following table.

========  =============  ===  ===  ===  ==========
Group     Centre (um)    M2   M3   M4   Slide (um)
========  =============  ===  ===  ===  ==========
``g053``  305.1, 79.0    8    14   10   0.000
``g057``  319.1, 125.9   8    8    8    1.512
========  =============  ===  ===  ===  ==========

Thirteen groups hold no ``M2`` track. In twelve of them (``g003`` to
``g006``, ``g010`` to ``g012``, ``g014``, ``g016`` and ``g021`` to ``g023``)
every ``M2`` track within 3 um of the centre crosses a macro, even with the
span slid by up to 5.7 um, and a fix there reaches its spares from the held
``M3`` track. In ``g020`` the held ``M2`` track was released, and its box
keeps 35 free ``M2`` tracks. Across the whole box, 41 groups have a free
``M2`` track and 56 a free ``M3`` track (42 and 55 on F13). In most groups of
the lane band the held ``M2`` track is the only free ``M2`` track of the box.
Counted over ``M2``, ``M4`` and ``M6``, every group has a horizontal track
free across its box, and over ``M3``, ``M5`` and ``M7`` a vertical one. The
worst is ``g036``, with one of each.

For the 21 groups in the lane band between the bank rows, the nearest group
outside the band with a horizontal track free across its box, and the
vertical layer with the most free tracks across the band group's own box, are
given in the following table. It is generated by ``flow/lane_routes.py`` from
the free-track counts of F14 (``build/flow/lane_routes.tsv``). Own free H
lists the horizontal layers on which the band group itself keeps a free
track, Rise and Free give the vertical layer to leave the box on and its free
tracks, Exit free H gives the free tracks of the exit group on each
horizontal layer, and the distance is the sum of the x and y offsets between
the two group centres.

========  ==========  ====  ====  ========  ===================  =============
Group     Own free H  Rise  Free  Exit      Exit free H          Distance (um)
========  ==========  ====  ====  ========  ===================  =============
``g026``  M2, M6      M7    54    ``g023``  M6 54                37.7
``g027``  M2          M7    49    ``g020``  M2 35, M4 9, M6 40   47.9
``g028``  M2, M4, M6  M7    106   ``g031``  M2 1, M4 2, M6 31    52.0
``g029``  M2          M7    7     ``g020``  M2 35, M4 9, M6 40   60.1
``g030``  M2          M7    10    ``g033``  M2 1, M6 5           51.9
``g035``  M2          M7    2     ``g032``  M2 1, M4 1, M6 21    41.6
``g036``  M2          M3    1     ``g032``  M2 1, M4 1, M6 21    60.2
``g037``  M2          M7    2     ``g033``  M2 1, M6 5           46.2
``g038``  M2          M7    10    ``g033``  M2 1, M6 5           76.5
``g039``  M2          M7    16    ``g049``  M6 10                73.9
``g040``  M2          M7    21    ``g032``  M2 1, M4 1, M6 21    98.3
``g041``  M2          M7    15    ``g049``  M6 10                66.0
``g042``  M2          M7    36    ``g051``  M2 1, M6 18          71.6
``g044``  M2          M7    36    ``g049``  M6 10                42.2
``g045``  M2          M7    15    ``g049``  M6 10                50.7
``g046``  M2          M7    10    ``g051``  M2 1, M6 18          45.8
``g047``  M2          M7    4     ``g051``  M2 1, M6 18          37.4
``g050``  M2, M6      M7    11    ``g049``  M6 10                9.3
``g052``  M2, M4, M6  M7    100   ``g056``  M2 1, M4 6, M6 54    52.5
``g053``  M2, M4, M6  M7    96    ``g056``  M2 1, M4 6, M6 54    54.4
``g054``  M2, M6      M7    106   ``g057``  M6 6                 37.1
========  ==========  ====  ====  ========  ===================  =============

Every band group keeps a horizontal track of its own, for which the exit is
only an alternative. ``M7`` is the layer to rise on in every band group but
``g036``, which has one free ``M3`` track. The exits keep 5 to 54 free tracks
on ``M6``, and the longest way out is 98.3 um, from ``g040`` to ``g032``.

9.3 Spares of release 3.1
-------------------------

This section records the fix of release 3.1 on F13 (E8). Release 4.0
synthesizes the same logic, so F14 uses no spare, and its groups of the same
names lie elsewhere.

The fix of release 3.1 changes the trigger registers of the four queue entries
and the output registers of ``m_axis_tdata[32]`` and ``m_axis_tdata[34]``. The
trigger registers and bit 32 are fixed with pins of start cells moved, and
take no spare (run records, section 15.1). Bit 34 joins the hold term of its
output register, because every select of that register's readout carries
``m_axis_tready``. The two hold pins of the register's ``AO221`` move to hold
OR taken and q OR taken, where taken is the AND of ``m_axis_tready``, beat 1
offered and the compare of the head entry. This needs 13 spares in three
groups. The head multiplexer of the four trigger registers stands in ``g057``
by the queue, its second level and the rest of the term in ``g056`` by the
output register, and one OR in ``g052``. The spares used are given in the
following table (``build/flow_3_1/metal_patch.tsv``), with the distance to the
farthest cell that each joins.

========  =================  ======================  ================================  ========================  ========
Group     Cell               Master                  Function                          Output net                Farthest
                                                                                                                 (um)
========  =================  ======================  ================================  ========================  ========
``g057``  ``spare_g057_3``   ``AO32x1_ASAP7_75t_R``  head multiplexer, entries 0, 1    ``eco31_head01_n``        63.9
``g057``  ``spare_g057_4``   ``AO32x1_ASAP7_75t_R``  head multiplexer, entries 2, 3    ``eco31_head23_n``        64.0
``g057``  ``spare_g057_11``  ``BUFx2_ASAP7_75t_R``   copy of head bit 1                ``eco31_head1_n``         63.9
``g057``  ``spare_g057_12``  ``INVx2_ASAP7_75t_R``   copy of valid                     ``eco31_valid_n``         76.0
``g057``  ``spare_g057_13``  ``INVx1_ASAP7_75t_R``   copy of last                      ``eco31_last``            75.9
``g057``  ``spare_g057_5``   ``BUFx4_ASAP7_75t_L``   copy of inverted m_axis_tready    ``eco31_ready_n``         64.2
``g056``  ``spare_g056_14``  ``INVx1_ASAP7_75t_R``   head bit 1                        ``eco31_head1``           63.9
``g056``  ``spare_g056_3``   ``AO32x1_ASAP7_75t_R``  head multiplexer, level 2         ``eco31_head_n``          64.0
``g056``  ``spare_g056_4``   ``AO32x1_ASAP7_75t_R``  beat 1 and head compare, as OR    ``eco31_beat1_head_n``    17.7
``g056``  ``spare_g056_8``   ``NOR2x1_ASAP7_75t_R``  taken                             ``eco31_taken``           64.2
``g056``  ``spare_g056_10``  ``OR2x2_ASAP7_75t_R``   hold OR taken                     ``eco31_hold_or_taken``   9.2
``g056``  ``spare_g056_6``   ``AO21x1_ASAP7_75t_R``  q OR taken, as OR                 ``eco31_q_or_taken``      10.4
``g052``  ``spare_g052_4``   ``AO32x1_ASAP7_75t_R``  beat 1 offered, as OR             ``eco31_beat1_n``         76.0
========  =================  ======================  ================================  ========================  ========

No tie cell is used. The unused inputs of the 13 spares stay on their
group's low tie, no input needs a high tie, and the tie nets of the three
groups are routed again whole. ``spare_g053_4`` is kept out of the choice
(``eco/avoid_spares.tsv``), because in the trial routes its ``B1`` and ``B2``
pins took two nets only with an ``M2`` end-of-line violation.

The held tracks and the free tracks of the three groups on F13 are given in
the following table. The held ``M2`` and ``M3`` tracks were free in all three,
and the free tracks are counted across the 10 um box on ``M2`` to ``M4``
together.

========  =============  ===========  ========  ========  ===============
Group     Centre (um)    Spares used  Held M2   Held M3   Free, M2 to M4
========  =============  ===========  ========  ========  ===============
``g057``  321.2, 126.2   6            free      free      3
``g056``  314.7, 69.1    6            free      free      9
``g052``  298.7, 70.9    1            free      free      14
========  =============  ===========  ========  ========  ===============

The spares left free in the three groups after release 3.1 are given in the
following table, with a group of F13 for comparison. The other 54 groups are
unchanged, so 842 of the 855 spares are free.

==========  ====  ====  ======  =====  =====  =====  =====  ====  ====  =====  ====  ====  ====
Group       Used  Free  SDFHx1  INVx1  INVx2  BUFx2  BUFx4  AO32  AO21  NAND2  NOR2  AND2  OR2
==========  ====  ====  ======  =====  =====  =====  =====  ====  ====  =====  ====  ====  ====
``g052``    1     14    2       3      1      1      1      1     1     1      1     1     1
``g056``    6     9     2       2      1      1      1      0     0     1      0     1     0
``g057``    6     9     2       2      0      0      0      0     1     1      1     1     1
any other   0     15    2       3      1      1      1      2     1     1      1     1     1
==========  ====  ====  ======  =====  =====  =====  =====  ====  ====  =====  ====  ====  ====

In E8 neither ``g056`` nor ``g057`` keeps an ``AO32``, and ``g057`` keeps no
buffer and no ``INVx2``, so a later fix of E8 by the queue or the output head
must reach further groups.

The metal stage's own wiring check accepts only the dead ends of cut nets and
the joints of its links. Nine dead ends remain in E8, all on ``_015603_``,
the trigger net of entry 0, on ``M5`` to ``M7`` at x 316.3 to 318.2 um and
y 126.3 to 129.2 um. They are the old branch to the bit 32 readout, whose
pins moved away, and the branch keeps its shapes.

9.4 Later metal fixes
---------------------

A metal-only fix of release 4.0 starts from F14. The fix of release 3.1 on
F13 showed how the groups must be used. Its spares by the queue lay in
``g057``, which kept 3 free tracks across its box on ``M2`` to ``M4``, and the
links of the ``m_axis_tlast`` and ``m_axis_tvalid`` nets walled in their pins.
``M2`` to ``M4`` left one violation there in each of three placements, and
only ``M2`` to ``M5`` routed clean, which doubled the masks of the fix from
four to eight. Spares in groups with 8 or more free tracks alone did route,
but the nets of the trigger registers then ran 50 to 77 um to the far groups,
with a slew of 350 to 438 ps against the limit of 320 ps, and a choice with
chains of small spares over that distance missed setup by 47 to 104 ps.

A later metal fix should therefore use the groups in the following way.

- A multi-input spare goes only to a group that keeps at least 8 free tracks
  across its box on the fix's layers. In F14 the wide groups ``g053`` and
  ``g057`` by the queue and the output stream hold 8 tracks on each of ``M2``
  to ``M4`` for this (section 9.2). A free track in the count does not
  guarantee pin access, because the count models no end-of-line or via rule
  (``spare_g053_4`` of F13 in section 9.3).
- A single-input copy, buffer or inverter stands next to its source, and a
  cell on a path as tight as ``m_axis_tready`` takes a cell of its own kind
  next to the cells that it drives.
- A group with few free tracks takes only the cells that must sit on short
  nets there, and the fix plans its layers up to ``M5`` from the start.
- A fix in one of the 12 groups that hold no ``M2`` track, or in ``g020``,
  whose ``M2`` track was released, reaches its spares from ``M3``.

On F13 the held ``M2`` track of ``g032`` was blocked by a flop that the repair
on global routes had resized from ``SDFHx2``, whose ``D`` and ``SI`` pins are
on ``M1``, to ``SDFHx1``, whose ``D`` and ``SI`` pins lie on ``M2``, after the
track had been chosen. Two flops of the same row had ``M1`` pins whose only
``M2`` access was the held track, and the DRC reports of the route and ECO
stages listed four ``M2`` shorts with the obstruction, which the final
stage's check did not see. Release 4.0 closes the held rows before every
repair and releases a held track that blocks the only access to a pin
(section 9.2). In F14 every held track is free, and the DRC reports of the
route and ECO stages are empty.

The held tracks cost little detailed routing time. The first detailed route
of each release, at eight threads, is given in the following table.

=======  ======  =======  ======================================  =====================  ===================
Release  Wall    CPU      Violations, first five iterations       Left                   Reruns, wall
=======  ======  =======  ======================================  =====================  ===================
2.0      85.8 s  412.9 s  33,340 / 3,256 / 518 / 46 / 7           0 after iteration 5    106.0 s and 111.4 s
3.0      88.8 s  483.7 s  40,461 / 11,659 / 1,136 / 285 / 47      4 after 13 rounds      93.7 s and 101.2 s
4.0      96.1 s  476.7 s  34,873 / 8,420 / 829 / 202 / 45         2 after 20 rounds      none
=======  ======  =======  ======================================  =====================  ===================

A rerun of release 3.0 with every obstruction removed took 125.0 s, so the
held tracks do not double the routing time. The four violations left in
release 3.0 were the walled-in pins of ``g032``. Release 3.0 took more CPU
time because repair left more congestion (1,007 gcell edges over the
adjusted capacity by 1,042 tracks, against 654 edges by 673 tracks) and
because the router spent about 23 s on retries at ``g032``'s walled-in pins.
The two violations left in release 4.0 were the shorts at ``g020``, and the
route after the release of its track took 0.94 s and left none (F14).

10 Compact outline
==================

``ibiza_gnn_compact`` lays out the netlist of ``ibiza_gnn`` on a smaller die,
under the same mode constraints, clock, port budgets and limits, with the
same pin edges, layers, shapes and pin order. The block specification,
section 9.2, derives its outline, macro arrangements and zones. It is not
signed off, and nothing of it is delivered. The outline is a setting of the
flow (``OUTLINE=ibiza_gnn_compact``), which builds it under
``build/flow_compact/``. Its differences from the frozen outline are given in
the following table.

=====================================  ==================  ===================================
Item                                   ``ibiza_gnn``       ``ibiza_gnn_compact``
=====================================  ==================  ===================================
Die                                    328.32 x 166.32 um  311.04 x 157.68 um
Die area                               54,606 um2          49,044.8 um2
Core                                   324.0 x 162.0 um    306.72 x 153.36 um
Starting utilization, setting          0.63                0.71
Starting utilization, netlist          63.7% (F14)         71.1% (C1)
Macro arrangement                      one row             three tried (``macro_arrangement``)
Bank pair channel                      20.0 um             15.0 um
Pin places                             from the pin table  scaled along each edge
=====================================  ==================  ===================================

10.1 Pins
---------

The signal pins are placed by the ``edges`` rule of the floorplan stage. Each
pin keeps the edge, layer, shape and order along the edge that the pin table
gives it on the frozen outline. Its place along the edge is scaled by the
ratio of the die edges (311.04 / 328.32 on the south edge, 157.68 / 166.32
on the west and east edges), rounded to the 0.048 um track grid, and pushed on
where needed to keep at least two tracks from its neighbour. The pins of the
placed database of C1 are given in the following table. Those of C2 and C3
are the same.

======  =====  ====  =============================================  ===================
Edge    Layer  Pins  Ports                                          Centres, um
======  =====  ====  =============================================  ===================
West    M4     68    ``s_axis_tdata[63:0]``, ``s_axis_tvalid``,     y 50.412 to 88.332
                     ``s_axis_tlast``, ``s_axis_tuser``,
                     ``s_axis_tready``
East    M4     67    ``m_axis_tdata[63:0]``, ``m_axis_tvalid``,     y 59.340 to 118.716
                     ``m_axis_tlast``, ``m_axis_tready``
South   M5     35    ``clk``, ``rst_n``, ``scan_en``,               x 1.020 to 292.668
                     ``scan_in[15:0]``, ``scan_out[15:0]``
======  =====  ====  =============================================  ===================

The order of the pins along every edge equals that of F14, from
``s_axis_tdata[53]`` to ``s_axis_tdata[32]`` on the west edge, from
``m_axis_tdata[41]`` to ``m_axis_tdata[60]`` on the east edge and from
``scan_in[0]`` to ``scan_in[15]`` on the south edge. Adjacent pins are at
least 0.096 um apart. ``clk`` is at x = 153.516 um, with ``rst_n`` and
``scan_en`` at 151.788 and 151.884 um, and ``m_axis_tready`` at
y = 107.580 um. Chain i has ``scan_in[i]`` and ``scan_out[i]`` in the i-th
19.44 um stretch of the south edge from the west. ``VDD`` is 28 and ``VSS``
29 vertical ``M9`` stripes at the pitch of 10.8 um, ``VSS`` from x = 3.36 um
and ``VDD`` from x = 6.56 um, as on the frozen outline.

10.2 Attempts
-------------

The three macro arrangements of the specification were each built through
the clock tree and judged at global route (``make global-route``), as runs
C1 to C3. Global route overflowed in all three and stopped the run, so none
was routed in detail. The router's figures are given in the following table,
with those of F14 for comparison. Over capacity is the share of the die
whose gcells ask for more tracks than detailed routing can fill.

=========================================  =================  =================  =======================  ====================
Figure                                     C1, A              C2, B              C3, C                    F14
=========================================  =================  =================  =======================  ====================
Arrangement                                ``weights_east``   ``features_east``  ``banks_over_memories``  frozen row
Die over capacity                          50%                42%                54%                      22%
Worst gcell demand                         185%               175%               294%                     135%
Worst gcell, um                            93.5, 112.9        147.1, 135.7       215.5, 37.6              192.7, 145.9
Gcell edges short of free tracks           2,190              3,612              26,706                   0
Nets across the edge of the worst area     4,338              4,247              8,203                    none reported
Tracks across it                           3,791              3,780              6,461
Setup at SS after the clock tree, flow     -2.0 ps            +3.8 ps            +0.4 ps
Placed cell and macro area                 36,029 um2         35,795 um2         36,057 um2               35,663 um2
=========================================  =================  =================  =======================  ====================

The worst area of A and B is the west part of the die from (0, 0) to
(142.5, 157.7) um, which holds the pixel maps, the neighbor lists, the
feature or weight memories and the west bank column, ten macros in all. The
nets that leave it outnumber its tracks by 14% in A and 12% in B. In C the
worst area is the middle column from (136.2, 0) to (223.4, 157.7) um, over
the weights and banks 2 and 3, where the nets outnumber the tracks by 27%.
The router judged each of the three unlikely to close without a larger die,
other macro places or more layers. C2 was run without wide spare groups,
because its wide group ``g052`` found no 8 clear ``M2`` rows, every ``M2``
track within 3 um crossing a macro. The crossbar budget of C (block
specification, section 9.2.2) was not judged, since C's global route failed
before any path table could be taken.

10.3 Status
-----------

The compact outline has no routed layout, no final netlist and no hand-off
views. ``make signoff`` builds it to its placed database and runs its
sign-off configuration (``signoff/ibiza_gnn_compact.toml``) without the
release bars, so that every check that needs a routed layout stands as a row
of ``signoff/pending`` with its reason. CI builds it through the clock tree,
runs the early sign-off on its placed database and checks its floorplan, SLVT
share and register slots. Its die area goal of at most 49,145 um2 is met by
the floorplan (49,044.8 um2) but not measured by sign-off. What limits it is
the routing across the west and middle columns of macros, not the cell area,
since its cells and macros take 71.1% of the core against 63.7% in
``ibiza_gnn``.

11 Estimates and figures not measured
=====================================

The SRAM macros have typical timing views only, so the paths through them are
timed with twice the cell derate and are estimates (R36). The macro power rests
on those views and the sign-off allowance of 3 mW per macro, so the power, the
saving of the macro clock gates and the IR drop are estimates too (R36).

The following figures were not measured, and are not given above:

- The output drive as a resistance or a current. It is given only as the
  buffer's size.
- The DRC of the windows that no draw took. R36's DRC deck checked a draw of
  113 of the die's 561 windows on F14, and no further draw of F14 is given
  here.
- The routing room of a metal-only fix beyond free tracks. The count of
  section 9.2 models no end-of-line, corner, cut or via landing rule.

For release 4.0 the following figures were not taken on F14, and those given
are of F13 or R29 where named:

- the hand-off views' timing arcs, pin capacitances and reference registers
  (sections 1, 4 and 5.1); the views of F14 were built after these notes were
  written, and ``make check-handoff`` passes on them (section 2)
- the power breakdowns and the idle power of section 6
- every figure of the compact outline after global route (section 10)
