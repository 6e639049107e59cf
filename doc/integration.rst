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
in the block specification. This is release 4.1 of the block.

Release 4.1 delivers F14, the layout of release 4.0 (trial T28), as its whole
sign-off R36 passed it, with 29 checks passed, DRC, LVS, equivalence and the
gate simulation among them. The block is not laid out again. R39 rebuilt F14
byte for byte in a fresh clone of the release 4.1 code and signed it off
again, with the shift constraints of section 7.2. Release 4.1 adds the timing arcs, pin
figures and power split of F14, constraints for a top-level timer and a Tcl
file that keeps the spare cells (sections 2 and 9).

The ports behave as in release 3.1, cycle for cycle, on all 13 bench runs
(1,998,612 cycles, ``make sim-port-trace``), except where the reset path
differs on purpose (section 5.2): in the first cycle of the internal reset,
and while a beat 1 owed at a reset stays presented. A readout counts an event as
rejected by the classifier when bit 51 of decision beat 0 and bit 34 of beat 1
are both 0 (interface specification, section 5). A decision leaves the block
12,000 cycles after the last beat of its event, 7.99 us at 666 ps, and a
readout that keeps each event's waveforms until then must be deep enough for
it.

Figures are those of F14 and of R36 unless another run is named. Runs P41 to
P44 were taken on F14's sign-off and views for release 4.1 (release history,
section 7). The main figures are given in the following table. Power and IR
drop are estimates, because the SRAM macros have typical views only.

=======================================  ==================  ======
Figure                                   Value               Run
=======================================  ==================  ======
Die                                      328.32 x 166.32 um  R36
Core, 2.16 um inside the die edge        324.0 x 162.0 um    R36
Setup slack, func mode at SS             +15.5 ps            R36
Hold slack, func mode at FF              +9.2 ps             R36
Power, sustained workload at TT          103.0 mW            R36
Idle power, with the macro allowance     73.4 mW             P42
Static IR drop, VDD / VSS                1.40% / 1.26%       R36
Spare groups, spare and tie cells        57, 855 and 114     F14
=======================================  ==================  ======

A compact outline of the same netlist overflowed at global route and is not
delivered (section 10).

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
=======  ======  ===========  ================  ====================================================

Every release keeps the pin places of release 1.0, and the supply stripes
are those of release 2.0, so the block takes its place in the floorplan
unchanged. Against release 3.1 every view is new, and the abstract keeps its
pins and outline.

2 Hand-off views
================

The views are built from the routed database of F14 by ``make views`` and
stand under ``build/flow/``, as listed in the following table. The mode is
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
Corner  R36         func files  shift files
======  ==========  ==========  ===========
SS      297.9 ps    299.1 ps    297.0 ps
TT      224.0 ps    224.5 ps    223.3 ps
FF      182.6 ps    182.6 ps    181.9 ps
======  ==========  ==========  ===========

``make check-handoff`` times the hand-off netlist and SPEF in plain OpenSTA
under each resolved file and under its source. On F14 the slacks of every
port are equal in both modes at all three corners (run H1): 168 setup and 167
hold slacks in func and 169 and 168 in shift at each corner, largest
difference 0.00 ps. A port on no timed path is written with an infinite slack
and fails the check unless ``checks/untimed_ports.tsv`` lists it with its
reason. Three port checks stand there: ``scan_en`` in func, held at 0, and
the hold of ``rst_n`` in both modes, which is cut at the synchronizer. The
check failed, as it must, on a copy of the func SS file without the reference
pins (334 differences) and on a list without the reset's hold (H3).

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
SS      278.98 ps            319.26 ps           273.73 ps
TT      208.32 ps            240.61 ps           206.93 ps
FF      170.43 ps            194.69 ps           169.60 ps
======  ===================  ==================  =====================

``make check-handoff`` also times the netlist and SPEF under each top-level
file and finds every port slack equal to that under the resolved file, in both
modes at all three corners (largest difference 0.00 ps, H1). This is the path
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
did not (8.97 against 8.61 ps at ``clk`` at SS), which is bounded by the late
derate step of 0.05 times the driver's delay into the pin capacitance. For a
port p with the clock c the tolerance is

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
limits. The results of run H2 on F14's views are given in the following
table.

==============================  ===========================  ===========================  ===========================
Item                            SS                           TT                           FF
==============================  ===========================  ===========================  ===========================
Port slacks compared            168 setup, 167 hold          168 setup, 167 hold          168 setup, 167 hold
Largest difference              +3.86 ps (tolerance 7.28),   +4.11 ps (5.31),             +3.57 ps (3.93),
                                ``s_axis_tdata[9]`` hold     ``s_axis_tdata[9]`` hold     ``s_axis_tdata[9]`` hold
Largest share of tolerance      60%, ``m_axis_tvalid``       80%, ``scan_out[8]``         92%, ``s_axis_tvalid``
                                setup (-0.70 of 1.17 ps)     setup (-0.55 of 0.69 ps)     setup (-3.53 of 3.83 ps)
Outputs, largest difference     -0.70 ps                     -0.56 ps                     -0.41 ps
Min tree arc, derated / flat    248.12 / 248.11 ps           186.15 / 186.18 ps           151.37 / 151.39 ps
Max tree arc, derated / flat    330.77 / 330.83 ps           251.09 / 251.15 ps           207.32 / 207.36 ps
Derate term, early / late       -13.06 / +15.75 ps           -9.80 / +11.96 ps            -7.97 / +9.87 ps
``clk`` driver, early / late    +11.27 / +13.67 ps           +7.70 / +9.28 ps             +5.33 / +6.39 ps
Pin capacitance, largest diff.  0.0001 fF (170 pins)         0.0001 fF                    0.0001 fF
Port limits                     met                          met                          met
==============================  ===========================  ===========================  ===========================

The largest differences are on the two inputs with the longest port nets,
``s_axis_tdata[9]`` (10.4 fF of wire) and ``s_axis_tvalid``, where the lumped
pin capacitance moves the port slew by about 7 ps at SS. The reset's setup,
bounded by the top-level form of section 2.2, agrees within 0.23 ps. The
``max_transition`` of every pin is at most 320 ps, the limit of the block's
cells. The model writer gave each output the ``max_capacitance`` of its
driving buffer, 92.16 fF, without the port net's wire, so ``make views`` sets
it to the driver's limit less that wire (88.19 to 91.98 fF,
``flow/view_limits.py``). The SS view as the model writer leaves it fails
this check on all 83 outputs (H0).

The check's bad case moves the late clock-to-output arc of
``m_axis_tdata[0]`` in a copy of the SS view by 2.5 times that port's setup
tolerance (2.84 ps), and the check fails on that port, at -3.65 ps against
1.13 ps (H2). The shift mode has no model, and is timed flat (section 7.2).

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

The sign-off slacks are given in the following table (R38, equal to R36 in
the func mode). Setup and Hold are the worst paths between registers and from
the inputs, and Output setup and Output hold the worst paths to an output. In
the shift mode the worst setup path runs from ``scan_en`` to the test enable
of a macro clock gate, since ``scan_en`` is timed there.

============  ==========  ============  ==========  ===========
Mode, corner  Setup       Output setup  Hold        Output hold
============  ==========  ============  ==========  ===========
func, SS      +15.5 ps    +54.3 ps      +15.3 ps    +115.9 ps
func, TT      +90.6 ps    +123.4 ps     +15.5 ps    +82.4 ps
func, FF      +127.7 ps   +160.0 ps     +9.2 ps     +60.6 ps
shift, SS     +4.095 ns   +6.672 ns     +15.3 ps    +115.9 ps
============  ==========  ============  ==========  ===========

At SS the worst setup path runs from a start register of weight broadcast
column 2 into an accumulator of lane 1, and ``m_axis_tready`` into the east
output registers holds +19.8 ps. The worst hold path at FF runs from
``s_axis_tdata[23]`` into its beat register. The worst slack of each port
group under the resolved func constraints is given in the following table
(P43), as a top level that times the block flat will see it.

=================  ===  ===============================  ===============================
Ports              Dir  Setup at SS                      Hold at FF
=================  ===  ===============================  ===============================
``s_axis_tdata``   in   +91.0 ps (``s_axis_tdata[56]``)  +10.6 ps (``s_axis_tdata[33]``)
``s_axis_tvalid``  in   +125.5 ps                        +30.8 ps
``s_axis_tlast``   in   +180.3 ps                        +10.7 ps
``s_axis_tuser``   in   +160.6 ps                        +27.4 ps
``m_axis_tready``  in   +15.7 ps                         +14.1 ps
``scan_in``        in   +158.3 ps (``scan_in[9]``)       +10.7 ps (``scan_in[13]``)
``rst_n``          in   +560.9 ps                        not checked
``s_axis_tready``  out  +136.1 ps                        +91.8 ps
``m_axis_tdata``   out  +64.0 ps (``m_axis_tdata[55]``)  +61.5 ps (``m_axis_tdata[43]``)
``m_axis_tvalid``  out  +70.5 ps                         +97.6 ps
``m_axis_tlast``   out  +52.4 ps                         +103.8 ps
``scan_out``       out  +83.2 ps (``scan_out[10]``)      +63.6 ps (``scan_out[12]``)
=================  ===  ===============================  ===============================

The hand-off timing reads ``m_axis_tready`` 4.1 ps below sign-off, because it
uses the routed database's parasitics and its own reference register. The top
level must keep the arrival of ``m_axis_tready`` within its 355 ps, since no
other input comes as close to its budget.

4.3 Timing arcs
---------------

The arcs of the Liberty views count from the ``clk`` pin and include the
block's own clock tree, so the input setup arcs are negative. The figures are
read from the tables of F14's views by linear interpolation at a transition
of 20 ps at ``clk`` and at the data pin (sign-off drives ``clk`` at about
23 ps) and at 10 fF of load outside an output. Each range spans the bits of
the group and both edges. The arcs of the ``clk`` pin are given in the
following table. The clock tree path arcs give the insertion delay to the
registers for a rising edge, against which a top-level clock tree balances.

======  ==========  ==========  ==========  ==================
Corner  Min tree    Max tree    Minimum     Minimum pulse,
        path        path        period      high / low
======  ==========  ==========  ==========  ==================
SS      265.9 ps    319.8 ps    655.4 ps    130.8 / 136.8 ps
TT      200.3 ps    243.5 ps    489.4 ps    85.1 / 96.6 ps
FF      163.0 ps    201.1 ps    408.6 ps    61.8 / 75.5 ps
======  ==========  ==========  ==========  ==================

The clock-to-output times are given in the following table, from the least
early time to the greatest late time.

=================  ==================  ==================  ==================
Outputs            SS                  TT                  FF
=================  ==================  ==================  ==================
``s_axis_tready``  490.2 to 509.0 ps   358.2 to 371.0 ps   282.4 to 291.3 ps
``m_axis_tdata``   418.2 to 511.2 ps   311.4 to 371.6 ps   250.5 to 296.6 ps
``m_axis_tvalid``  476.1 to 505.3 ps   357.5 to 375.4 ps   288.6 to 303.2 ps
``m_axis_tlast``   486.1 to 522.2 ps   364.5 to 384.7 ps   294.9 to 307.1 ps
``scan_out``       442.1 to 593.0 ps   320.9 to 429.7 ps   252.7 to 340.6 ps
=================  ==================  ==================  ==================

The setup and hold arcs of the inputs are given in the following table, in
ps. ``rst_n`` has a setup arc only, from its bounded wire to the synchronizer.

=================  =====  ================  ================  ================
Inputs             Arc    SS                TT                FF
=================  =====  ================  ================  ================
``s_axis_tdata``   setup  -181.0 to -41.6   -138.2 to -44.0   -115.2 to -48.1
``s_axis_tvalid``  setup  -116.7 to -115.8  -94.4 to -92.1    -83.2 to -81.4
``s_axis_tlast``   setup  -174.4 to -155.4  -135.1 to -124.7  -113.5 to -106.7
``s_axis_tuser``   setup  -122.8 to -113.0  -98.0 to -93.7    -84.9 to -82.9
``m_axis_tready``  setup  -48.5 to -45.8    -40.9 to -40.2    -35.5 to -31.8
``scan_in``        setup  -154.0 to -74.4   -121.0 to -71.8   -102.0 to -72.9
``rst_n``          setup  -184.9 to -167.6  -146.3 to -136.0  -123.6 to -117.4
``s_axis_tdata``   hold   119.6 to 249.2    99.7 to 187.6     91.0 to 157.1
``s_axis_tvalid``  hold   200.8 to 220.8    156.1 to 167.6    131.8 to 139.7
``s_axis_tlast``   hold   219.8 to 247.2    169.1 to 186.1    142.7 to 154.1
``s_axis_tuser``   hold   179.5 to 198.2    141.7 to 152.1    120.3 to 130.2
``m_axis_tready``  hold   231.3 to 232.3    178.0 to 178.2    146.2 to 147.5
``scan_in``        hold   147.6 to 232.1    124.0 to 177.5    113.5 to 148.6
=================  =====  ================  ================  ================

4.4 Pin capacitance and drive
-----------------------------

Every port's net holds one buffer, the only load of an input and the only
driver of an output. The inputs enter a ``BUFx2`` to ``BUFx4`` (a ``BUFx6f``
for ``m_axis_tready`` and a ``BUFx12`` for ``clk``), and every output is driven
by a ``BUFx2``. The pin capacitance of an input is that of its buffer and wire,
and that of an output the block's own wire, which adds to the top level's
load. The figures of the Liberty views are given in the following table. The
inputs carry no max_capacitance, and their max_transition at TT and FF lies at
most 0.3 ps below that at SS. An output's max_capacitance is that of its
buffer, 92.16 fF, less the block's own wire, and is the same at every corner.

=================  ===  ===============  ===============  ===============  ==================  ========
Ports              Dir  Cap, SS (fF)     Cap, TT (fF)     Cap, FF (fF)     Max transition, SS  Max cap
=================  ===  ===============  ===============  ===============  ==================  ========
``clk``            in   2.798            2.897            3.046            318.9 ps
``rst_n``          in   2.230            2.258            2.301            318.7 ps
``scan_en``        in   3.042            3.070            3.113            318.5 ps
``scan_in``        in   0.678 to 6.454   0.706 to 6.482   0.748 to 6.524   313.5 to 319.8 ps
``s_axis_tdata``   in   0.664 to 10.951  0.692 to 10.979  0.735 to 11.022  298.3 to 319.9 ps
``s_axis_tvalid``  in   11.634           11.664           11.710           300.8 ps
``s_axis_tlast``   in   5.941            5.983            6.047            314.3 ps
``s_axis_tuser``   in   0.747            0.779            0.829            319.8 ps
``m_axis_tready``  in   3.070            3.166            3.315            318.5 ps
``s_axis_tready``  out  0.178            0.178            0.178            320.0 ps            91.98 fF
``m_axis_tdata``   out  0.404 to 2.815   0.404 to 2.815   0.404 to 2.815   320.0 ps            89.34 to
                                                                                                   91.76 fF
``m_axis_tvalid``  out  2.139            2.139            2.139            320.0 ps            90.02 fF
``m_axis_tlast``   out  2.885            2.885            2.885            320.0 ps            89.28 fF
``scan_out``       out  0.178 to 3.966   0.178 to 3.966   0.178 to 3.966   320.0 ps            88.19 to
                                                                                                   91.98 fF
=================  ===  ===============  ===============  ===============  ==================  ========

The port table ``views/ibiza_gnn_ports.tsv`` holds these figures with each
group's buffers, pin span, spacing, shape and arcs. It is written from the
LEF, Liberty and netlist views, and it stops on ports that differ between them.

5 Clock and reset
=================

5.1 Clock
---------

The clock tree is built inside the block from the ``clk`` pin. The late
arrivals of a rising edge at its sinks are given in the following table (F14),
with ``clk`` driven by a ``BUFx2_ASAP7_75t_L``, the late derate of 1.05 and no
uncertainty.

=================  ======  ==================  ==================  ==================
Sinks              Count   SS                  TT                  FF
=================  ======  ==================  ==================  ==================
Registers          16,034  298.3 to 344.5 ps   222.0 to 260.4 ps   178.7 to 213.7 ps
Macro pins         16      298.6 to 321.7 ps   222.2 to 242.0 ps   178.4 to 197.3 ps
Macro clock gates  16      262.0 to 282.7 ps   197.3 to 214.6 ps   159.5 to 176.6 ps
Other clock gates  34      154.3 to 235.8 ps   114.8 to 177.4 ps   92.1 to 144.2 ps
=================  ======  ==================  ==================  ==================

The registers' mean late arrival is 320.2 ps at SS, 240.0 ps at TT and
194.8 ps at FF. The skew is judged on the midpoint arrival, midway between the
early and the late arrival, and the project's own check holds that of every
register and macro within 33.3 ps of the registers' mean. The midpoint
arrivals are given in the following table (F14).

======  =============  ==================  =======  ==================
Corner  Mean midpoint  Registers, macros   Skew     Farthest from mean
======  =============  ==================  =======  ==================
SS      299.1 ps       278.9 to 320.9 ps   42.0 ps  21.7 ps
TT      224.5 ps       207.9 to 243.3 ps   35.4 ps  18.9 ps
FF      182.6 ps       167.6 to 200.2 ps   32.6 ps  17.6 ps
======  =============  ==================  =======  ==================

Sign-off finds the 104 port registers within 10.8 ps of its mean at SS
(R36). The largest clock slew is 54.7 ps at SS, 40.2 ps at TT (R36) and
41.8 ps at FF against a limit of 60 ps. The register farthest from the mean is
one of the 66 east output registers (``u_stream_out.m_axis_*``), which are
clocked later on purpose, because ``m_axis_tready`` reaches them through its
buffer tree and their load enables. The clock tree stage moves their clock
pins behind one more ``BUFx8_ASAP7_75t_SL`` on each of their 12 leaf nets,
which puts their late arrival 22.1 ps after the registers' mean at SS,
17.5 ps at TT and 15.3 ps at FF on average. The offset is declared to
sign-off under ``[[timing.offset]]`` in ``signoff/ibiza_gnn.toml``.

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
for a beat 1 that the random state presents.

5.3 Macro clock gates
---------------------

Each macro's clock passes an ``ICGx8DC`` gate in its wrapper
(``macro_clock_gate``), whose enable is the wrapper's chip-enable register,
which the reset clears, and whose test enable is ``scan_en``. Each gate stands
beside its macro with a clock driver of its own (``macro_clock_driver_*``, a
``BUFx12``), fed from the input net of the leaf driver that it stands in for,
so the macro is clocked with the registers. The gate and its wire add 35.3 to
39.0 ps at SS. The slew at the macro pins and the slack of the gates' enables
are given in the following table (F14), and
``build/flow/clock/6_final_{corner}_gates.tsv`` lists them gate by gate.

======  ================  ===================  ===================
Corner  Slew at the pins  Enable setup slack   Enable hold slack
======  ================  ===================  ===================
SS      32.4 to 33.0 ps   +224.2 to +363.1 ps  +173.9 to +251.8 ps
TT      21.6 to 22.1 ps   +370.2 to +457.5 ps  +116.5 to +167.5 ps
FF      16.0 to 16.4 ps   +448.6 to +507.6 ps  +82.0 to +118.4 ps
======  ================  ===================  ===================

6 Power and IR drop
===================

The power is taken by sign-off at TT (0.7 V, 25 C) over the sustained
workload, a 54.5 us run in the func mode (R36), and split by
``make power-breakdown`` with the macro accesses of that run (P41). The idle
power is reported, not signed off, by ``make power-idle`` over 2,000 cycles
with no input beat, on F14's final netlist and R36's TT parasitics (P42). Both
are given in the following table. Glitch power is left out, because the
activity comes from simulations without cell delays.

===============================  ==========  ==========
Group                            Workload    Idle
===============================  ==========  ==========
SRAM macros, clock pins          5.947 mW    0 mW
SRAM macros, access and outputs  0.129 mW    0 mW
SRAM macros, leakage             2.062 mW    2.062 mW
SRAM macros, allowance           48.000 mW   48.000 mW
Registers                        22.478 mW   15.685 mW
Combinational cells              14.815 mW   0.585 mW
Clock tree                       9.530 mW    7.091 mW
Total                            102.962 mW  73.423 mW
of which leakage                 2.325 mW    2.406 mW
===============================  ==========  ==========

The workload power is within the limit of 110 mW, and the groups of P41 add
up to R36's within 0.001 mW. A macro's clock pin part is the Liberty energy of
its clock pin for each edge that reaches it through the gate. It is 0.09 to
0.10 mW for each projection bank (2.1% to 2.5% of the cycles), 0.18 to
0.32 mW for the maps, features and neighbor lists, 0 for the idle weight set
and 3.70 mW for the weight set in use (91.6%). Ungated, every clock pin would
take 4.04 mW, so the gates save 58.68 mW (P41). The kit's typical SRAM views
charge that energy on every edge, enabled or not, and a compiled SRAM that
stops its own clock would gain much less, so the saving must be taken again
with the chip's SRAM views. Idle, most of the power is the clock at the
registers that no clock gate stops.

The static IR drop with ideal supplies at the 30 M9 pin stripes of each rail
is given in the following table (R36). The block's own drop is held to 3% per
rail, and the chip budget must leave room for the top level's drop beside it.

======  ======  ========  ===================================================================
Rail    Drop    Voltage   Worst at
======  ======  ========  ===================================================================
VDD     1.40%   9.81 mV   ``g_copy[1].u_neighbors.wdata_q[1]$_DFFE_PP_`` (71.6, 141.8 um)
VSS     1.26%   8.83 mV   ``_109283_`` (118.1, 10.3 um)
======  ======  ========  ===================================================================

7 Scan
======

7.1 Chains
----------

The block holds 16,034 scan flops on 16 chains, each from ``scan_in[i]`` to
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
0      1,002  0         4      1,002  0         8      1,002  0         12     1,002  0
1      1,002  0         5      1,002  0         9      1,002  0         13     1,002  0
2      1,002  0         6      1,002  0         10     1,002  0         14     1,002  0
3      1,002  0         7      1,003  1         11     1,002  0         15     1,003  1
=====  =====  ======    =====  =====  ======    =====  =====  ======    =====  =====  ======

The order of flops is new against release 3.1, so test patterns must be
generated again. The 114 spare flops are on no chain. The order file
``views/ibiza_gnn_scan_order.tsv`` lists every flop by chain and position from
``scan_in``, with the parity of the inversions up to that flop, and the chain
file ``views/ibiza_gnn_scan_chains.tsv`` gives each chain's length, inversions
(1,008 to 1,142) and first and last flop.

7.2 Shift timing
----------------

The shift mode runs at a period of 10 ns with 3 ns budgets on every port. The
Liberty views model the func mode only, so shift is timed flat. The hand-off
netlist, SPEF and resolved ``shift`` constraints time every register and scan
port in shift, with ``scan_en`` a timed input in shift mode, not held by case
analysis. A top level times its scan paths to the block with these files at
each corner.

``make check-shift`` times the shift mode in plain OpenSTA from the hand-off
netlist, SPEF and top-level ``shift`` files at each corner, and counts the
timed endpoints against sign-off's shift timing of the same layout. Both time
51,368 setup and 51,367 hold endpoints at every corner (H5 against Q11). With
``scan_en`` held at 1, as in release 4.0, a plain timer passed no clock edge
through the 50 clock gates and sign-off timed 35,284 endpoints. The figures of
``scan_en`` are given in the following table. The delay counts from the clock
edge at ``clk`` plus the port budget, so it includes the port driver, and
``scan_en`` reaches the test enable of every one of the 16,084 scan flops and
clock gates outside the spares.

======  ====================  ==============  ===============  =================
Corner  Delay to the enables  Setup slack     Hold slack       Worst hold, any
                                                               endpoint
======  ====================  ==============  ===============  =================
SS      149.4 to 2,774.5 ps   +4,017.9 ps     +105.3 ps        +13.1 ps
TT      103.2 to 1,848.9 ps   +5,004.7 ps     +67.2 ps         +13.7 ps
FF      75.6 to 1,339.6 ps    +5,545.8 ps     +44.5 ps         +10.6 ps
======  ====================  ==============  ===============  =================

``scan_en`` meets its 3 ns setup budget with 4.0 ns to spare at SS, and its
hold budget of 0 ps after the reference register's clock with 44.5 ps to
spare at FF. The
check failed, as it must, on a test enable left unreached and on sign-off
facts short of one endpoint (H6).

8 Register slots
================

The registers of the datapath are placed on fixed slots before global
placement by ``flow/slices.tcl`` and marked firm, so that placement keeps
them. The slots follow the data flow and the lanes' bit order, and every
register must end within 2.0 um of its slot (``checks/slots.py``). The
registers placed are given in the following table. On F14 all 8,488 stand on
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
routing (block specification, section 9.1). The pool of F14 is given in the
following table. Every spare and tie cell of F14 is free.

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
23.72 um from one (``checks/spare_reach.py``). The spares and tie cells are
0.90% of the 108,001 placed cells and 0.71% of the cell area (R36). The spare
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
nets in F14, H4). A top-level flow that optimizes around the block's netlist must
source it after linking.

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
removes. The wide groups ``g053`` and ``g057``, by the result queue and the
output stream, hold 8 tracks on each of ``M2``, ``M3`` and ``M4`` for
multi-input spares. The held tracks are chosen by ``flow/spare_tracks.py``
before routing, nearest the group's centre within 3 um and clear of macro,
power, pin, blockage and cell shapes, and the row segment under each held
``M2`` track is closed before each timing repair. The route stage releases a
held track that blocks the only access to a pin, as it did for the ``M2``
track of ``g020`` (``build/flow/spare_tracks_routed.tsv``). Every other held
track of F14 is free after routing, 58 on ``M2``, 71 on ``M3`` and 16 on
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
``g001``  162        255        free        ``g020``  35         21         released    ``g039``  1          1          free
``g002``  35         55         free        ``g021``  0 (macro)  86         none        ``g040``  1          2          free
``g003``  0 (macro)  47         none        ``g022``  0 (macro)  87         none        ``g041``  1          1          free
``g004``  0 (macro)  82         none        ``g023``  0 (macro)  65         none        ``g042``  1          2          free
``g005``  0 (macro)  56         none        ``g024``  1          4          free        ``g043``  54         181        free
``g006``  0 (wires)  24         none        ``g025``  204        258        free        ``g044``  1          1          free
``g007``  199        256        free        ``g026``  1          2          free        ``g045``  1          1          free
``g008``  0 (macro)  187        free        ``g027``  1          1          free        ``g046``  1          1          free
``g009``  0 (macro)  58         free        ``g028``  49         0 (macro)  free        ``g047``  1          1          free
``g010``  0 (macro)  46         none        ``g029``  1          1          free        ``g048``  1          12         free
``g011``  0 (macro)  24         none        ``g030``  1          1          free        ``g049``  0 (macro)  6          free
``g012``  0 (macro)  10         none        ``g031``  1          24         free        ``g050``  1          2          free
``g013``  16         3          free        ``g032``  1          12         free        ``g051``  1          9          free
``g014``  0 (macro)  54         none        ``g033``  1          3          free        ``g052``  1          4          free
``g015``  2          29         free        ``g034``  1          5          free        ``g053``  8          14         8 of 8
``g016``  0 (macro)  25         none        ``g035``  1          1          free        ``g054``  1          7          free
``g017``  21         18         free        ``g036``  1          1          free        ``g055``  55         184        free
``g018``  7          4          free        ``g037``  1          1          free        ``g056``  1          13         free
``g019``  42         82         free        ``g038``  1          1          free        ``g057``  0 (macro)  8          8 of 8
========  =========  =========  ========    ========  =========  =========  ========    ========  =========  =========  ========

In the twelve groups whose held ``M2`` track is none, every ``M2`` track
within 3 um of the centre crosses a macro. In ``g008``, ``g009``, ``g028``,
``g049`` and ``g057`` the held track is free because its span was slid clear
of the macro. Across their own boxes the wide groups keep 8, 14 and 10 free
tracks (``g053``) and 8, 8 and 8 (``g057``, box slid by 1.512 um) on ``M2``,
``M3`` and ``M4``. Every group has a free horizontal track on ``M2``, ``M4``
or ``M6`` and a free vertical one on ``M3``, ``M5`` or ``M7``. For the 21
groups in the lane band, ``build/flow/lane_routes.tsv`` lists the nearest
group outside the band with a free horizontal track. The way out rises on
``M7`` in every band group but ``g036``, and the longest is 98.3 um (``g040``
to ``g032``).

9.3 Rules for a fix
-------------------

A metal-only fix of F14 must use the groups by the following rules, which
come from the fix of release 3.1 on F13 (release history, section 5.3).

- A multi-input spare goes only to a group that keeps at least 8 free tracks
  across its box on the fix's layers, such as the wide groups ``g053`` and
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

``ibiza_gnn_compact`` lays out the same netlist on a die of 311.04 x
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
- The DRC of the windows that no draw took. R36's DRC deck checked a draw of
  113 of the die's 561 windows, and seven more draws passed (D46 to D52).
- The routing room of a metal-only fix beyond free tracks. The count of
  section 9.2 models no end-of-line, corner, cut or via landing rule.
- The port slacks of the hand-off files against sign-off's own, port by port,
  since the reference registers differ (section 2.1).
- Every figure of the compact outline after global route.
- The arcs of section 4.3 as figures in a top-level timer. They were read
  from the tables of F14's Liberty views by interpolation, and the model
  check of section 2.3 times them in a top netlist only as port slacks.
