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
in the block specification. This is release 4.2 of the block.

Release 4.2 repairs the reset path at the ports and delivers F15, a new
layout of the block (trial T32). Both streams are quiet from the first cycle
of the internal reset, and a decision whose beat 0 has transferred completes
its beat 1 across a reset (section 5.2). The layout also repairs the hold
paths of ``scan_en`` in the shift mode (section 7.2). The whole sign-off R41
passed F15 with 29 checks, DRC, LVS, equivalence and the gate simulation
among them, and every hand-off view and constraint file is written again from
F15 (sections 2 and 9).

The ports behave as in release 3.1, cycle for cycle, on all 12 bench runs
(1,998,413 cycles, ``make sim-port-trace``), except where the reset path
differs on purpose (section 5.2): in the first cycle of the internal reset,
while a beat 1 owed at a reset stays presented, and before the first reset
has acted, where release 3.1's outputs are unknown in four-state simulation. A readout counts an event as
rejected by the classifier when bit 51 of decision beat 0 and bit 34 of beat 1
are both 0 (interface specification, section 5). A decision leaves the block
12,000 cycles after the last beat of its event, 7.99 us at 666 ps, and a
readout that keeps each event's waveforms until then must be deep enough for
it.

Figures are those of F15 and of R41 unless another run is named. Runs H7 to
H10, P45 and P46 were taken on F15's views and sign-off for release 4.2. A
figure that was taken on F14 only is marked as F14's, because its run was not
repeated for this release. The main figures are given in the following table.
Power and IR drop are estimates, because the SRAM macros have typical views
only.

=======================================  ==================  ======
Figure                                   Value               Run
=======================================  ==================  ======
Die                                      328.32 x 166.32 um  R41
Core, 2.16 um inside the die edge        324.0 x 162.0 um    R41
Setup slack, func mode at SS             +13.4 ps            R41
Hold slack, func mode at FF              +11.5 ps            R41
Power, sustained workload at TT          103.9 mW            R41
Idle power, with the macro allowance     73.6 mW             P46
Static IR drop, VDD / VSS                1.50% / 1.88%       R41
Spare groups, spare and tie cells        57, 855 and 114     F15
=======================================  ==================  ======

A compact outline, tried on the netlist of F14, overflowed at global route and
is not delivered (section 10).

1.1 Releases
------------

The releases are given in the following table, with the commit date of the
code that each was built from. The ECO steps, masks and figures of the
releases before 4.0 are recorded in the release history, sections 3 to 6.

=======  ======  ===========  ================  ====================================================
Release  Layout  Commit       Date of code      Change at the pins
=======  ======  ===========  ================  ====================================================
1.0      F9      ``809cd80``  2026-12-24 20:09  first layout, pins placed near their logic
1.1      E2      ``fdc98a8``  2026-12-25 02:42  prescale in bits 31:16 of a registers packet's
                                                first beat, ``sampled`` in decision beat 1, bit 33
1.2      E4      ``7fa0137``  2026-12-25 07:39  none, spare cells added
1.3      E7      ``f92cb2a``  2026-12-25 11:09  an overflow event triggers unless unconfigured
2.0      F12     ``288d282``  2026-12-25 16:34  none, macro clock gates inside
3.0      F13     ``6605c74``  2026-12-25 21:40  none, clock from 709 to 666 ps, budgets kept in ps
3.1      E8      ``b13a979``  2026-12-26 03:13  compare in decision beat 1, bit 34
4.0      F14     ``a96e3d7``  2026-12-26 07:37  none, every view new
4.1      F14     ``7c7f389``  2026-12-26 12:11  none, hand-off views and notes completed
4.2      F15     ``74298e1``  2026-12-26 23:33  ports quiet from the first cycle of the internal
                                                reset, a decision whose beat 0 transferred
                                                completes its beat 1 across a reset
=======  ======  ===========  ================  ====================================================

Every release keeps the pin places of release 1.0, and the supply stripes
are those of release 2.0, so the block takes its place in the floorplan
unchanged. Against release 4.1 every view is new, and the abstract keeps its
pins and outline (R41's frozen check).

2 Hand-off views
================

The views are built from the routed database of F15 by ``make views`` (H7)
and stand under ``build/flow/``, as listed in the following table. The mode is
``func`` or ``shift`` and the corner ``ss``, ``tt`` or ``ff``.

======================  ===============================================  ==================================
View                    File                                             Use
======================  ===============================================  ==================================
Layout                  ``6_final.gds``                                  chip assembly
Abstract                ``views/ibiza_gnn.lef``                          floorplan and routing
Timing                  ``views/ibiza_gnn_ss.lib``, ``_tt``, ``_ff``     top-level STA, func mode
Netlist                 ``views/ibiza_gnn.v``                            simulation, equivalence, flat STA
Parasitics              ``views/ibiza_gnn.spef``                         flat STA
Resolved constraints    ``views/ibiza_gnn_{mode}_{corner}.sdc``          flat STA of the block
Top-level constraints   ``views/ibiza_gnn_{mode}_{corner}_top.sdc``      top-level STA with the Liberty
                                                                         views
Spare dont_touch        ``views/ibiza_gnn_spares_dont_touch.tcl``        top-level optimization (section 9)
Spare cells             ``views/ibiza_gnn_spares.tsv``                   metal-only fixes (section 9)
Port table              ``views/ibiza_gnn_ports.tsv``                    top-level pin planning
Scan order, chains      ``views/ibiza_gnn_scan_order.tsv``,              test pattern generation
                        ``_scan_chains.tsv``
======================  ===============================================  ==================================

Each Liberty view is written with one corner loaded, from the functional
constraints without the port driving cells, because the top level adds its
own drivers. The views therefore model the func mode only, and ``scan_en``
carries no arc. Of the two ``rising_edge`` arcs of each output, the one with
``sdf_cond`` holds the early times. The netlist leaves out the filler, decap
and tap cells, and the parasitics are those of the routed database, one file
for every corner.

2.1 Resolved constraints
------------------------

The sources ``constraints/func.sdc`` and ``constraints/shift.sdc`` take the
budget reference from a Tcl procedure of the sign-off installation, so they
are not hand-off items. In each resolved file that procedure is replaced by
``-reference_pin`` on the clock pin of the register whose midpoint arrival
lies nearest the mean at that corner, with the clock propagated, so any STA
tool can read it with the hand-off netlist and SPEF. The files pick their
registers on the routed database's parasitics and sign-off on its own
extraction, so the picks differ. The mean midpoint arrivals that they match
are given in the following table.

======  ==========  ==========  ===========
Corner  R41         func files  shift files
======  ==========  ==========  ===========
SS      283.6 ps    283.0 ps    283.0 ps
TT      215.5 ps    214.6 ps    214.6 ps
FF      178.0 ps    177.0 ps    177.0 ps
======  ==========  ==========  ===========

``make check-handoff`` times the hand-off netlist and SPEF in plain OpenSTA
under each resolved file and under its source. On F15 the slacks of every
port are equal in both modes at all three corners (run H7): 168 setup and 167
hold slacks in func and 169 and 168 in shift at each corner, largest
difference 0.00 ps. A port on no timed path is written with an infinite slack
and fails the check unless ``checks/untimed_ports.tsv`` lists it with its
reason. Three port checks stand there: ``scan_en`` in func, held at 0, and
the hold of ``rst_n`` in both modes, which is cut at the synchronizer. The
check failed, as it must, on a copy of the func SS file without the reference
pins (334 differences) and on a list without the reset's hold (H7).

2.2 Constraints for a top level
-------------------------------

``views/ibiza_gnn_{mode}_{corner}_top.sdc`` time the block from its Liberty
views in a top-level timer, beside the resolved files, which time it flat.
Each puts the clock at the ``clk`` pin, gives the budgets as plain numbers
with the early and late arrival of the reference register at that corner
folded into them, and sets no clock latency. The arcs of the Liberty views
already count from the ``clk`` pin (section 4.3), so a latency added at the
top level would count the block's own tree twice. Every ``-max`` budget takes
the late arrival and every ``-min`` budget the early one, added to an input
delay and taken from an output delay. The reset's bound ignores clock latency
in the source, which a model cannot do, so in the top-level form it is
shortened by the early clock arrival at the synchronizer's first stage and
given back the 21 ps setup uncertainty, which a bound without latency does
not take. The numbers, taken on the hand-off netlist and SPEF with the port
drivers of the constraints, are given in the following table. They are the
same in both modes.

======  ===================  ==================  =====================
Corner  Reference, early     Reference, late     Synchronizer, early
======  ===================  ==================  =====================
SS      262.87 ps            303.05 ps           260.69 ps
TT      199.35 ps            229.90 ps           197.04 ps
FF      164.43 ps            189.50 ps           162.62 ps
======  ===================  ==================  =====================

``make check-handoff`` also times the netlist and SPEF under each top-level
file and finds every port slack equal to that under the resolved file, in both
modes at all three corners (largest difference 0.00 ps, H7). This is the path
from the block's budgets to a top level's own constraints: a top level that
instantiates the block writes its budgets as these numbers against its clock
at the ``clk`` pin.

The timing models carry no derate in their clock-to-output and clock tree path
arcs, and the block's own derates in their setup and hold arcs. A top level
therefore applies its 0.95 and 1.05 cell derates to the block's instance as to
any other cell, as the top-level files do, and no check derate.

2.3 Timing model check
----------------------

``make check-model`` instantiates each corner's Liberty view in a top netlist
whose ports carry the block's names, and times it under the top-level func file
of that corner. The flat run times the hand-off netlist and SPEF under the
same file, with the same port drivers (``BUFx2_ASAP7_75t_L``), loads (10 fF)
and derates. Each port then has a setup and a hold slack on both sides, and
their difference must lie within the tolerance of that port and check. The
reference register of the resolved files is not used.

The tolerance is derived from what the model leaves out. Its tables are
interpolated linearly, which errs by at most the second difference of the
three nearest table points times an eighth of the interval squared, on each
axis at the operating point. Its pins show the port driver a lumped
capacitance where the flat run sees the routed net, so the slews at the port
and at ``clk`` differ between the runs. That difference moves the driver's
delay by its ratio of delay to output slew and the arc by its slope against
that slew. The flat run also derated the port driver's delay and the model run
did not, which is bounded by the late derate step of 0.05 times the driver's
delay into the pin capacitance. On F14 that delay was 8.97 against 8.61 ps at
``clk`` at SS, a figure not taken again for this release. For a port p with
the clock c the tolerance is

   t = i + (r + s_p) dS_p + (r + s_c) dS_c + 0.05 (k_p C_p + k_c C_c) + 0.01 ps

where i is the interpolation bound, dS the slew difference, r the driver's
delay per ps of output slew, s the arc's slope against the slew, k the
driver's delay per fF at the pin capacitance C, and 0.01 ps the rounding of
the tables. For an output only the clock terms and the bound of its
clock-to-output table, scaled by the derate, apply. The tolerance is computed
per port from the views and the two runs, and is never widened.

The clock tree path arcs at zero slew are compared with a flat run under the
views' own conditions, with no driver on ``clk`` and the block's derates. The
terms that the flat figures of section 5.1 add are given separately: the
derates, and the ``clk`` driver of the constraints. The model's pin
capacitance is compared with the pin and wire capacitance of the port's net,
and its ``max_transition`` and ``max_capacitance`` with the block's own
limits. The results of run H8 on F15's views are given in the following
table.

==============================  ===========================  ===========================  ===========================
Item                            SS                           TT                           FF
==============================  ===========================  ===========================  ===========================
Port slacks compared            168 setup, 167 hold          168 setup, 167 hold          168 setup, 167 hold
Largest difference              +1.25 ps (tolerance 3.71),   +1.36 ps (3.01),             -1.06 ps (2.44),
                                ``s_axis_tdata[14]`` hold    ``s_axis_tdata[14]`` hold    ``s_axis_tvalid`` setup
Largest share of tolerance      61%, ``scan_out[6]``         87%, ``scan_out[5]``         64%, ``scan_out[9]``
                                setup (-0.77 of 1.27 ps)     setup (-0.78 of 0.90 ps)     setup (-0.50 of 0.78 ps)
Outputs, largest difference     -0.78 ps                     -0.78 ps                     -0.50 ps
Min tree arc, derated / flat    237.98 / 238.03 ps           180.87 / 180.85 ps           149.46 / 149.43 ps
Max tree arc, derated / flat    315.44 / 315.52 ps           241.98 / 241.95 ps           205.76 / 205.75 ps
Derate term, early / late       -12.53 / +15.02 ps           -9.52 / +11.52 ps            -7.86 / +9.80 ps
``clk`` driver, early / late    +12.90 / +15.41 ps           +8.76 / +10.38 ps            +6.02 / +7.11 ps
Pin capacitance, largest diff.  0.0001 fF (170 pins)         0.0001 fF                    0.0001 fF
Port limits                     met                          met                          met
==============================  ===========================  ===========================  ===========================

The largest differences are on ``s_axis_tdata[14]``, ``s_axis_tuser`` and
``s_axis_tvalid``, whose port slew the lumped pin capacitance moves by 2.4 to
3.0 ps at SS. The reset's setup, bounded by the top-level form of section
2.2, agrees within 0.18 ps. The ``max_transition`` of every pin is at most
320 ps, the limit of the block's cells. The model writer gave each output the
``max_capacitance`` of its driving buffer, 92.16 fF, without the port net's
wire, so ``make views`` sets it to the driver's limit less that wire (87.79
to 91.66 fF, ``flow/view_limits.py``). On F14's views the SS view as the
model writer leaves it failed this check on all 83 outputs (H0), a case that
was not run again for this release.

The check's bad case moves the late clock-to-output arc of
``m_axis_tdata[0]`` in a copy of the SS view by 2.5 times that port's setup
tolerance (3.20 ps), and the check fails on that port, at -3.56 ps against
1.28 ps (H8). The shift mode has no model, and is timed flat (section 7.2).

3 Pins
======

The streams leave the block on opposite edges, so that the block sits between
the cleaning stage to the west and the trigger distribution to the east. No
pin is on the north edge. The signal pins are listed in the following table,
with their position along the edge from the south-west corner.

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

Every pin is a 0.024 um wide shape reaching 0.084 um into the die. The pins
are not on a regular pitch, because the pin placer of release 1.0 set each one
near its logic. Adjacent pins are at least 0.096 um apart (two 0.048 um
tracks). ``clk`` is at x = 162.060 um, with ``rst_n`` and ``scan_en`` beside it
at 160.236 and 160.332 um. Chain i has ``scan_in[i]`` and ``scan_out[i]`` in
the i-th 20.52 um stretch of the south edge from the west.

``VDD`` and ``VSS`` are each 30 vertical M9 stripes, 1.6 um wide and 162.018 um
long (y 2.151 to 164.169 um) at a pitch of 10.8 um, ``VSS`` from x = 3.36 um
and ``VDD`` from x = 6.56 um. The top level connects to them from above.
Signals are routed on M2 to M7, and M8 and M9 carry only the power mesh. The
obstructions of the abstract cover M1 to M9 over the whole die, so no
top-level wire may cross the block.

4 Budgets and port timing
=========================

4.1 Budgets
-----------

The pin groups and their budgets are given in the following table. The
outputs of every group are driven from registers, and every budget counts
from the clock pin of the reference register (section 2.1). The minimum input
and output delay is 0. In the block's own timing every input is driven by a
``BUFx2_ASAP7_75t_L`` and every output loaded with 10 fF, and the clock has
21 ps of setup and 8 ps of hold uncertainty.

============================  =====  =========================  ========================
Pins                          Edge   Input delay                Output delay
============================  =====  =========================  ========================
``s_axis_*``                  west   285 ps                     285 ps
``m_axis_*``                  east   355 ps                     355 ps
``scan_in``, ``scan_out``     south  250 ps in func, 3 ns in    250 ps in func, 3 ns in
                                     shift                      shift
``clk``                       south  clock
``rst_n``                     south  asynchronous
``scan_en``                   south  held at 0 in func,
                                     3 ns in shift
============================  =====  =========================  ========================

4.2 Slacks
----------

The sign-off slacks are given in the following table (R41). Setup and Hold
are the worst paths between registers and from the inputs, and Output setup
and Output hold the worst paths to an output. In the shift mode the worst
setup path runs from ``scan_en`` to the scan enable of a configuration
register (``u_config.written[120]``), since ``scan_en`` is timed there.

============  ==========  ============  ==========  ===========
Mode, corner  Setup       Output setup  Hold        Output hold
============  ==========  ============  ==========  ===========
func, SS      +13.4 ps    +67.5 ps      +31.3 ps    +126.9 ps
func, TT      +86.8 ps    +132.6 ps     +20.2 ps    +88.2 ps
func, FF      +123.9 ps   +169.5 ps     +11.5 ps    +60.2 ps
shift, SS     +4.219 ns   +6.712 ns     +31.3 ps    +126.9 ps
============  ==========  ============  ==========  ===========

At SS the worst setup path runs from the sequencer's ``round_u`` into a start
register of weight broadcast column 6, and ``m_axis_tready`` into the east
output registers holds +14.9 ps. At TT ``m_axis_tready`` into
``m_axis_tdata[33]`` is the worst setup path. The worst hold path at FF runs
from a write data register of bank 3 into its SRAM macro, whose timing view
is typical only (section 11). The worst slack of each port group under the
resolved func constraints is given in the following table (H7), as a top
level that times the block flat will see it.

=================  ===  =================================  =================================
Ports              Dir  Setup at SS                        Hold at FF
=================  ===  =================================  =================================
``s_axis_tdata``   in   +113.2 ps (``s_axis_tdata[44]``)   +15.5 ps (``s_axis_tdata[3]``)
``s_axis_tvalid``  in   +152.5 ps                          +24.6 ps
``s_axis_tlast``   in   +154.1 ps                          +24.3 ps
``s_axis_tuser``   in   +158.5 ps                          +27.6 ps
``m_axis_tready``  in   +10.7 ps                           +19.4 ps
``scan_in``        in   +147.2 ps (``scan_in[10]``)        +14.9 ps (``scan_in[12]``)
``rst_n``          in   +557.2 ps                          not checked
``s_axis_tready``  out  +99.0 ps                           +107.8 ps
``m_axis_tdata``   out  +78.2 ps (``m_axis_tdata[22]``)    +67.8 ps (``m_axis_tdata[19]``)
``m_axis_tvalid``  out  +64.1 ps                           +99.2 ps
``m_axis_tlast``   out  +89.3 ps                           +89.6 ps
``scan_out``       out  +126.7 ps (``scan_out[9]``)        +61.5 ps (``scan_out[12]``)
=================  ===  =================================  =================================

The hand-off timing reads ``m_axis_tready`` 4.3 ps below sign-off (H7
against R41). It uses the routed database's parasitics and its own reference
register, and on F14 the correlation runs K1 to K23 traced such gaps to these
two terms. Those runs were not repeated on F15. The top level must keep the
arrival of ``m_axis_tready`` within its 355 ps, since no other input comes as
close to its budget.

4.3 Timing arcs
---------------

The arcs of the Liberty views count from the ``clk`` pin and include the
block's own clock tree, so the input setup arcs are negative. The figures are
read from the tables of F15's views by linear interpolation at a transition
of 20 ps at ``clk`` and at the data pin (sign-off drives ``clk`` at 24 to
26 ps at SS) and at 10 fF of load outside an output. Each range spans the
bits of the group and both edges. The arcs of the ``clk`` pin are given in the
following table. The clock tree path arcs give the insertion delay to the
registers for a rising edge, against which a top-level clock tree balances.

======  ==========  ==========  ==========  ==================
Corner  Min tree    Max tree    Minimum     Minimum pulse,
        path        path        period      high / low
======  ==========  ==========  ==========  ==================
SS      255.3 ps    305.2 ps    661.2 ps    124.0 / 129.6 ps
TT      194.8 ps    234.8 ps    491.5 ps    82.4 / 89.6 ps
FF      161.0 ps    199.6 ps    409.3 ps    60.3 / 70.9 ps
======  ==========  ==========  ==========  ==================

The clock-to-output times are given in the following table, from the least
early time to the greatest late time.

=================  ==================  ==================  ==================
Outputs            SS                  TT                  FF
=================  ==================  ==================  ==================
``s_axis_tready``  497.2 to 527.7 ps   367.3 to 382.0 ps   292.1 to 301.9 ps
``m_axis_tdata``   410.8 to 480.8 ps   308.1 to 354.2 ps   249.9 to 283.6 ps
``m_axis_tvalid``  462.8 to 493.8 ps   348.2 to 364.6 ps   283.0 to 292.2 ps
``m_axis_tlast``   445.9 to 470.1 ps   336.2 to 350.5 ps   273.2 to 283.4 ps
``scan_out``       422.3 to 534.3 ps   307.9 to 390.3 ps   243.4 to 310.7 ps
=================  ==================  ==================  ==================

The setup and hold arcs of the inputs are given in the following table, in
ps. ``rst_n`` has a setup arc only, from its bounded wire to the synchronizer.

=================  =====  ================  ================  ================
Inputs             Arc    SS                TT                FF
=================  =====  ================  ================  ================
``s_axis_tdata``   setup  -134.1 to -47.0   -110.5 to -51.5   -96.9 to -55.2
``s_axis_tvalid``  setup  -108.1 to -107.4  -89.5 to -83.6    -79.7 to -74.7
``s_axis_tlast``   setup  -120.2 to -108.3  -100.6 to -95.4   -89.3 to -87.7
``s_axis_tuser``   setup  -129.9 to -120.1  -102.4 to -101.8  -91.0 to -90.8
``m_axis_tready``  setup  -29.2 to -26.6    -28.5 to -25.6    -24.0 to -23.0
``scan_in``        setup  -134.1 to -61.8   -104.4 to -66.5   -90.6 to -68.1
``rst_n``          setup  -167.6 to -148.6  -133.2 to -122.5  -115.1 to -108.1
``s_axis_tdata``   hold   122.5 to 208.8    104.7 to 164.3    97.3 to 142.0
``s_axis_tvalid``  hold   193.9 to 211.5    152.0 to 160.4    129.5 to 134.6
``s_axis_tlast``   hold   172.6 to 192.2    140.6 to 153.7    123.3 to 132.8
``s_axis_tuser``   hold   184.0 to 200.4    145.8 to 156.2    126.5 to 132.1
``m_axis_tready``  hold   205.4 to 206.8    160.0 to 160.9    136.4 to 137.2
``scan_in``        hold   133.4 to 220.0    118.7 to 166.4    109.6 to 139.3
=================  =====  ================  ================  ================

4.4 Pin capacitance and drive
-----------------------------

Every port's net holds one buffer, the only load of an input and the only
driver of an output. The inputs enter a ``BUFx2`` to ``BUFx4`` (a ``BUFx12f``
for ``m_axis_tready`` and a ``BUFx12`` for ``clk``), and every output is driven
by a ``BUFx2``. The pin capacitance of an input is that of its buffer and wire,
and that of an output the block's own wire, which adds to the top level's
load. The figures of the Liberty views are given in the following table. The
inputs carry no max_capacitance, and their max_transition at TT and FF lies at
most 0.34 ps below that at SS. An output's max_capacitance is that of its
buffer, 92.16 fF, less the block's own wire, and is the same at every corner.

=================  ===  ===============  ===============  ===============  ==================  ========
Ports              Dir  Cap, SS (fF)     Cap, TT (fF)     Cap, FF (fF)     Max transition, SS  Max cap
=================  ===  ===============  ===============  ===============  ==================  ========
``clk``            in   3.217            3.316            3.464            318.5 ps
``rst_n``          in   2.086            2.114            2.157            318.8 ps
``scan_en``        in   1.874            1.901            1.944            319.0 ps
``scan_in``        in   0.687 to 6.794   0.715 to 6.821   0.758 to 6.864   313.0 to 319.8 ps
``s_axis_tdata``   in   0.665 to 6.955   0.692 to 6.983   0.735 to 7.026   313.0 to 319.9 ps
``s_axis_tvalid``  in   6.466            6.498            6.548            312.7 ps
``s_axis_tlast``   in   5.249            5.291            5.355            315.0 ps
``s_axis_tuser``   in   7.074            7.115            7.179            312.7 ps
``m_axis_tready``  in   4.245            4.438            4.739            317.9 ps
``s_axis_tready``  out  2.055            2.055            2.055            320.0 ps            90.11 fF
``m_axis_tdata``   out  0.503 to 3.107   0.503 to 3.107   0.503 to 3.107   320.0 ps            89.05 to
                                                                                                   91.66 fF
``m_axis_tvalid``  out  2.011            2.011            2.011            320.0 ps            90.15 fF
``m_axis_tlast``   out  2.362            2.362            2.362            320.0 ps            89.80 fF
``scan_out``       out  0.595 to 4.367   0.595 to 4.367   0.595 to 4.367   320.0 ps            87.79 to
                                                                                                   91.57 fF
=================  ===  ===============  ===============  ===============  ==================  ========

The port table ``views/ibiza_gnn_ports.tsv`` holds these figures with each
group's buffers, pin span, spacing, shape and arcs. It is written from the
LEF, Liberty and netlist views, and it stops on ports that differ between them.

5 Clock and reset
=================

5.1 Clock
---------

The clock tree is built inside the block from the ``clk`` pin. The late
arrivals of a rising edge at its sinks are given in the following table (F15),
with ``clk`` driven by a ``BUFx2_ASAP7_75t_L``, the late derate of 1.05 and no
uncertainty.

=================  ======  ==================  ==================  ==================
Sinks              Count   SS                  TT                  FF
=================  ======  ==================  ==================  ==================
Registers          16,047  288.1 to 330.9 ps   216.9 to 252.3 ps   177.3 to 212.9 ps
Macro pins         16      288.9 to 300.0 ps   218.2 to 226.4 ps   178.9 to 187.6 ps
Macro clock gates  16      252.9 to 263.7 ps   193.0 to 200.8 ps   159.8 to 167.8 ps
Other clock gates  34      136.4 to 222.7 ps   106.7 to 169.3 ps   90.5 to 139.7 ps
=================  ======  ==================  ==================  ==================

The registers' mean late arrival is 302.6 ps at SS, 229.2 ps at TT and
188.7 ps at FF. The skew is judged on the midpoint arrival, midway between the
early and the late arrival, and the project's own check holds that of every
register and macro within 33.3 ps of the registers' mean. The midpoint
arrivals are given in the following table (F15).

======  =============  ==================  =======  ==================
Corner  Mean midpoint  Registers, macros   Skew     Farthest from mean
======  =============  ==================  =======  ==================
SS      282.9 ps       269.5 to 309.7 ps   40.2 ps  26.8 ps
TT      214.6 ps       203.3 to 237.0 ps   33.7 ps  22.3 ps
FF      177.0 ps       166.4 to 200.1 ps   33.7 ps  23.1 ps
======  =============  ==================  =======  ==================

Sign-off finds the 117 port registers within 10.3 ps of its mean at SS
(R41). The project's own check finds the largest clock slew at a register at
SS, 52.5 ps, and at the input of a lane's clock gate at TT and FF, 46.0 and
44.0 ps, against a limit of 60 ps. At the register pins sign-off reads
40.0 ps at TT (R41). At SS the register farthest from the mean is one of the
66 east output registers (``u_stream_out.m_axis_*``), and at TT and FF a
product register of lane 1, column 15. The east output registers are clocked
later on purpose, because ``m_axis_tready`` reaches them through its buffer
tree and their load enables. The clock tree stage moves their clock pins
behind one more ``BUFx8_ASAP7_75t_SL`` on each of their 12 leaf nets, which
puts their mean late arrival 23.4 ps after that of all registers at SS,
19.2 ps at TT and 16.4 ps at FF. The offset is declared to sign-off under
``[[timing.offset]]`` in ``signoff/ibiza_gnn.toml``.

5.2 Reset
---------

``rst_n`` may be asserted and released at any time, because it enters a
two-flop synchronizer inside. It is timed only by a maximum delay of one period
from the pin to the first stage, with no hold check. It must be held low for at
least 8 clock cycles. From 3 cycles after ``rst_n`` is first sampled low
until 256 cycles after the internal reset releases, the block accepts no input
beat and presents no new decision. A decision whose beat 0 has transferred
keeps its beat 1 presented until the readout takes it, inside that window or
after it, and the output stream is 0 after it. The readout therefore needs no
reset of its own to stay in step with the block. At power-up the ports are
random until the first reset has acted, so the neighbors must be held in reset
with the block, and the interface specification, section 7, gives the rule
for a beat 1 that the random state presents. A four-state simulation of the
netlist that starts from unknown register values keeps the output stream and
``s_axis_tready`` unknown after reset, because ``stream_out`` keeps the state
of an owed beat 1 across a reset. Such a simulation must start the registers
at 0 or at random values.

5.3 Macro clock gates
---------------------

Each macro's clock passes an ``ICGx8DC`` gate in its wrapper
(``macro_clock_gate``), whose enable is the wrapper's chip-enable register,
which the reset clears, and whose test enable is ``scan_en``. Each gate stands
beside its macro with a clock driver of its own (``macro_clock_driver_*``, a
``BUFx12``), fed from the input net of the leaf driver that it stands in for,
so the macro is clocked with the registers. The gate and its wire add 35.2 to
37.4 ps at SS. The slew at the macro pins and the slack of the gates' enables
are given in the following table (F15), and
``build/flow/clock/6_final_{corner}_gates.tsv`` lists them gate by gate.

======  ================  ===================  ===================
Corner  Slew at the pins  Enable setup slack   Enable hold slack
======  ================  ===================  ===================
SS      32.4 to 33.0 ps   +290.0 to +367.8 ps  +168.2 to +232.5 ps
TT      21.6 to 22.2 ps   +413.0 to +460.6 ps  +111.2 to +156.4 ps
FF      16.0 to 16.5 ps   +478.5 to +509.6 ps  +77.0 to +111.2 ps
======  ================  ===================  ===================

6 Power and IR drop
===================

The power is taken by sign-off at TT (0.7 V, 25 C) over the sustained
workload, a 54.5 us run in the func mode (R41), and split by
``make power-breakdown`` with the macro accesses of that run (P45). The idle
power is reported, not signed off, by ``make power-idle`` over 2,000 cycles
with no input beat, on F15's final netlist and R41's TT parasitics (P46). Both
are given in the following table. Glitch power is left out, because the
activity comes from simulations without cell delays.

===============================  ==========  ==========
Group                            Workload    Idle
===============================  ==========  ==========
SRAM macros, clock pins          5.947 mW    0 mW
SRAM macros, access and outputs  0.117 mW    0 mW
SRAM macros, leakage             2.062 mW    2.062 mW
SRAM macros, allowance           48.000 mW   48.000 mW
Registers                        22.584 mW   15.723 mW
Combinational cells              15.567 mW   0.614 mW
Clock tree                       9.656 mW    7.196 mW
Total                            103.933 mW  73.594 mW
of which leakage                 2.356 mW    2.447 mW
===============================  ==========  ==========

The workload power is within the limit of 110 mW, and the groups of P45 add
up to R41's within 0.001 mW. A macro's clock pin part is the Liberty energy of
its clock pin for each edge that reaches it through the gate. It is 0.085 to
0.102 mW for each projection bank (2.1% to 2.5% of the cycles), 0.18 to
0.32 mW for the maps, features and neighbor lists, 0 for the idle weight set
and 3.70 mW for the weight set in use (91.6%). Ungated, every clock pin would
take 4.04 mW, so the gates save 58.68 mW (P45). The kit's typical SRAM views
charge that energy on every edge, enabled or not, and a compiled SRAM that
stops its own clock would gain much less, so the saving must be taken again
with the chip's SRAM views. Idle, most of the power is the clock at the
registers that no clock gate stops.

The static IR drop with ideal supplies at the 30 M9 pin stripes of each rail
is given in the following table (R41). The block's own drop is held to 3% per
rail, and the chip budget must leave room for the top level's drop beside it.

======  ======  ========  ===================================================================
Rail    Drop    Voltage   Worst at
======  ======  ========  ===================================================================
VDD     1.50%   10.50 mV  ``east_clock_delay_11`` (324.378, 125.55 um)
VSS     1.88%   13.18 mV  ``east_clock_delay_11`` (324.378, 125.28 um)
======  ======  ========  ===================================================================

Both rails drop most at ``east_clock_delay_11``, one of the 12 clock buffers
of the east output registers (section 5.1), which stands east of the last
stripe of each rail.

7 Scan
======

7.1 Chains
----------

The block holds 16,047 scan flops on 16 chains, each from ``scan_in[i]`` to
``scan_out[i]``. ``scan_en`` at 1 shifts the chains and opens every clock
gate, the macro clock gates included, and it must be held at 0 in operation.
The chains are stitched by location, each climbing the west half of its
stripe of the die and coming down the east half, so that it starts and ends
near its south pins. The scan flops are ``SDFH`` cells, which have only a
``QN`` output, so every flop inverts. The chains traced from the hand-off
netlist are given in the following table. A parity of 1 means that
``scan_out`` shows the complement of the bit shifted in at ``scan_in``.

=====  =====  ======    =====  =====  ======    =====  =====  ======    =====  =====  ======
Chain  Flops  Parity    Chain  Flops  Parity    Chain  Flops  Parity    Chain  Flops  Parity
=====  =====  ======    =====  =====  ======    =====  =====  ======    =====  =====  ======
0      1,002  0         4      1,003  1         8      1,003  1         12     1,003  1
1      1,003  1         5      1,003  1         9      1,003  1         13     1,003  1
2      1,003  1         6      1,003  1         10     1,003  1         14     1,003  1
3      1,003  1         7      1,003  1         11     1,003  1         15     1,003  1
=====  =====  ======    =====  =====  ======    =====  =====  ======    =====  =====  ======

The order of flops is new against release 4.1, so test patterns must be
generated again. The 114 spare flops are on no chain. The order file
``views/ibiza_gnn_scan_order.tsv`` lists every flop by chain and position from
``scan_in``, with the parity of the inversions up to that flop, and the chain
file ``views/ibiza_gnn_scan_chains.tsv`` gives each chain's length, inversions
(1,008 to 1,155) and first and last flop.

7.2 Shift timing
----------------

The shift mode runs at a period of 10 ns with 3 ns budgets on every port. The
Liberty views model the func mode only, so shift is timed flat. The hand-off
netlist, SPEF and resolved ``shift`` constraints time every register and scan
port in shift, with ``scan_en`` a timed input in shift mode, not held by case
analysis, because held at 1 it stops the clock edge at the 50 clock gates in
a plain timer. A top level times its scan paths to the block with these files
at each corner. The layout stages time ``scan_en`` with the shift mode's
early budget, so its hold paths to the scan enables are repaired in the
layout.

``make check-shift`` times the shift mode in plain OpenSTA from the hand-off
netlist, SPEF and top-level ``shift`` files at each corner, and counts the
timed endpoints against sign-off's shift timing of the same layout. Both
time 51,407 setup and 51,406 hold endpoints at every corner (H10 against
R41). The figures of ``scan_en`` are given in the following table. The delay
counts from the clock edge at ``clk`` plus the port budget, so it includes the
port driver, and ``scan_en`` reaches the test enable of every one of the
16,097 scan flops and clock gates outside the spares.

======  ====================  ==============  ===============  =================
Corner  Delay to the enables  Setup slack     Hold slack       Worst hold, any
                                                               endpoint
======  ====================  ==============  ===============  =================
SS      138.4 to 2,731.6 ps   +4,145.7 ps     +81.1 ps         +32.0 ps
TT      95.9 to 1,841.5 ps    +5,069.8 ps     +53.8 ps         +21.1 ps
FF      71.5 to 1,347.3 ps    +5,573.5 ps     +35.2 ps         +14.0 ps
======  ====================  ==============  ===============  =================

``scan_en`` meets its 3 ns setup budget with 4.1 ns to spare at SS, and its
hold budget of 0 ps after the reference register's clock with 35.2 ps to
spare at FF. The check failed, as it must, on a test enable left unreached
and on sign-off facts short of one endpoint (H10).

8 Register slots
================

The registers of the datapath are placed on fixed slots before global
placement by ``flow/slices.tcl`` and marked firm, so that placement keeps
them. The slots follow the data flow and the lanes' bit order, and every
register must end within 2.0 um of its slot (``checks/slots.py``). The
registers placed are given in the following table. On F15 all 8,488 stand on
their slots.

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

9 Spare cells and metal-only fixes
==================================

The layout holds 57 groups of spare cells, so that a change of function can be
made in the metal layers alone. They are planned on the legal placement and
placed with the logic by ``flow/spares.tcl``, ahead of the clock tree and
routing (block specification, section 9.1). The pool of F15 is given in the
following table. Every spare and tie cell of F15 is free.

===========  =========  =====  =====    ===========  =========  =====  =====
Cell         Threshold  Group  Pool     Cell         Threshold  Group  Pool
===========  =========  =====  =====    ===========  =========  =====  =====
``SDFHx1``   RVT        2      114      ``AO21x1``   RVT        1      57
``INVx1``    RVT        3      171      ``NAND2x1``  RVT        1      57
``INVx2``    RVT        1      57       ``NOR2x1``   RVT        1      57
``BUFx2``    RVT        1      57       ``AND2x2``   RVT        1      57
``BUFx4``    LVT        1      57       ``OR2x2``    RVT        1      57
``AO32x1``   RVT        2      114      Spares                  15     855
``TIELOx1``  LVT        1      57       ``TIEHIx1``  LVT        1      57
===========  =========  =====  =====    ===========  =========  =====  =====

Every logic cell lies within 25 um of a group's centre, and the farthest lies
23.86 um from one (``checks/spare_reach.py``). The spares and tie cells are
0.88% of the 109,567 placed cells (R41) and 0.70% of the cell area. The spare
view ``views/ibiza_gnn_spares.tsv`` lists every spare and tie cell with its
group, the unit that the group mostly serves, the group's centre, the cell,
its threshold flavour, place and orientation, and for a spare that a fix
uses, the role ``used`` and the net that it drives.

Every spare input is tied to the low tie of its group through a short net
(``sparetie_gNNN_net``), and every spare output is open. A spare flop's clock
is tied low as well, so the spares load neither the clock tree nor any signal
net. The spares, the tie cells and the tie nets are marked dont_touch in the
database, which a repair must respect. A flow that reads only the DEF or the
netlist does not see that mark, so ``make views`` writes it from the spare view
into ``views/ibiza_gnn_spares_dont_touch.tcl``. The file sets
``set_dont_touch`` on every ``spare_`` and ``sparetie_`` cell and on the tie
nets, and ``make check-spare-dont-touch`` counts it against the spare view and
the netlist and loads it into a timer (855 spare and 114 tie cells and 57 tie
nets in F15, H9). A top-level flow that optimizes around the block's netlist
must source it after linking. The check failed, as it must, on a file with a
cell left out, an unknown cell and an unparsed line, and on a missing file
(H9).

9.1 Procedure
-------------

A metal-only fix starts from the final database and the netlist of the new RTL
(``make metal``), in this way.

1. The changed cones, found against the final netlist, are mapped onto the
   spare gates nearest the cells that they join, with spare inverters where
   needed and the group's ties for constants. A change that start cells can
   make with pins moved takes no spare.
2. The chosen spares, ties and tie nets lose their dont_touch mark while they
   are joined, and take it again after. No other mark, cell or place may
   change, and the stage stops if one does.
3. A spare flop's clock is joined to the nearest clock leaf, whose registers
   then arrive about 0.5 to 0.9 ps later at SS, so that leaf must be timed
   again.
4. Every start wire stays, and the new connections are routed on the fix's
   own layers with every other net held.
5. The fixed layout must pass sign-off's frozen check and the project's wire
   comparison (``make check-metal``), and the spare view and the dont_touch
   file are written again.

9.2 Held and free tracks
------------------------

A fix is planned to reach its spares on ``M2`` and ``M3``. During routing one
``M2`` and one ``M3`` track across each group's box (12 um long, centred on
the group's cells) is held under an obstruction, which the final stage
removes. The wide groups ``g054`` and ``g057``, by the result queue and the
output stream, hold 8 tracks on each of ``M2``, ``M3`` and ``M4`` for
multi-input spares. The held tracks are chosen by ``flow/spare_tracks.py``
before routing, nearest the group's centre within 3 um and clear of macro,
power, pin, blockage and cell shapes, and the row segment under each held
``M2`` track is closed before each timing repair. The route stage releases a
held track that blocks the only access to a pin, as it did for the ``M2``
track of ``g032`` (``build/flow/spare_tracks_routed.tsv``). Every other held
track of F15 is free after routing, 59 on ``M2``, 71 on ``M3`` and 16 on
``M4``.

The free tracks across each group's 10 um box were counted on the final DEF by
``make headroom``, which fails on a held track that is not free and on a wide
group with fewer than 8 free tracks on a layer. A track is free when no power,
macro, pin, cell, blockage, wire or via shape lies on it across the box. The
counts are given in the following table, with the cause where none is free.
Held M2 tells whether the held ``M2`` track is free, released or none, and for
a wide group how many of its 8 are free. The held ``M3`` track is free in
every group, and the group centres are in the spare view.

========  =========  =========  ========    ========  =========  =========  ========    ========  =========  =========  ========
Group     M2         M3         Held M2     Group     M2         M3         Held M2     Group     M2         M3         Held M2
========  =========  =========  ========    ========  =========  =========  ========    ========  =========  =========  ========
``g001``  166        205        free        ``g020``  1          2          free        ``g039``  1          1          free
``g002``  163        203        free        ``g021``  0 (macro)  78         none        ``g040``  1          1          free
``g003``  0 (macro)  57         none        ``g022``  0 (macro)  17         none        ``g041``  1          1          free
``g004``  0 (macro)  87         none        ``g023``  1          5          free        ``g042``  51         83         free
``g005``  0 (macro)  62         none        ``g024``  204        258        free        ``g043``  1          1          free
``g006``  202        258        free        ``g025``  0 (macro)  56         free        ``g044``  0 (wires)  1          free
``g007``  0 (wires)  31         none        ``g026``  0 (macro)  21         free        ``g045``  1          1          free
``g008``  55         215        free        ``g027``  1          1          free        ``g046``  2          36         free
``g009``  0 (macro)  55         none        ``g028``  1          1          free        ``g047``  1          5          free
``g010``  0 (macro)  11         none        ``g029``  1          1          free        ``g048``  1          1          free
``g011``  73         152        free        ``g030``  60         122        free        ``g049``  1          1          free
``g012``  2          103        free        ``g031``  1          1          free        ``g050``  1          5          free
``g013``  1          10         free        ``g032``  0 (wires)  1          released    ``g051``  1          2          free
``g014``  0 (macro)  44         none        ``g033``  1          1          free        ``g052``  55         183        free
``g015``  5          21         free        ``g034``  1          2          free        ``g053``  1          15         free
``g016``  1          20         free        ``g035``  1          1          free        ``g054``  8          8          8 of 8
``g017``  44         69         free        ``g036``  1          0 (macro)  free        ``g055``  0 (macro)  80         free
``g018``  0 (macro)  48         none        ``g037``  1          1          free        ``g056``  0 (macro)  43         free
``g019``  0 (wires)  16         none        ``g038``  1          1          free        ``g057``  0 (macro)  10         8 of 8
========  =========  =========  ========    ========  =========  =========  ========    ========  =========  =========  ========

In the eleven groups whose held ``M2`` track is none, every ``M2`` track
within 3 um of the centre crosses a macro. In ``g025``, ``g026``, ``g055``,
``g056`` and ``g057`` every ``M2`` track across the box crosses a macro, and
the held track is free because its span was slid clear of it, as was the
``M3`` span of ``g036``. Across their own boxes the wide groups keep 8, 8 and
8 free tracks (``g054``) and 9, 10 and 8 (``g057``, box slid by 3.132 um on
``M2`` and ``M4``) on ``M2``, ``M3`` and ``M4``. Every group has a free
vertical track on ``M3``, ``M5`` or ``M7``, and every group but ``g032`` and
``g044`` a free horizontal one on ``M2``, ``M4`` or ``M6``. For the 20 groups
in the lane band, ``build/flow/lane_routes.tsv`` lists the nearest group
outside the band with a free horizontal track. The way out rises on ``M7`` in
every band group but ``g035``, which rises on ``M3``, and the longest is
81.6 um (``g039`` to ``g050``).

9.3 Rules for a fix
-------------------

A metal-only fix of F15 must use the groups by the following rules, which
come from the fix of release 3.1 on F13 (release history, section 5.3).

- A multi-input spare goes only to a group that keeps at least 8 free tracks
  across its box on the fix's layers, such as the wide groups ``g054`` and
  ``g057``. A free track in the count does not guarantee pin access, because
  the count models no end-of-line or via rule.
- A single-input copy, buffer or inverter stands next to its source, and a
  cell on a path as tight as ``m_axis_tready`` takes a cell of its own kind
  next to the cells that it drives.
- A group with few free tracks takes only the cells that must sit on short
  nets there, and the fix plans its layers up to ``M5`` from the start.
- A fix in a group that holds no ``M2`` track reaches its spares from ``M3``.
- A net of 50 um or more to a spare must be timed before it is routed, because
  such nets of release 3.1 reached a slew of 350 to 438 ps against the limit of
  320 ps.

10 Compact outline
==================

The figures of this section are F14's (release 4.1) and were not measured on
F15, because the compact outline was not laid out again for this release.
``ibiza_gnn_compact`` lays out the netlist of F14 on a die of 311.04 x
157.68 um, with the same constraints, pin edges and pin order, so its cells
and macros take 71.1% of the core (C1) against 63.7% (F14). Its three macro
arrangements (block specification, section 9.2) were built through the clock
tree and judged at global route as runs C1 (A, ``weights_east``), C2 (B,
``features_east``) and C3 (C, ``banks_over_memories``), and global route
overflowed in all three. The prediction for A (block specification, section
9.2.6), the router's figures and their cause are given in the following table.

====  ====================  ===============================  =================================================
Run   Predicted             Global route                     Cause
====  ====================  ===============================  =================================================
C1    about 150% at the     185% at the worst gcell          4,338 nets cross the edge of the west area,
      worst gcell, about    (93.5, 112.9 um), 50% of the     (0, 0) to (142.5, 157.7) um, against 3,791
      600 gcells over in    die over capacity, 2,190 gcell   tracks (14% more), from the west memories and
      the lane band         edges short                      banks across the 55 um lane band
C2    not predicted         175%, 42% over, 3,612 edges      the same edge, 4,247 nets against 3,780 tracks
                            short                            (12% more)
C3    not predicted         294%, 54% over, 26,706 edges     the middle column, (136.2, 0) to (223.4, 157.7)
                            short                            um, 8,203 nets against 6,461 tracks (27% more)
F14   n/a                   135%, 22% over, no edge short    none
====  ====================  ===============================  =================================================

The prediction for A was far too low. Its band has 14% fewer horizontal
tracks than that of F13 for the same nets, and half the die then asks for more
than detailed routing can fill. The compact outline therefore has no routed
layout and no hand-off views, and every check that needs one stands in
``signoff/pending`` with its reason.

11 Estimates and figures not measured
=====================================

The SRAM macros have typical views only, so the paths through them (timed
with twice the cell derate), the power, the saving of the macro clock gates
and the IR drop are estimates. The following figures were not measured:

- The output drive as a resistance or a current. It is given only as the
  buffer's size.
- The DRC of the windows that no draw took. R41's DRC deck checked a draw of
  113 of the die's 561 windows. The seven further draws that passed (D46 to
  D52) were taken on F14 and were not repeated for this release.
- The routing room of a metal-only fix beyond free tracks. The count of
  section 9.2 models no end-of-line, corner, cut or via landing rule.
- The port slacks of the hand-off files against sign-off's own, port by port,
  since the reference registers differ (section 2.1).
- Every figure of the compact outline after global route.
- The arcs of section 4.3 as figures in a top-level timer. They were read
  from the tables of F15's Liberty views by interpolation, and the model
  check of section 2.3 times them in a top netlist only as port slacks.
