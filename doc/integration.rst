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
in the block specification. This is release 3.1 of the block.

Release 3.1 carries the classifier's compare in bit 34 of decision beat 1. It
is the metal-only fix of release 3.0 (F13), and its final layout is run E8.
The outline, pins, pin order, placement, clock tree and base layers are those
of F13, which sign-off's frozen check confirms with no change (R32). Eight
masks change: ``V1``, ``M2``, ``V2``, ``M3``, ``V3``, ``M4``, ``V4`` and
``M5``. ``M1`` and every layer from ``V5`` up are those of F13. Release 3.1
therefore takes the place of release 3.0 with the same pins and port budgets
(LEF: see section 2).

The figures given below with run R29 or F13 are those of release 3.0's F13.
They hold for release 3.1 wherever the fix does not touch them, which is the
case for the clock tree, the IR drop, the scan chains and the register slots.
The power of R32 equals that of R29 within 0.1 mW. Figures that the fix
changes are given for R32 or E8.

Release 3.0 is the 1.50 GHz grade of release 2.0. Its RTL is that of release
2.0, unchanged, so the ports behave as in release 2.0, cycle for cycle. It is
closed at 666 ps at SS instead of 709 ps, with the same clock uncertainty
(21 ps setup, 8 ps hold), the same derates of 5% and the same port budgets in
picoseconds. The block was laid out anew from its RTL in run F13, at the
outline, signal pin shapes and pin order of release 2.0, which are those of
release 1.3. Its pins are taken from ``flow/pins.tsv``, which
``flow/pin_table.py`` writes from the final DEF of release 1.3, and sign-off's
frozen check compares the ports, pins, pin order and outline with the final
DEF of release 2.0. R29 finds no change in any of the four. The netlist,
placement, clock tree and routing are new.

Synthesis and every repair of the layout work to 666 ps. Timing repair may
resize the scan flops among ``SDFHx1`` to ``SDFHx3`` and change their
threshold voltage. ``SDFHx4`` is barred because of its larger clock pin, which
made a leaf of such flops miss the skew limit in trial T17. The ECO stage
repairs hold to a margin of 10 ps. The routing tracks that each spare group
holds free during routing are now chosen from the shapes fixed before routing
(section 9.2).

For the chip, the pins and the supply stripes of release 3.1 are those of
releases 3.0 and 2.0, so the block takes its place in the floorplan
unchanged. Against release 3.0 the following items are new and must be taken
again:

- the layout, the netlist and the parasitics, with 13 spare cells joined and
  33 nets routed again (section 9.3)
- the Liberty views and the resolved constraints of every corner, built from
  E8 (sections 2 and 4.1)
- the spare cell view, in which the 13 spares are marked as used (section 9)

A chip that moves from release 2.0 must also take the items that release 3.0
changed:

- the clock period of 666 ps, at which the top level must time the block
- the port slacks and pin capacitances (section 4)
- the clock insertion delay and skew (section 5)
- the power and IR drop figures (section 6)
- the scan chains, their order and inversions (section 7)
- the free routing at the spare groups (section 9.2)

A decision still leaves the block 12,000 cycles after the last beat of its
event. At 666 ps that is 7.99 us, against 8.51 us at the 709 ps of release
2.0. A readout that keeps each event's waveforms until its decision arrives
must be deep enough for this latency at the clock that the chip runs the block
at.

The function at the ports is that of release 3.0, with one addition. From
release 3.1, bit 34 of decision beat 1 carries the compare of the event's own
configuration set, taken before the trigger table, and 0 for an unconfigured
event (interface specification, section 5). Release 3.0 keeps that bit at 0.
Every other bit, the latency and the order of decisions are those of release
3.0, cycle for cycle. A readout counts an event as rejected by the classifier
when bits 51 and 34 are both 0, whatever the trigger in bit 32 gives.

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
their spare cells is left in it. Release 3.0 synthesizes the same RTL again at
666 ps and lays it out from the start as well. The RTL changes since the
freeze are those of release 1.1 (commit ``54bc62e``), release 1.3
(``400a28e``) and release 2.0 (``23dd19e``). Release 3.0 changes no RTL, and
its clock period moves in commit ``eb6313e``. Release 3.1 changes
``result_queue`` alone. Its RTL, model, bench and case changes are patches in
``eco/``, which make applies to a copy of the design under ``build/eco_3_1``,
so that the checkout keeps the RTL of release 3.0 and rebuilds F13 from it.
The release 3.1 netlist is synthesized from that copy, and the metal stage
maps its changes onto F13 with spare cells and rewiring alone.

The releases are given in the following table. Each is rebuilt from its
release commit by the Makefile and scripts of that commit. The DEFs of
releases 1.0 to 1.3 were checked byte for byte against those of their
release runs. The DEF of release 2.0, which ``make release-2.0`` rebuilt for
the frozen check of R29, has the hash of its release run. Release 3.1 starts
from F13, which ``make final`` rebuilds from the checkout and which must equal
the DEF of release 3.0's sign-off byte for byte before the metal stage runs.

=======  ================  ===========  =======================================================
Release  Commit            Sign-off     Change
=======  ================  ===========  =======================================================
1.0      ``809cd80``       R6, R7       first layout (F9)
1.1      ``fdc98a8``       R11 to R13   prescaled sample trigger, a functional ECO on F9 (E2)
1.2      ``7fa0137``       R16 to R20   spare cells, an ECO on E2 (E4)
1.3      ``f92cb2a``       R21 to R23   overflow events trigger, a metal-only ECO on E4 (E7)
2.0      ``288d282``       R25 to R27   macro clock gates, laid out anew (F12)
3.0      ``6605c74``       R29 to R31   1.50 GHz grade at 666 ps, laid out anew (F13)
3.1      (release commit)  R32 to R35   compare bit, a metal-only ECO on F13 (E8)
=======  ================  ===========  =======================================================

The main figures are given in the following table. Release 2.0 drew 99.3 mW
on the same workload at 709 ps (R25).

=====================================  ==================  ======
Figure                                 Value               Run
=====================================  ==================  ======
Die                                    328.32 x 166.32 um  R29
Core, 2.16 um inside the die edge      324.0 x 162.0 um    R29
Clock period at SS                     666 ps              R29
Setup slack, func mode at SS           +7.8 ps             R32
Hold slack, func mode at FF            +8.7 ps             R32
Power, sustained workload at TT        102.9 mW            R32
Static IR drop, VDD / VSS              1.73% / 1.66%       R29
Decision latency, 12,000 cycles        7.99 us             R29
Mean midpoint clock arrival, SS        288.2 ps            R29
Registers' mean late arrival, SS       308.7 ps            F13
Midpoint arrivals, registers, SS       267.3 to 309.6 ps   F13
Skew of midpoint arrivals, SS          42.3 ps             F13
Spare groups                           57                  F13
Spare and tie cells                    855 and 114         F13
Spares used                            13 in 3 groups      E8
=====================================  ==================  ======

The worst setup path of release 3.1 at SS is the new path of bit 34, from
``m_axis_tready`` to the output register of ``m_axis_tdata[34]``. It holds
+7.817 ps in R32, 0.6 ps less than the worst path of release 3.0 (+8.4 ps in
R29, from ``m_axis_tready`` into the east output registers), and section 4.1
gives its cells.

The two clock arrivals of the table measure different things. The mean
midpoint arrival is taken midway between the early and the late arrival of
each register and averaged over the registers, and it is the reference of the
port budgets. The mean late arrival is the average of the late arrivals alone
(section 5.1).

Sign-off counts the port budgets from the clock pin of the register whose
midpoint arrival lies nearest the mean midpoint arrival over the registers,
and it finds that register on its own extraction of the layout. The hand-off
constraints resolve the same rule on the parasitics of the routed database
(section 2). The two picks differ, as the following table gives, with the mean
midpoint arrival that each found.

======  ==============  ===================================================================  ========
Corner  Constraints     Reference register                                                   Mean
======  ==============  ===================================================================  ========
SS      sign-off (R29)  ``u_core.g_bank[1].u_bank.rdata[129]$_DFFE_PP_``                     288.2 ps
SS      hand-off (F13)  ``u_core.g_bank[0].u_bank.rdata[146]$_DFFE_PP_``                     288.3 ps
TT      sign-off (R29)  ``u_core.g_lane[0].u_lane.g_column[4].u_mac.operand_q[7]$_DFF_P_``   217.5 ps
TT      hand-off (F13)  ``u_stream_out.m_axis_tdata[14]$_SDFFE_PP0P_``                       217.4 ps
FF      sign-off (R29)  ``u_core.u_gather_accumulate.g_lane[1].word_q[28]$_DFF_P_``          179.0 ps
FF      hand-off (F13)  ``g_copy[1].u_map.wdata_q[17]$_DFFE_PP_``                            178.7 ps
======  ==============  ===================================================================  ========

On the parasitics of F13, the midpoint arrivals of the two registers lie
0.4 ps apart at SS, 2.6 ps at TT and 1.8 ps at FF, so the choice of register
moves the port slacks by up to that much. In the hand-off timing of F13, the
worst input hold slack at FF is +19.4 ps, on the west stream
(``s_axis_tdata[27]``), and every scan input holds by at least +21.2 ps
(``scan_in[15]``). In R29 the worst hold path at FF runs between registers
(+8.7 ps), and none of the five worst hold paths of its FF report starts at an
input, so every input holds by at least +9.2 ps there.

2 Hand-off views
================

The views are built from the routed database by ``make final views`` and
stand under ``build/flow/``, as listed in the following table. Those of
release 3.0 are built at 666 ps. The views of release 3.1 are built in the
same way from E8, its final database and the parasitics of the metal stage,
by ``make eco-views``. They carry the same file names under
``build/flow_3_1/``, where the layout is ``7_final.gds``.

The abstract of release 3.1 equals that of release 3.0 apart from its
comment line (``make eco-views-lef-diff``), so the same LEF, pins and port
budgets serve both releases. The Liberty views and the constraints must be
taken again. Against release 3.0, the largest change of a port's timing arc
is +17.9 ps at SS and +11.7 ps at TT in the clock-to-output of
``m_axis_tlast``, whose register now also drives a spare inverter, and +8.3 ps
at FF in the setup of ``m_axis_tready``. The clock-to-output of
``m_axis_tdata[34]`` changes by at most +12.4 ps at SS. No pin capacitance
changes by more than 0.04 fF. The whole list is written to
``build/flow_3_1/checks/port_tables.tsv``.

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
largest difference 0.00 ps). The check failed on a copy of the func SS file
without the reference pin, with 334 differences (F13). Its figures on the
views of E8 are not given here.

The netlist leaves out the filler, decap and tap cells. It holds the 16 macro
clock gates and their clock drivers (section 5.3). The parasitics are those of
the routed database. In release 3.1 the netlist holds the 13 spare cells of the
fix joined to their nets (section 9.3).

3 Pins
======

3.1 Signal pins
---------------

The streams leave the block on opposite edges, so that the block sits between
the cleaning stage to the west and the trigger distribution to the east. No
pin is on the north edge. The signal pins of the LEF view (F13, the same as
those of releases 1.3 and 2.0, and kept by release 3.1) are listed in the
following table, with their position along the edge from the south-west
corner.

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
long (y 2.151 to 164.169 um) at a pitch of 10.8 um (F13). The two rails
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
register, which is 288.2 ps at SS, 217.5 ps at TT and 179.0 ps at FF in R29
(281.2, 213.1 and 175.5 ps for release 2.0 in R25). The reference register is
named in section 1. The minimum input and output delay is 0 for every group.
In the block's own timing every input is driven by a ``BUFx2_ASAP7_75t_L``
and every output loaded with 10 fF.

The sign-off slacks are given in the following table (R29). Setup and Hold
are the worst paths of the whole block, and Output setup and Output hold the
worst paths to an output.

============  ==========  ============  ==========  ===========
Mode, corner  Setup       Output setup  Hold        Output hold
============  ==========  ============  ==========  ===========
func, SS      +8.4 ps     +64.0 ps      +20.2 ps    +105.8 ps
func, FF      +124.1 ps   +171.2 ps     +8.7 ps     +57.2 ps
shift, SS     +6.697 ns   +6.686 ns     +20.2 ps    +105.8 ps
============  ==========  ============  ==========  ===========

At every corner the worst setup path runs from ``m_axis_tready`` into an east
output register, that of ``m_axis_tdata[32]`` at SS, and it holds +88.5 ps at
TT. The worst hold path at FF runs on the scan input between two write data
registers of a feature memory wrapper (``g_copy[1].u_features.wdata_q[57]`` to
``wdata_q[49]``). Against the hand-off constraints of F13, the worst input
setup slack at SS is +5.4 ps, also at ``m_axis_tready``. The hand-off timing
uses the parasitics of the routed database instead of sign-off's own
extraction, and reads 3.0 ps less there. No other input comes as close to its
budget, so the top level must keep the arrival of ``m_axis_tready`` within its
355 ps.

The slacks of release 3.1 that differ from release 3.0 are given in the
following table (R32). The shift mode and the other figures of the table above
are not repeated.

======================  ==========  ==========
Slack                   3.0 (R29)   3.1 (R32)
======================  ==========  ==========
Setup, func at SS       +8.4 ps     +7.8 ps
Setup, func at TT       +88.5 ps    +82.5 ps
Output setup, func, SS  +64.0 ps    +48.2 ps
Hold, func at SS        +20.2 ps    +20.2 ps
Hold, func at FF        +8.7 ps     +8.7 ps
======================  ==========  ==========

In release 3.1 the worst setup path at SS, +7.817 ps, runs from
``m_axis_tready`` to the D pin of the output register of ``m_axis_tdata[34]``.
The fix joins that register's hold term, so ``m_axis_tready`` now reaches it
inverted through the spare ``BUFx4`` of group ``g057``, a 57 um wire, and the
spare ``NOR2`` and ``OR2`` of group ``g056`` before the register's ``AO221``.
The loss against release 3.0 is 0.6 ps. The hold slack at FF is +8.688 ps,
as in R29. The worst output setup path is at ``m_axis_tlast``, +48.2 ps. The
register of that output now also drives the spare inverter ``spare_g057_13``,
whose farthest joined cell is 75.9 um away, and the loss of output setup was
not analysed further. The hand-off timing of E8, with the input setup slack
of ``m_axis_tready`` against the resolved constraints, is not given here, so
the +5.4 ps above is the figure of F13.

4.2 Pin capacitance and drive
-----------------------------

Every port's net holds one buffer, which is the only load of an input
and the only driver of an output. The pin capacitance of the Liberty views
and the buffer of each group are given in the following table (F13). For an
output the capacitance is that of the block's own wire at the pin, which adds
to the top level's load.

=================  ====  ====  ============  ============  ======================================
Ports              Dir   Pins  SS, fF        FF, fF        Buffer (count)
=================  ====  ====  ============  ============  ======================================
``clk``            in    1     3.26          3.51          BUFx12_ASAP7_75t_SL
``rst_n``          in    1     1.91          1.98          BUFx2_ASAP7_75t_R
``scan_en``        in    1     2.21          2.28          BUFx2_ASAP7_75t_R
``scan_in``        in    16    0.68 to 7.20  0.75 to 7.28  BUFx2_ASAP7_75t_R (16)
``s_axis_tdata``   in    64    0.66 to 9.64  0.74 to 9.71  BUFx2_ASAP7_75t_R/L/SL (51/3/3),
                                                           BUFx3/x4_ASAP7_75t_R (1/6)
``s_axis_tvalid``  in    1     0.68          0.76          BUFx2_ASAP7_75t_L
``s_axis_tlast``   in    1     6.40          6.51          BUFx3_ASAP7_75t_R
``s_axis_tuser``   in    1     0.67          0.74          BUFx2_ASAP7_75t_R
``m_axis_tready``  in    1     4.49          4.99          BUFx12f_ASAP7_75t_SL
``s_axis_tready``  out   1     0.17          0.17          BUFx2_ASAP7_75t_L
``m_axis_tdata``   out   64    0.63 to 2.94  0.63 to 2.94  BUFx2_ASAP7_75t_L/R/SL (50/12/2)
``m_axis_tvalid``  out   1     2.65          2.65          BUFx2_ASAP7_75t_L
``m_axis_tlast``   out   1     2.08          2.08          BUFx2_ASAP7_75t_L
``scan_out``       out   16    0.18 to 2.87  0.18 to 2.87  BUFx2_ASAP7_75t_L/R/SL (5/9/2)
=================  ====  ====  ============  ============  ======================================

Every output is therefore driven with the strength of a BUFx2 and is limited
to 92.16 fF and 320 ps in every view. The inputs carry a max_transition of
302.9 ps (``s_axis_tdata`` at FF) to 319.9 ps and no max_capacitance. The fix
of release 3.1 keeps every port buffer and routes no port net again.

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

The clock tree of release 3.1 is that of F13. R32's frozen check finds no
change of it, and the fix joins no spare flop, so the figures of this section
hold for release 3.1.

The clock tree is built inside the block from the south ``clk`` pin and
reaches the 16,034 registers, the 34 clock gates of the register groups and
the 16 macro clock gates, which clock the 16 macro pins. The clock arrivals
at its sinks are given in the following table (F13). They are the late
arrivals of a rising edge at ``clk``, driven by the constraints'
``BUFx2_ASAP7_75t_L``, with their derates of 1.05 late and 0.95 early applied
and no uncertainty.

======  =================  ======  ========  ========  ========
Corner  Sinks              Count   Earliest  Mean      Latest
======  =================  ======  ========  ========  ========
SS      registers          16,034  285.9 ps  308.7 ps  328.8 ps
SS      macros             16      289.0 ps  293.2 ps  299.5 ps
SS      macro clock gates  16      251.5 ps  255.8 ps  261.7 ps
SS      other clock gates  34      137.3 ps  188.5 ps  221.4 ps
TT      registers          16,034  214.7 ps  232.4 ps  245.5 ps
TT      macros             16      216.5 ps  221.7 ps  228.2 ps
TT      macro clock gates  16      190.1 ps  195.3 ps  201.5 ps
TT      other clock gates  34      104.1 ps  142.7 ps  168.5 ps
FF      registers          16,034  175.3 ps  190.7 ps  202.4 ps
FF      macros             16      177.6 ps  182.6 ps  189.2 ps
FF      macro clock gates  16      157.5 ps  162.6 ps  168.9 ps
FF      other clock gates  34      86.2 ps   117.8 ps  139.4 ps
======  =================  ======  ========  ========  ========

The mean of the registers in this table is their mean late arrival. The skew
is judged on the midpoint arrival instead, midway between the early and the
late arrival, because the port budgets count from the mean midpoint arrival
(section 4.1). The project's own check holds the midpoint arrival of every
register and macro within 33.3 ps of the registers' mean midpoint arrival at
SS, TT and FF. The midpoint figures of F13 are given in the following table.

======  ==================  ===========================  ==========  ==============
Corner  Mean midpoint       Midpoints, registers and     Skew        Farthest from
        arrival             macros                                   the mean
======  ==================  ===========================  ==========  ==============
SS      288.4 ps            267.3 to 309.6 ps            42.3 ps     21.3 ps
TT      217.5 ps            201.2 to 231.4 ps            30.2 ps     16.3 ps
FF      178.8 ps            164.5 to 189.6 ps            25.1 ps     14.2 ps
======  ==================  ===========================  ==========  ==============

Sign-off reads the mean midpoint arrival on its own extraction as 288.2 ps at
SS, 217.5 ps at TT and 179.0 ps at FF (R29). It checks the 169 port registers
against the same limit of 33.3 ps, and the farthest lies 13.5 ps from the
mean at SS (R29). The insertion delay reaches 328.8 ps at SS, 245.5 ps at TT
and 202.4 ps at FF, against a limit of 400 ps. The largest clock slew is
52.1 ps at SS, 38.9 ps at TT and 33.2 ps at FF, against a limit of 60 ps, and
sign-off reads 38.3 ps at TT (R29). The mean early arrival at the registers is
268.0 ps at SS, 202.5 ps at TT and 166.8 ps at FF (F13). Against release 2.0,
the mean midpoint arrival at SS is 7.0 ps later (281.2 ps in R25) and the
mean late arrival 7.8 ps later (300.9 ps in F12). The clock gates sit ahead
of their registers in the tree, so they are reached earlier. The sink and gate
tables are written by ``flow/clock_report.tcl`` for ``make check-clock``,
which checks them with ``checks/clock_tree.py``.

The Liberty views carry the tree as clock tree path arcs of ``clk``. For a
rising edge at zero input slew these give 248.0 ps (min) and 298.3 ps (max) at
SS, and 155.5 ps and 185.9 ps at FF (F13).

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
driver's input net, so the macro is clocked with the registers. Eighteen of
the other 34 clock gates, which the tree builder hung on trunk nets among
buffers, have such a driver too (``gate_clock_driver_*``, F13). The late
arrival of the clock at each gate's input and at the macro's clock pin, in ps,
and the clock slew at the macro pin are given in the following table (F13).

===========================  =======  ======  =======  ======  =======  =======  =======
Macro wrapper                Gate SS  Pin SS  Gate FF  Pin FF  Slew SS  Slew TT  Slew FF
===========================  =======  ======  =======  ======  =======  =======  =======
``g_copy[0].u_features``     252.1    289.4   158.5    178.5   33.6     22.9     17.4
``g_copy[0].u_map``          257.6    294.7   163.1    183.0   32.5     21.8     16.1
``g_copy[0].u_neighbors``    255.1    292.5   162.9    183.1   32.6     21.9     16.2
``g_copy[1].u_features``     252.5    289.3   158.8    178.4   32.6     21.8     16.2
``g_copy[1].u_map``          258.1    295.4   163.5    183.5   32.6     21.8     16.2
``g_copy[1].u_neighbors``    254.1    291.3   162.1    182.2   32.8     22.1     16.4
``g_set[0].u_weights``       251.5    289.0   157.5    177.6   32.8     21.9     16.2
``g_set[1].u_weights``       251.8    289.4   157.8    177.9   32.7     21.9     16.2
``u_core.g_bank[0].u_bank``  254.2    291.1   162.4    182.2   32.7     21.9     16.3
``u_core.g_bank[1].u_bank``  255.5    292.9   163.4    183.5   33.1     22.3     16.6
``u_core.g_bank[2].u_bank``  260.9    298.3   168.0    188.0   32.8     22.0     16.4
``u_core.g_bank[3].u_bank``  261.7    299.5   168.9    189.2   32.9     22.2     16.5
``u_core.g_bank[4].u_bank``  254.9    291.9   161.2    181.1   32.8     22.0     16.3
``u_core.g_bank[5].u_bank``  255.5    292.9   161.7    181.8   33.0     22.2     16.6
``u_core.g_bank[6].u_bank``  259.3    297.6   166.3    186.8   32.9     22.1     16.4
``u_core.g_bank[7].u_bank``  258.4    296.3   165.4    185.7   33.0     22.2     16.6
===========================  =======  ======  =======  ======  =======  =======  =======

The gate and its wire add 36.8 to 38.3 ps at SS and 19.7 to 20.5 ps at FF. The
midpoint arrivals of the macro pins lie 7.6 to 17.7 ps ahead of the registers'
mean midpoint arrival at SS, within the skew limit, and their slew is at most
33.6 ps at SS against the limit of 60 ps. The slack of each gate's enable
against its clock is given in the following table (F13).

======  ===================  ===================
Corner  Enable setup slack   Enable hold slack
======  ===================  ===================
SS      +101.7 to +362.0 ps  +173.9 to +379.5 ps
TT      +288.8 to +456.5 ps  +115.9 to +251.8 ps
FF      +391.9 to +506.8 ps  +81.7 to +177.5 ps
======  ===================  ===================

The least enable setup slack at SS is that of the gate of the idle weight set
(``g_set[0].u_weights``), and every other gate keeps more than +200 ps.

6 Power and IR drop
===================

The power is taken by sign-off at TT (0.7 V, 25 C) over the sustained
workload, a 54.5 us run in the func mode at 666 ps. The figures of release
2.0 (R25) and release 3.0 (R29) are given in the following table. Release
3.1 draws 102.9 mW in R32, the total of R29 within 0.1 mW, and the breakdowns
and IR drop of this section are those of R29. R32 passes the IR check on E8.

===============================  ===========  ===========
Group                            2.0 (R25)    3.0 (R29)
===============================  ===========  ===========
SRAM macros                      55.8 mW      56.1 mW
Registers                        20.9 mW      22.5 mW
Combinational cells              13.8 mW      14.9 mW
Clock tree                       8.8 mW       9.4 mW
Total                            99.3 mW      102.9 mW
of which leakage                 2.3 mW       2.3 mW
===============================  ===========  ===========

The workload runs the same cycles in 6.1% less time, so the dynamic power
rises. The total rises by 3.6 mW (3.6%), against 103 mW predicted before the
run, and stays under the limit of 110 mW. The registers, the clock tree and
the combinational cells rise by 7.4%, 6.2% and 8.4%, about the ratio of the
periods (6.5%), with the larger cells that repair chose for 666 ps on top. The
macro power is split by ``flow/power_breakdown.py`` (``make power-breakdown``)
from sign-off's per-instance table and the macro accesses of the workload run,
as the following table gives for the 16 macros together. The clock pin part
is the Liberty energy of the clock pin for each clock edge that reaches the
macro, the access part the rest of the macro's internal power, and the
allowance the fixed 3 mW per macro of the sign-off limits.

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
is given in the following table (R29). Release 2.0 gave 1.06% on VDD and
1.17% on VSS (R25). The block's own drop is held to 3% per rail. The top
level's drop adds to it, so the chip budget must leave room for both.

======  ======  ========  ===================================================================
Rail    Drop    Voltage   Worst at
======  ======  ========  ===================================================================
VDD     1.73%   12.09 mV  ``clkbuf_leaf_52_clk`` (113.4, 78.6 um)
VSS     1.66%   11.65 mV  ``clkbuf_leaf_52_clk`` (113.4, 78.8 um)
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
F13 netlist are given in the following table. A parity of 1 means that
``scan_out`` shows the complement of the bit shifted in at ``scan_in``.

=====  =====  ==========  ======
Chain  Flops  Inversions  Parity
=====  =====  ==========  ======
0      1,002  1,016       0
1      1,002  1,014       0
2      1,002  1,012       0
3      1,002  1,032       0
4      1,002  1,086       0
5      1,002  1,112       0
6      1,002  1,104       0
7      1,003  1,137       1
8      1,002  1,094       0
9      1,002  1,072       0
10     1,002  1,072       0
11     1,002  1,086       0
12     1,002  1,096       0
13     1,002  1,090       0
14     1,002  1,096       0
15     1,003  1,003       1
=====  =====  ==========  ======

Every chain of release 3.0 is new, with a new order of flops and new
inversion counts, so test patterns made for release 2.0 must be generated
again. The lengths and parities are those of release 2.0. The 114 spare flops
are on no chain, with ``SI``, ``SE`` and ``D`` tied low, and the chain trace
checks that none is on a chain. The fix of release 3.1 uses no spare flop and
moves no scan connection, so its chains, their order and their inversions are
those of F13.

The order file ``views/ibiza_gnn_scan_order.tsv`` lists every flop by chain
and position from ``scan_in``, with the parity of the inversions between
``scan_in`` and that flop. The chain file ``views/ibiza_gnn_scan_chains.tsv``
gives each chain's length, inversions and first and last flop. No chain ends
on the first stage of the reset synchronizer (F13).

8 Register slots
================

The slice script ``flow/slices.tcl`` places the registers of the datapath on
fixed slots before global placement, and marks them firm so that placement
keeps them there. The registers placed are given in the following table
(F13).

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
settings. On the final layout of F13 all 8,488 registers stand on their slots
(the farthest is 0.000 um away), and the check passes. Release 3.1 moves no
cell (R32).

9 Spare cells and metal-only fixes
==================================

The layout holds 57 groups of spare cells, so that a change of function can be
made in the metal layers alone. They are planned on the legal placement and
placed with the logic by ``flow/spares.tcl``, ahead of the clock tree and
routing. A group holds two scan flops (``SDFHx1``), three ``INVx1`` and one
``INVx2``, ``BUFx2`` and ``BUFx4``, two ``AO32``, ``AO21``, ``NAND2``,
``NOR2``, ``AND2`` and ``OR2``, with one low and one high tie cell. The block
specification, section 9.1, gives the mix and the placement of the groups.
The pool of F13 is given in the following table. Release 3.1 uses 13 of these
spares and no tie cell (section 9.3).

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

Every logic cell lies within 25 um of a group's centre, and the farthest
lies 22.60 um from one (``checks/spare_reach.py``, F13). The spares and tie
cells are 969 cells, 0.91% of the cells and 0.71% of the cell area. The view
``views/ibiza_gnn_spares.tsv`` lists every spare and tie cell with its group,
the unit whose cells the group mostly serves, the group's centre, the cell
type, its threshold flavour, its place and its orientation, and for a spare
that a fix uses, the role ``used`` and the net that it drives. Release 3.0
reuses no logic gate as a spare, so the view lists the spares and tie cells
alone. The view of release 3.1 (``make eco-spares-view``) marks the 13 spares
of its fix as used, each with the net that it drives.

Every spare input is tied to the low tie of its group through a short net
(``sparetie_gNNN_net``), and every spare output is open. A spare flop's clock
is tied low as well, so the spares load neither the clock tree nor any signal
net. The spares, the tie cells and the tie nets are marked dont_touch in the
database, which a repair must respect. A flow that reads only the DEF or the
netlist does not see that mark, and the prefixes ``spare_`` and ``sparetie_``
must then be kept from optimization by name.

A metal-only fix starts from the final database and the netlist of the new
RTL (``make metal`` in release 1.3 and ``make eco-metal`` in release 3.1, run
records, sections 12 and 15), in this way.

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
Releases 2.0 and 3.0 synthesize that logic with the rest, so every spare of
F13 was free until release 3.1. The groups of each layout are planned anew,
and a group name of release 3.0 does not denote the group of the same name in
an earlier release.

9.2 Free routing
----------------

A fix is planned to reach its spares on ``M2`` and ``M3``, and release 3.1
needed ``M2`` to ``M5`` by the queue (section 9.4). During routing, one ``M2``
and one ``M3`` track across each group's box (12 um long, centred on the
group's cells) is held under an obstruction, which the final stage removes.
The held tracks are chosen by ``flow/spare_tracks.py`` on the DEF written
after the clock tree, before routing, and listed in
``build/flow/spare_tracks.tsv``, from which ``flow/route.tcl`` creates the
obstructions. On each layer the track nearest the group's centre within 3 um
is taken, provided no macro, power, pin, blockage or placed cell shape blocks
it across the span. The span slides along its track only where no such track
is clear at the centre, and only as far as it still covers every cell of the
group. A group with no such track on a layer gets no obstruction there, and
the table gives the cause.

In release 2.0 the ``M2`` track was taken from the middle of a row, where the
scan flops have pins and an obstruction on ``M2``, or across a macro, and the
held ``M2`` track was free after routing in only six groups (F12). On F13,
41 ``M2`` and 54 ``M3`` tracks are held at the group's centre and 5 and 3 with
the span slid, and 11 groups hold no ``M2`` track.

The free tracks around each group were counted on the final DEF of F13 by
``make headroom`` (``flow/free_tracks.py``) over a 10 um box centred on the
group. A track is unblocked when it is clear of power, macro, pin, cell and
blockage shapes across the whole box, and free when it is also clear of
routed wires and vias, each within the spacing of a default-width wire. A
layer without a free track has its cause given as a macro where no track of
the box is unblocked and the macros of the DEF span the box across the
track's direction, and as wires where unblocked tracks remain. The held tracks
were checked across their span on the same DEF. The counts and causes are
given in the following table. M2 and M3 give the free tracks across the box,
and Held M2 and Held M3 whether the held track is free after routing, what
blocks it, or none where no track is held.

========  =============  ===  ===  =============  ========  ===================================
Group     Centre (um)    M2   M3   Held M2        Held M3   Cause where none is free
========  =============  ===  ===  =============  ========  ===================================
``g001``  2.9, 3.1       167  205  free           free
``g002``  18.7, 64.8     59   76   free           free
``g003``  21.2, 84.9     0    46   none           free      M2 crosses a macro
``g004``  24.9, 125.2    0    83   none           free      M2 crosses a macro
``g005``  21.5, 143.2    0    61   none           free      M2 crosses a macro
``g006``  29.0, 2.6      159  254  free           free
``g007``  26.4, 82.5     1    30   free           free
``g008``  26.1, 139.0    0    52   none           free      M2 crosses a macro
``g009``  37.0, 49.1     204  256  free           free
``g010``  67.1, 45.0     0    54   none           free      M2 crosses a macro
``g011``  67.4, 64.6     0    8    none           free      M2 crosses a macro
``g012``  59.0, 105.2    2    47   free           free
``g013``  68.8, 22.9     0    70   none           free      M2 crosses a macro
``g014``  67.6, 142.5    1    14   free           free
``g015``  71.9, 79.2     0    33   none           free      M2 crosses a macro
``g016``  76.6, 105.3    49   28   free           free
``g017``  81.1, 137.1    87   184  free           free
``g018``  114.1, 87.1    29   21   free           free
``g019``  106.5, 119.1   1    1    free           free
``g020``  114.9, 23.2    0    87   none           free      M2 crosses a macro
``g021``  117.0, 27.0    0    64   none           free      M2 crosses a macro
``g022``  114.8, 69.1    0    49   none           free      M2 crosses a macro
``g023``  116.7, 117.2   1    5    free           free
``g024``  133.1, 142.9   197  255  free           free
``g025``  140.3, 70.1    0    44   free           free      M2 crosses a macro
``g026``  150.8, 70.8    1    1    free           free
``g027``  150.9, 103.0   1    1    free           free
``g028``  152.9, 113.2   16   0    free           free      M3 crosses a macro
``g029``  160.6, 53.0    49   0    free           free      M3 crosses a macro
``g030``  168.9, 103.0   1    1    free           free
``g031``  180.9, 20.8    1    25   free           free
``g032``  177.2, 91.2    0    1    cell or power  free      M2 taken by wires
``g033``  178.6, 142.9   1    2    free           free
``g034``  183.2, 145.4   1    3    free           free
``g035``  189.0, 45.8    0    1    free           free      M2 taken by wires
``g036``  189.1, 56.7    1    1    free           free
``g037``  195.5, 112.9   1    1    free           free
``g038``  208.6, 83.6    1    1    free           free
``g039``  223.4, 81.5    1    1    free           free
``g040``  227.1, 65.2    1    1    free           free
``g041``  235.3, 105.0   2    1    free           free
``g042``  235.2, 107.4   2    1    free           free
``g043``  264.9, 3.1     53   174  free           free
``g044``  258.9, 59.0    1    2    free           free
``g045``  258.8, 70.8    1    1    free           free
``g046``  264.8, 92.9    1    1    free           free
``g047``  272.6, 42.8    1    1    free           free
``g048``  269.3, 99.2    1    1    free           free
``g049``  269.3, 145.0   1    47   free           free
``g050``  276.2, 34.9    1    4    free           free
``g051``  274.8, 129.0   1    2    free           free
``g052``  298.7, 70.9    1    2    free           free
``g053``  302.6, 101.0   1    12   free           free
``g054``  319.0, 2.6     55   236  free           free
``g055``  318.9, 40.4    0    39   free           free      M2 crosses a macro
``g056``  314.7, 69.1    1    6    free           free
``g057``  321.2, 126.2   2    1    free           free
========  =============  ===  ===  =============  ========  ===================================

Every group holds a free ``M3`` track. In ``g028`` and ``g029`` every
vertical track of the box crosses a macro, and the held track is free because
its span was slid clear of it. The same holds on ``M2`` in ``g025`` and
``g055``.

On ``M2`` the held track is free in 45 of the 57 groups. Eleven groups hold no
``M2`` track, because every ``M2`` track within 3 um of their centre crosses a
macro, even with the span slid by up to 5.8 um. These are ``g003``, ``g004``,
``g005``, ``g008``, ``g010``, ``g011``, ``g013``, ``g015``, ``g020``, ``g021``
and ``g022``. A fix in one of them reaches its spares from the held ``M3``
track. In ``g032`` the held ``M2`` track was clear before routing, but it is
blocked by a cell or power shape after the repair. Across the whole box, 42
groups have a free ``M2`` track and 55 a free ``M3`` track. In most groups of
the lane band the held ``M2`` track is the only free ``M2`` track of the box.
Counted over ``M2``, ``M4`` and ``M6``, ``g032`` and ``g035`` have no
horizontal track free across the box, and every group has a vertical one over
``M3``, ``M5`` and ``M7``. The worst is ``g032``, with no horizontal track and
one vertical track free across its box.

For the 23 groups in the lane band between the bank rows (x 139 to 316 um,
y 40 to 117 um), the nearest group outside the band with a horizontal track
free across its box, and the vertical layer with the most free tracks across
the band group's own box, are given in the following table. It is generated
by ``flow/lane_routes.py`` from the free-track counts of F13
(``build/flow/lane_routes.tsv``). Own free H lists the horizontal layers on
which the band group itself keeps a free track, Rise and Free give the
vertical layer to leave the box on and its free tracks, Exit free H gives the
free tracks of the exit group on each horizontal layer, and the distance is
the sum of the x and y offsets between the two group centres.

========  ==========  ====  ====  ========  ===================  =============
Group     Own free H  Rise  Free  Exit      Exit free H          Distance (um)
========  ==========  ====  ====  ========  ===================  =============
``g025``  M6          M7    88    ``g022``  M6 49                26.5
``g026``  M2, M6      M7    44    ``g022``  M6 49                37.8
``g027``  M2          M7    36    ``g023``  M2 1, M4 13, M6 100  48.4
``g028``  M2, M4, M6  M7    73    ``g023``  M2 1, M4 13, M6 100  40.2
``g029``  M2, M4, M6  M7    131   ``g031``  M2 1, M4 1, M6 26    52.5
``g030``  M2          M7    4     ``g033``  M2 1, M6 5           49.6
``g032``  none        M3    1     ``g033``  M2 1, M6 5           53.1
``g035``  none        M3    1     ``g031``  M2 1, M4 1, M6 26    33.0
``g036``  M2          M7    1     ``g031``  M2 1, M4 1, M6 26    44.1
``g037``  M2          M7    2     ``g034``  M2 1, M4 1, M6 9     44.8
``g038``  M2          M7    13    ``g034``  M2 1, M4 1, M6 9     87.2
``g039``  M2          M7    11    ``g051``  M2 1, M6 7           98.9
``g040``  M2          M7    3     ``g050``  M2 1, M6 9           79.4
``g041``  M2          M7    17    ``g051``  M2 1, M6 7           63.5
``g042``  M2          M7    19    ``g051``  M2 1, M6 7           61.1
``g044``  M2          M7    30    ``g050``  M2 1, M6 9           41.4
``g045``  M2          M7    11    ``g050``  M2 1, M6 9           53.3
``g046``  M2          M7    13    ``g051``  M2 1, M6 7           46.0
``g047``  M2, M6      M7    10    ``g050``  M2 1, M6 9           11.4
``g048``  M2, M6      M7    12    ``g051``  M2 1, M6 7           35.3
``g052``  M2, M4, M6  M7    105   ``g055``  M6 68                50.6
``g053``  M2, M6      M7    114   ``g057``  M2 2, M6 3           43.8
``g056``  M2, M4, M6  M7    129   ``g055``  M6 68                32.9
========  ==========  ====  ====  ========  ===================  =============

Two band groups, ``g032`` and ``g035``, keep no horizontal track of their own,
and the other 21 do, for which the exit is only an alternative. ``M7`` is the
layer to rise on in every band group but these two, which have one free
``M3`` track. The exits keep 3 to 100 free tracks on ``M6``, and the longest
way out is 98.9 um, from ``g039`` to ``g051``.

9.3 Spares of release 3.1
-------------------------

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
the following table. The held ``M2`` and ``M3`` tracks were free in all three
(section 9.2), and the free tracks are counted across the 10 um box on ``M2``
to ``M4`` together.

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

Neither ``g056`` nor ``g057`` keeps an ``AO32``, and ``g057`` keeps no buffer
and no ``INVx2``, so a later fix by the queue or the output head must reach
further groups.

The metal stage's own wiring check accepts only the dead ends of cut nets and
the joints of its links. Nine dead ends remain in E8, all on ``_015603_``,
the trigger net of entry 0, on ``M5`` to ``M7`` at x 316.3 to 318.2 um and
y 126.3 to 129.2 um. They are the old branch to the bit 32 readout, whose
pins moved away, and the branch keeps its shapes.

9.4 Later metal fixes
---------------------

The spares by the queue lie in ``g057``, which keeps 3 free tracks across its
box on ``M2`` to ``M4``. On ``M2`` and ``M3`` alone, and then on ``M2`` to
``M4``, the router left violations at the pins of ``g057``'s spares in every
trial of the metal stage, because the links of the ``m_axis_tlast`` and
``m_axis_tvalid`` nets walled them in. With the final choice of spares,
``M2`` to ``M4`` still left one violation at ``g057`` in each of three
placements, and only ``M2`` to ``M5`` routed clean, which doubles the masks
of the fix from four to eight. Spares in groups with 8 or more free tracks
alone did route, but the nets of the trigger registers then ran 50 to 77 um
to the far groups, with a slew of 350 to 438 ps against the limit of 320 ps.
A choice with chains of small spares over that distance missed setup by 47 to
104 ps.

A later metal fix should therefore use the groups in the following way.

- A multi-input spare goes only to a group that keeps at least 8 free tracks
  across its box on the fix's layers. A free track in the count of section
  9.2 does not guarantee pin access, because the count models no end-of-line
  or via rule (``spare_g053_4`` in section 9.3).
- A single-input copy, buffer or inverter stands next to its source, and a
  cell on a path as tight as ``m_axis_tready`` takes a cell of its own kind
  next to the cells that it drives.
- A group with few free tracks, such as ``g057``, takes only the cells that
  must sit on short nets there, and the fix plans its layers up to ``M5``
  from the start.
- A fix in ``g032`` reaches its spares from ``M3``, because no ``M2`` track
  is free there, as given below.

In ``g032`` the held ``M2`` track is blocked by the flop
``u_core.g_lane[1].u_lane.g_column[4].result_q[7]$_DFF_P_``
(``SDFHx1_ASAP7_75t_SL`` at 172.044, 90.990 um). The route stage's repair on
global routes resized it from ``SDFHx2``, whose ``D`` and ``SI`` pins are on
``M1``, to ``SDFHx1``, whose ``D`` and ``SI`` pins lie on ``M2`` on the track,
after the track had been chosen on the clock tree database. Two ``SDFHx2``
flops in the same row (``weight_q[3]`` and ``result_q[13]``) have ``M1`` pins
whose only ``M2`` access is the held track. The DRC reports of the route and
ECO stages (``5_2_route_drc.rpt`` and ``5_3_eco_drc.rpt``) list four ``M2``
shorts with the obstruction. The final stage removes the obstruction, so its
check does not see them, and the final DRC is empty. The next layout should place a hard placement
blockage over the 12 um row segment under each held ``M2`` track when the
spares are placed (185 um2 over the 57 groups, 0.35% of the core), or mark
the cells under a held track dont_touch before that repair. Its track choice
should reject a track that is the only ``M2`` access of an ``M1`` pin, and a
non-empty ``5_2_route_drc.rpt`` should fail the route stage.

The held tracks cost little detailed routing time. The detailed routing of
releases 2.0 and 3.0, both at eight threads, is given in the following table.

=======  ======  =======  ======================================  ===================  ===================
Release  Wall    CPU      Violations, first five iterations       Left                 Reruns, wall
=======  ======  =======  ======================================  ===================  ===================
2.0      85.8 s  412.9 s  33,340 / 3,256 / 518 / 46 / 7           0 after iteration 5  106.0 s and 111.4 s
3.0      88.8 s  483.7 s  40,461 / 11,659 / 1,136 / 285 / 47      4 after 13 rounds    93.7 s and 101.2 s
=======  ======  =======  ======================================  ===================  ===================

A rerun of release 3.0 with every obstruction removed took 125.0 s, so the
held tracks do not double the routing time. The 254 s against 125 s of the
first trial of the held tracks had no logs kept. The four violations left in
release 3.0 are the walled-in pins of ``g032``. Release 3.0 takes more CPU
time because repair leaves more congestion (1,007 gcell edges over the
adjusted capacity by 1,042 tracks, against 654 edges by 673 tracks) and
because the router spends about 23 s on retries at ``g032``'s walled-in pins.

10 Estimates and figures not measured
=====================================

The SRAM macros have typical timing views only, so the paths through them are
timed with twice the cell derate and are estimates (R29). The macro power rests
on those views and the sign-off allowance of 3 mW per macro, so the power, the
saving of the macro clock gates and the IR drop are estimates too (R29).

The following figures were not measured, and are not given above:

- The output drive as a resistance or a current. It is given only as the
  buffer's size.
- The DRC of the windows that no draw took. R29's DRC deck checked a draw of
  113 of the die's 561 windows on F13.
- The hold slack of each input in sign-off. R29 reports the five worst hold
  paths of each corner, and none of them starts at an input.
- The routing room of a metal-only fix beyond free tracks. The count of
  section 9.2 models no end-of-line, corner, cut or via landing rule.

For release 3.1 the following figures are those of F13 or R29 and are not
given for E8:

- the hand-off timing and the comparison of ``make check-handoff``
  (sections 2 and 4.1)
- the clock tables of section 5, whose tree the fix keeps
- the power breakdowns and the IR drop figures of section 6, where R32 gives
  the total and passes its IR check
- the DRC of the windows that R32's draw did not take, since no further draw
  of E8 is given here

The nine dead ends on ``_015603_`` (section 9.3) were judged by no check other
than the metal stage's wiring check and the sign-off of R32.
