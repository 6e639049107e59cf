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
at 709 ps at the SS corner (0.63 V, 100 C). Its ports, beat formats and reset
behaviour are given in the interface specification, and its function in the
block specification. This is release 2.0 of the block.

Release 2.0 clocks each of the 16 SRAM macros through an ``ICGx8DC`` clock
gate of its own, enabled by the chip-enable register of the macro's wrapper,
to cut power (block specification, sections 5.1 and 8.1). The ports behave as
in release 1.3, cycle for cycle. The port traces of both releases were
compared on every clock edge of the twelve bench runs (1,590,512 edges) and
are equal. The block was laid out anew from its RTL in run F12, at the
outline, signal pin shapes and pin order of release 1.3. Its pins are taken
from ``flow/pins.tsv``, which ``flow/pin_table.py`` writes from the final DEF
of release 1.3, and sign-off's frozen check compares the ports, pins, pin
order and outline with that DEF. R25 finds no change in any of the four.
Placement, logic, clock tree and routing are new.

For the chip, the LEF view, the pins and the supply stripes are those of
release 1.3, so the block takes its place in the floorplan unchanged. The
following items are new and must be taken again:

- the Liberty views and the resolved constraints of every corner, with new
  port slacks and pin capacitances (sections 2 and 4)
- the clock insertion delay and skew (section 5)
- the power and IR drop figures (section 6)
- the scan chains, their lengths and parities (section 7)
- the spare cell view (section 9)

The function at the ports is that of release 1.3. From release 1.3, a
decision whose overflow flag (beat 0, bit 48) is set and whose unconfigured
flag (bit 51) is not carries trigger 1 (interface specification, section 5).
A readout that measures the events the classifier rejects must leave these
decisions out, or compute the compare again from the scores and the
threshold. From release 1.1, a registers packet carries a 16-bit prescale in
bits 31:16 of its first beat, and the decision of a sampled event has
``sampled`` (bit 33 of beat 1) at 1 and its trigger at 1 (interface
specification, sections 4.1 and 5). A configuration written for release 1.0 with
those bits not 0 samples events from release 1.1 on.

Releases 1.1 to 1.3 were changes to the final layout of release 1.0 (F9).
Release 1.1 added the prescaled sample as a functional ECO (E2), release 1.2
added 57 groups of spare cells (E4), and release 1.3 joined eight of those
spares to the result queue with new wires on ``M2`` and ``M3`` only (E7).
Release 2.0 synthesizes the RTL of release 1.3 with the macro clock gates and
lays it out from the start, so nothing of those ECOs, their kept wires or
their spare cells is left in it. The RTL changes since the freeze are those
of release 1.1 (commit ``54bc62e``), release 1.3 (``400a28e``) and release 2.0
(``23dd19e``).

The releases are given in the following table. Each is rebuilt from its
release commit by the Makefile and scripts of that commit. The DEFs of
releases 1.0 to 1.3 were checked byte for byte against those of their
release runs.

=======  ==============  ===========  =======================================================
Release  Commit          Sign-off     Change
=======  ==============  ===========  =======================================================
1.0      ``809cd80``     R6, R7       first layout (F9)
1.1      ``fdc98a8``     R11 to R13   prescaled sample trigger, a functional ECO on F9 (E2)
1.2      ``7fa0137``     R16 to R20   spare cells, an ECO on E2 (E4)
1.3      ``f92cb2a``     R21 to R23   overflow events trigger, a metal-only ECO on E4 (E7)
2.0      ``288d282``     R25 to R27   macro clock gates, laid out anew (F12)
=======  ==============  ===========  =======================================================

The main figures are given in the following table. Release 1.3 drew
154.9 mW on the same workload (R21).

===================================  ==================  ======
Figure                               Value               Run
===================================  ==================  ======
Die                                  328.32 x 166.32 um  R25
Core, 2.16 um inside the die edge    324.0 x 162.0 um    R25
Setup slack, func mode at SS         +15.4 ps            R25
Hold slack, func mode at FF          +5.0 ps             R25
Power, sustained workload at TT      99.3 mW             R25
Static IR drop, VDD / VSS            1.06% / 1.17%       R25
Clock arrival at registers, SS       279.3 to 323.7 ps   F12
Clock skew over registers, macros    44.5 ps at SS       F12
Spare groups                         57                  F12
Spare and tie cells                  855 and 114         F12
Spares used                          none                F12
===================================  ==================  ======

Sign-off counts the port budgets from the clock pin of the register whose
clock arrival lies nearest the mean arrival over the registers, and it finds
that register on its own extraction of the layout. The hand-off constraints
resolve the same rule on the parasitics of the routed database (section 2).
The two picks differ, as the following table gives, with the mean arrival of
each.

======  ==============  ===================================================================  ========
Corner  Constraints     Reference register                                                   Mean
======  ==============  ===================================================================  ========
SS      sign-off (R25)  ``u_core.g_bank[4].u_bank.wdata_q[111]$_DFFE_PP_``                   281.2 ps
SS      hand-off (F12)  ``u_core.g_lane[2].u_lane.g_column[8].u_mac.product_q[8]$_DFF_P_``   280.9 ps
TT      sign-off (R25)  ``u_core.g_lane[2].u_lane.g_column[15].u_mac.operand_q[1]$_DFF_P_``  213.1 ps
TT      hand-off (F12)  ``u_core.g_bank[3].u_bank.rdata[187]$_DFFE_PP_``                     212.0 ps
FF      sign-off (R25)  ``u_core.g_bank[5].u_bank.wdata_q[48]$_DFFE_PP_``                    175.5 ps
FF      hand-off (F12)  ``u_core.g_lane[2].u_lane.g_column[15].result_q[0]$_DFF_P_``         174.1 ps
======  ==============  ===================================================================  ========

On the parasitics of F12, the midpoints of the early and late clock arrivals
of the two registers lie 0.2 ps apart at SS and 0.1 ps at FF, so the choice of
register moves the port slacks by about that much. In the hand-off timing of
F12, the worst input hold slack at FF is +12.5 ps, at ``scan_in[5]``, and
+22.5 ps on the west stream (``s_axis_tdata[32]``). In R25 the worst hold path
at FF runs between registers (+5.0 ps), and none of the five worst hold paths
of its FF report starts at an input, so every input holds by more than +7.2 ps
there.

2 Hand-off views
================

The views are built from the routed database by ``make final views`` and
stand under ``build/flow/``, as listed in the following table.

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
by ``-reference_pin`` on the clock pin of the register whose clock arrival lies
nearest the mean at that corner (section 1), and the clock is always
propagated, so any STA tool can read them with the block netlist and SPEF.
The project's own check (``make check-handoff``) times the hand-off netlist
and SPEF in plain OpenSTA under each resolved file and under its source, and
compares the setup and hold slack of every port. On F12 they are equal in
both modes at all three corners (337 port slacks in func and 325 in shift,
largest difference 0.00 ps). The check failed on a copy of the func SS file
without the reference pin (E4).

The netlist leaves out the filler, decap and tap cells. It holds the 16 macro
clock gates and their clock drivers (section 5.3). The parasitics are those of
the routed database.

3 Pins
======

3.1 Signal pins
---------------

The streams leave the block on opposite edges, so that the block sits between
the cleaning stage to the west and the trigger distribution to the east. No
pin is on the north edge. The signal pins of the LEF view (F12, the same as
those of release 1.3) are listed in the following table, with their position
along the edge from the south-west corner.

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
long (y 2.151 to 164.169 um) at a pitch of 10.8 um (F12). The two rails
alternate, ``VSS`` from x = 3.36 um and ``VDD`` from x = 6.56 um. The top level
connects to them from above. Signals are routed on M2 to M7, and M8 and M9
carry only the power mesh. The obstructions of the abstract cover M1 to M9 over
the whole die, so no top-level wire may cross the block.

4 Budgets and port electrical
=============================

4.1 Budgets
-----------

The pin groups and their budgets are given in the following table. The
outputs of every group are driven from registers.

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

Budgets count from the clock arrival at the registers, taken midway between
the early and the late arrival and averaged over every register, which is
281.2 ps at SS, 213.1 ps at TT and 175.5 ps at FF in R25 (275.9, 209.5 and
172.8 ps for release 1.3 in R21). The reference register is named in
section 1. The minimum input and output delay is 0 for every group. In the
block's own timing every input is driven by a ``BUFx2_ASAP7_75t_L`` and every
output loaded with 10 fF.

The sign-off slacks are given in the following table (R25). Setup and Hold
are the worst paths of the whole block, and Output setup and Output hold the
worst paths to an output.

============  ==========  ============  ==========  ===========
Mode, corner  Setup       Output setup  Hold        Output hold
============  ==========  ============  ==========  ===========
func, SS      +15.4 ps    +103.2 ps     +14.5 ps    +111.1 ps
func, FF      +150.8 ps   +215.2 ps     +5.0 ps     +52.2 ps
shift, SS     +6.669 ns   +6.652 ns     +14.5 ps    +111.1 ps
============  ==========  ============  ==========  ===========

The worst setup path at SS runs inside the gather accumulator, and the worst
hold path at FF between two configuration registers. At TT and FF the worst
setup path starts at ``m_axis_tready`` (+107.9 ps at TT). Against the
hand-off constraints of F12, the worst input setup slack at SS is +22.5 ps,
also at ``m_axis_tready``.

4.2 Pin capacitance and drive
-----------------------------

Every port's net holds one buffer, which is the only load of an input
and the only driver of an output. The pin capacitance of the Liberty views
and the buffer of each group are given in the following table (F12). For an
output the capacitance is that of the block's own wire at the pin, which adds
to the top level's load.

=================  ====  ====  ============  ============  ======================================
Ports              Dir   Pins  SS, fF        FF, fF        Buffer (count)
=================  ====  ====  ============  ============  ======================================
``clk``            in    1     2.94          3.19          BUFx12_ASAP7_75t_SL
``rst_n``          in    1     2.44          2.55          BUFx3_ASAP7_75t_R
``scan_en``        in    1     2.71          2.78          BUFx2_ASAP7_75t_R
``scan_in``        in    16    0.68 to 7.72  0.75 to 7.79  BUFx2/x4_ASAP7_75t_R (13/3)
``s_axis_tdata``   in    64    0.67 to 7.39  0.74 to 7.46  BUFx2_ASAP7_75t_R/L/SL (54/3/1),
                                                           BUFx3/x4_ASAP7_75t_R (1/5)
``s_axis_tvalid``  in    1     0.75          0.83          BUFx2_ASAP7_75t_SL
``s_axis_tlast``   in    1     5.20          5.27          BUFx2_ASAP7_75t_R
``s_axis_tuser``   in    1     0.67          0.74          BUFx2_ASAP7_75t_R
``m_axis_tready``  in    1     3.13          3.37          BUFx6f_ASAP7_75t_SL
``s_axis_tready``  out   1     2.38          2.38          BUFx2_ASAP7_75t_L
``m_axis_tdata``   out   64    0.55 to 2.83  0.55 to 2.83  BUFx2_ASAP7_75t_R/L (61/3)
``m_axis_tvalid``  out   1     2.14          2.14          BUFx2_ASAP7_75t_L
``m_axis_tlast``   out   1     1.88          1.88          BUFx2_ASAP7_75t_L
``scan_out``       out   16    0.16 to 3.08  0.16 to 3.08  BUFx2_ASAP7_75t_R/L (12/4)
=================  ====  ====  ============  ============  ======================================

Every output is therefore driven with the strength of a BUFx2 and is limited
to 92.16 fF and 320 ps in every view. The inputs carry a max_transition of
312.3 ps (``scan_in`` at FF) to 319.8 ps and no max_capacitance.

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
at its sinks are given in the following table (F12). They are the late
arrivals of a rising edge at ``clk``, driven by the constraints'
``BUFx2_ASAP7_75t_L``, with their derates of 1.05 late and 0.95 early applied
and no uncertainty.

======  =================  ======  ========  ========  ========
Corner  Sinks              Count   Earliest  Mean      Latest
======  =================  ======  ========  ========  ========
SS      registers          16,034  279.3 ps  300.9 ps  323.7 ps
SS      macros             16      280.5 ps  288.6 ps  299.1 ps
SS      macro clock gates  16      243.8 ps  252.0 ps  262.2 ps
SS      other clock gates  34      132.2 ps  187.0 ps  226.0 ps
TT      registers          16,034  209.4 ps  226.8 ps  242.9 ps
TT      macros             16      212.1 ps  217.8 ps  224.8 ps
TT      macro clock gates  16      186.8 ps  192.0 ps  198.6 ps
TT      other clock gates  34      100.4 ps  142.1 ps  170.3 ps
FF      registers          16,034  170.5 ps  185.9 ps  197.4 ps
FF      macros             16      174.0 ps  178.5 ps  183.6 ps
FF      macro clock gates  16      154.8 ps  159.0 ps  163.8 ps
FF      other clock gates  34      82.9 ps   117.3 ps  139.4 ps
======  =================  ======  ========  ========  ========

The skew over registers and macros is 44.5 ps at SS, 33.5 ps at TT and
26.9 ps at FF, and no sink is further than 22.9 ps (SS), 17.4 ps (TT) or
15.4 ps (FF) from the mean of the registers, against a limit of 35 ps. The
largest clock slew is 50.9 ps at SS, 38.4 ps at TT and 33.2 ps at FF, against
a limit of 60 ps. Sign-off reads 37.9 ps at TT on its own extraction (R25).
The mean early arrival at the registers is 260.8 ps at SS, 197.3 ps at TT
and 162.3 ps at FF. Against release 1.3, whose tree is that of E4, the mean
register arrival is 5.9 ps later at SS and the skew 7.0 ps larger. The clock gates sit ahead of
their registers in the tree, so they are reached earlier. The sink and gate
tables are written by ``flow/clock_report.tcl`` for ``make check-clock``,
which checks them with ``checks/clock_tree.py``.

The Liberty views carry the tree as clock tree path arcs of ``clk``. For a
rising edge at zero input slew these give 242.8 ps (min) and 294.7 ps (max) at
SS, and 151.5 ps and 181.7 ps at FF (F12).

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
driver's input net, so the macro is clocked with the registers. Twenty of the
other 34 clock gates, which the tree builder hung on trunk nets among
buffers, have such a driver too (``gate_clock_driver_*``). The arrival of the
clock at each gate's input and at the macro's clock pin, in ps, and the clock
slew at the macro pin are given in the following table (F12).

===========================  =======  ======  =======  ======  =======  =======  =======
Macro wrapper                Gate SS  Pin SS  Gate FF  Pin FF  Slew SS  Slew TT  Slew FF
===========================  =======  ======  =======  ======  =======  =======  =======
``g_copy[0].u_features``     249.5    286.4   157.9    177.7   32.5     21.8     16.1
``g_copy[0].u_map``          258.0    294.2   161.8    181.2   32.4     21.7     16.1
``g_copy[0].u_neighbors``    258.0    294.5   161.7    181.2   32.5     21.8     16.1
``g_copy[1].u_features``     249.7    286.7   158.0    177.9   32.7     21.9     16.2
``g_copy[1].u_map``          258.7    295.2   162.4    181.8   32.5     21.7     16.1
``g_copy[1].u_neighbors``    258.0    294.7   161.7    181.4   32.7     22.0     16.4
``g_set[0].u_weights``       246.5    282.9   155.6    175.0   32.6     21.8     16.1
``g_set[1].u_weights``       245.7    281.9   155.0    174.2   32.5     21.7     16.1
``u_core.g_bank[0].u_bank``  260.2    296.4   162.3    181.5   32.6     21.8     16.2
``u_core.g_bank[1].u_bank``  262.2    299.1   163.8    183.6   33.0     22.2     16.6
``u_core.g_bank[2].u_bank``  253.7    290.4   160.8    180.4   32.8     21.9     16.3
``u_core.g_bank[3].u_bank``  253.4    290.2   160.8    180.5   32.8     22.1     16.5
``u_core.g_bank[4].u_bank``  245.4    281.6   154.9    174.0   32.7     21.9     16.2
``u_core.g_bank[5].u_bank``  245.4    281.7   154.8    174.1   32.9     22.1     16.4
``u_core.g_bank[6].u_bank``  243.9    280.5   156.4    175.9   32.6     21.9     16.2
``u_core.g_bank[7].u_bank``  243.8    280.5   156.4    176.1   32.8     22.1     16.5
===========================  =======  ======  =======  ======  =======  =======  =======

The gate and its wire add 36.1 to 37.1 ps at SS and 19.2 to 19.9 ps at FF. The
macro pins arrive 1.8 to 20.4 ps ahead of the register mean at SS, within the
skew limit, and their slew is at most 33.0 ps at SS against the limit of
60 ps. The slack of each gate's enable against its clock is given in the
following table (F12).

======  ===================  ===================
Corner  Enable setup slack   Enable hold slack
======  ===================  ===================
SS      +300.3 to +418.7 ps  +159.5 to +255.8 ps
TT      +433.9 to +507.9 ps  +106.1 to +172.4 ps
FF      +504.9 to +554.5 ps  +74.6 to +123.4 ps
======  ===================  ===================

6 Power and IR drop
===================

The power is taken by sign-off at TT (0.7 V, 25 C) over the sustained
workload, a 58.0 us run in the func mode at 709 ps. The figures of release
1.3 (R21) and release 2.0 (R25) are given in the following table.

===============================  ===========  ===========
Group                            1.3 (R21)    2.0 (R25)
===============================  ===========  ===========
SRAM macros                      110.9 mW     55.8 mW
Registers                        20.8 mW      20.9 mW
Combinational cells              14.2 mW      13.8 mW
Clock tree                       9.0 mW       8.8 mW
Total                            154.9 mW     99.3 mW
of which leakage                 2.3 mW       2.3 mW
===============================  ===========  ===========

The total falls by 55.6 mW (36%), and nearly all of it is in the macros. The
macro power is split by ``flow/power_breakdown.py`` (``make power-breakdown``)
from sign-off's per-instance table and the macro accesses of the workload run,
as the following table gives for the 16 macros together. The clock pin part
is the Liberty energy of the clock pin for each clock edge that reaches the
macro, the access part the rest of the macro's internal power, and the
allowance the fixed 3 mW per macro of the sign-off limits.

===============================  ===========  ===========
Macro part                       1.3 (R21)    2.0 (R25)
===============================  ===========  ===========
Clock pin                        60.71 mW     5.59 mW
Access                           0.01 mW      0.01 mW
Output nets                      0.13 mW      0.09 mW
Leakage                          2.06 mW      2.06 mW
Allowance, 16 x 3 mW             48.00 mW     48.00 mW
Total                            110.91 mW    55.75 mW
===============================  ===========  ===========

In release 1.3 every macro pin saw every clock edge and took 3.79 mW. In
release 2.0 a macro's clock pin part follows the share of cycles on which it
is accessed. It is 0.08 to 0.10 mW for the projection banks (2.1% to 2.5% of
the cycles), 0.17 to 0.30 mW for the maps, features and neighbor lists, 0 for
the idle weight set and 3.48 mW for the weight set in use (91.6%). The clock
pin part fell by 55.12 mW, against 55.08 mW predicted from the breakdown of
R21 with the gates' own power (0.04 mW) taken off.

The saving rests on the kit's typical SRAM views, which charge the clock
pin's energy on every clock edge whether the macro is enabled or not. A
compiled SRAM that stops its own internal clock while its chip enable is low
draws little on those edges already, so gating its clock would gain much less
than the 55 mW given here. The figure must be taken again with the views of
the SRAM that the chip uses.

The activity is taken from a simulation without cell delays, so glitch power
is left out.

The idle power was reported, not signed off, by ``flow/power_idle.tcl``
(``make power-idle``) over 2,000 cycles at 709 ps after reset and the clear
of the pixel maps, with no input beat. It uses the final netlist and the TT
parasitics of the sign-off run, R21 for release 1.3 and R25 for release 2.0.
The figures are given in the following table.

===============================  ===========  ===========
Group                            1.3 (R21)    2.0 (R25)
===============================  ===========  ===========
SRAM macros, Liberty part        62.77 mW     2.06 mW
Registers                        14.69 mW     14.68 mW
Combinational cells              0.56 mW      0.50 mW
Clock tree                       6.67 mW      6.47 mW
Total, Liberty views             84.69 mW     23.72 mW
of which leakage                 2.40 mW      2.36 mW
Macro allowance, 16 x 3 mW       48.00 mW     48.00 mW
Total with allowance             132.69 mW    71.72 mW
===============================  ===========  ===========

An idle macro of release 2.0 draws only its leakage. Most of the rest is
the clock at the registers that no clock gate stops.

The static IR drop with ideal supplies at the 30 M9 pin stripes of each rail
is given in the following table (R25). Release 1.3 gave 1.34% on VDD and
1.13% on VSS (R21). The block's own drop is held to 3% per rail. The top
level's drop adds to it, so the chip budget must leave room for both.

======  ======  =======  ===================================================================
Rail    Drop    Voltage  Worst at
======  ======  =======  ===================================================================
VDD     1.06%   7.41 mV  ``rebuffer6280`` (118.2, 77.5 um)
VSS     1.17%   8.18 mV  ``u_queue.g_entry[1].launch[6]$_DFFE_PP_`` (325.4, 121.0 um)
======  ======  =======  ===================================================================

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
F12 netlist are given in the following table. A parity of 1 means that
``scan_out`` shows the complement of the bit shifted in at ``scan_in``.

=====  =====  ==========  ======
Chain  Flops  Inversions  Parity
=====  =====  ==========  ======
0      1,002  1,020       0
1      1,002  1,012       0
2      1,002  1,010       0
3      1,002  1,058       0
4      1,002  1,078       0
5      1,002  1,074       0
6      1,002  1,082       0
7      1,003  1,119       1
8      1,002  1,094       0
9      1,002  1,116       0
10     1,002  1,076       0
11     1,002  1,046       0
12     1,002  1,108       0
13     1,002  1,104       0
14     1,002  1,080       0
15     1,003  1,003       1
=====  =====  ==========  ======

Every chain of release 2.0 is new, with new flops, order and parity, so test
patterns made for release 1.3 must be generated again. The 114 spare flops
are on no chain, with ``SI``, ``SE`` and ``D`` tied low, and the chain trace
checks that none is on a chain.

The order file ``views/ibiza_gnn_scan_order.tsv`` lists every flop by chain
and position from ``scan_in``, with the parity of the inversions between
``scan_in`` and that flop. The chain file ``views/ibiza_gnn_scan_chains.tsv``
gives each chain's length, inversions and first and last flop. No chain ends
on the first stage of the reset synchronizer (F12).

8 Register slots
================

The slice script ``flow/slices.tcl`` places the registers of the datapath on
fixed slots before global placement, and marks them firm so that placement
keeps them there. The registers placed are given in the following table
(F12).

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
settings. On the final layout of F12 all 8,488 registers stand on their slots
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
The pool of F12 is given in the following table. No spare is used.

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
lies 22.96 um from one (``checks/spare_reach.py``, F12). The spares and tie
cells are 969 cells, 0.90% of the cells and 0.71% of the cell area. The view
``views/ibiza_gnn_spares.tsv`` lists every spare and tie cell with its group,
the unit whose cells the group mostly serves, the group's centre, the cell
type, its threshold flavour, its place and its orientation, and for a spare
that a fix uses, the role ``used`` and the net that it drives. Release 2.0
reuses no logic gate as a spare, so the view lists the spares and tie cells
alone.

Every spare input is tied to the low tie of its group through a short net
(``sparetie_gNNN_net``), and every spare output is open. A spare flop's clock
is tied low as well, so the spares load neither the clock tree nor any signal
net. The spares, the tie cells and the tie nets are marked dont_touch in the
database, which a repair must respect. A flow that reads only the DEF or the
netlist does not see that mark, and the prefixes ``spare_`` and ``sparetie_``
must then be kept from optimization by name.

A metal-only fix starts from the final database and the netlist of the new
RTL (``make metal``, ``runs/runs.rst``, section 12), in this way.

1. The changed registers are found by comparing the synthesized netlist of
   the new RTL with the final netlist, and each changed cone is mapped onto
   the spare gates nearest the cells that it joins, with a spare inverter
   where a signal is needed in the other polarity. A constant takes the
   group's high tie, or stays on the low tie.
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
   on those layers (``V1``, ``M2``, ``V2`` and ``M3``) with every other net
   held, so the router can move no other wire.
5. The fixed layout is compared with the start by sign-off's frozen check,
   with the base layers, pins, pin order, outline and clock tree kept, and by
   the project's own wire comparison (``make check-metal``).

9.1 Spares of release 1.3
-------------------------

Release 1.3 made its trigger change with eight spares of release 1.2, an
inverter for the overflow flag and an AO21 or AO32 for the trigger's next
state of each result queue entry, in the two groups of E4 nearest the queue.
Release 2.0 synthesizes that logic with the rest, so every spare of F12 is
free. The groups of F12 are planned anew, and a group name of release 2.0
does not denote the group of the same name in release 1.3.

9.2 Free routing
----------------

A fix reaches its spares on ``M2`` and ``M3``. During routing, one ``M2`` and
one ``M3`` track across each group's box (12 um long, centred on the group's
cells) is held under an obstruction, which the final stage removes. The
``M2`` track is taken from the middle of a row, away from the rails.

The free tracks around each group were counted on the final DEF of F12 by
``make headroom`` (``flow/free_tracks.py``) over a 10 um box centred on the
group. A track is unblocked when it is clear of power, macro, pin, cell and
blockage shapes across the whole box, and free when it is also clear of
routed wires and vias, each within the spacing of a default-width wire. The
cause where a group has no free track was found by sorting the shapes that
block each track of the box by their source, on the same DEF and with the
same spacing, and the held tracks were read from the obstructions of the
routed database. The counts and causes are given in the following table. M2 and
M3 give the free tracks across the box, and Held M2 and Held M3 what blocks
the track that the route stage held.

========  ============  ===  ===  =========  ==========  ====================================
Group     Centre (um)   M2   M3   Held M2    Held M3     Cause where none is free
========  ============  ===  ===  =========  ==========  ====================================
``g001``  18.9, 64.8    45   70   flop pins  free
``g002``  21.4, 84.4    0    43   macro      free        M2 taken by wires
``g003``  25.2, 125.2   0    74   macro      free        M2 crosses a macro
``g004``  21.6, 142.8   0    62   macro      free        M2 crosses a macro
``g005``  30.9, 7.0     204  258  flop pins  free
``g006``  26.0, 82.9    0    25   macro      free        M2 taken by wires
``g007``  26.3, 140.8   0    55   macro      free        M2 crosses a macro
``g008``  41.0, 39.1    198  255  flop pins  free
``g009``  48.1, 105.2   0    174  macro      free        M2 crosses a macro
``g010``  67.1, 46.8    0    49   macro      free        M2 crosses a macro
``g011``  67.7, 67.3    0    17   macro      free        M2 crosses a macro
``g012``  62.3, 139.7   12   7    flop pins  macro
``g013``  65.2, 142.2   0    9    flop pins  free        M2 taken by wires
``g014``  68.8, 23.2    0    56   macro      free        M2 crosses a macro
``g015``  73.3, 92.8    0    5    flop pins  free        M2 taken by wires
``g016``  74.5, 106.7   44   32   flop pins  free
``g017``  81.1, 139.0   66   0    flop pins  macro       M3 crosses a macro
``g018``  98.6, 117.3   0    18   flop pins  free        M2 taken by wires
``g019``  112.9, 35.0   0    52   macro      free        M2 crosses a macro
``g020``  114.1, 84.9   2    20   macro      free
``g021``  115.1, 22.7   0    88   macro      free        M2 crosses a macro
``g022``  116.9, 75.3   0    32   macro      free        M2 crosses a macro
``g023``  119.0, 115.1  0    4    flop pins  free        M2 taken by wires
``g024``  115.0, 142.9  204  257  flop pins  free
``g025``  129.0, 145.0  144  226  flop pins  free
``g026``  151.0, 71.1   0    1    flop pins  free        M2 taken by wires
``g027``  150.8, 102.9  0    1    flop pins  free        M2 taken by wires
``g028``  158.1, 51.7   51   0    flop pins  macro       M3 crosses a macro
``g029``  165.1, 53.4   47   0    flop pins  macro       M3 crosses a macro
``g030``  164.8, 95.3   0    1    flop pins  free        M2 taken by wires
``g031``  181.2, 21.0   0    13   flop pins  free        M2 taken by wires
``g032``  176.9, 93.1   1    1    free       free
``g033``  182.9, 144.8  0    11   flop pins  free        M2 taken by wires
``g034``  189.1, 58.9   0    1    flop pins  free        M2 taken by wires
``g035``  188.2, 125.3  0    1    macro      free        M2 crosses a macro
``g036``  209.0, 69.0   0    1    flop pins  free        M2 taken by wires
``g037``  213.2, 95.1   1    0    free       power vias  M3 taken by wires
``g038``  221.0, 92.8   1    1    free       free
``g039``  243.7, 62.7   0    3    flop pins  free        M2 taken by wires
``g040``  234.8, 66.6   0    0    flop pins  power vias  M2 taken by wires, M3 taken by wires
``g041``  239.0, 104.7  0    1    flop pins  free        M2 taken by wires
``g042``  251.5, 94.8   1    1    free       free
``g043``  263.3, 51.8   0    1    flop pins  free        M2 taken by wires
``g044``  265.0, 92.8   1    1    free       free
``g045``  269.3, 15.0   64   102  flop pins  free
``g046``  273.1, 53.1   0    1    flop pins  free        M2 taken by wires
``g047``  272.5, 128.8  0    2    flop pins  power vias  M2 taken by wires
``g048``  267.4, 145.4  0    45   flop pins  free        M2 taken by wires
``g049``  274.7, 91.5   0    1    flop pins  free        M2 taken by wires
``g050``  298.9, 73.1   0    1    flop pins  free        M2 taken by wires
``g051``  304.8, 87.2   0    5    flop pins  free        M2 taken by wires
``g052``  303.3, 104.8  0    2    flop pins  free        M2 taken by wires
``g053``  308.1, 51.9   50   0    flop pins  macro       M3 crosses a macro
``g054``  317.0, 143.0  0    81   macro      free        M2 crosses a macro
``g055``  317.4, 3.1    55   190  macro      power vias
``g056``  317.7, 39.6   0    44   macro      free        M2 crosses a macro
``g057``  321.1, 126.1  1    0    free       power vias  M3 taken by wires
========  ============  ===  ===  =========  ==========  ====================================

On ``M3``, 50 of the 57 groups have a free track across their box, and in
47 of them the held track is free. The held track of ``g012``, ``g017``,
``g028``, ``g029`` and ``g053`` crosses a macro, and that of ``g037``,
``g040``, ``g047``, ``g055`` and ``g057`` runs on the via stacks of the
``M5`` power straps. In ``g017``, ``g028``, ``g029`` and ``g053`` every
vertical track of the box crosses a macro, and in ``g037``, ``g040`` and
``g057`` every unblocked one carries a wire.

On ``M2``, only 20 groups have a free track across their box, and the held
track is free in six of them. In 34 groups the held track runs over the
``M2`` shapes of scan flops, because an ``SDFHx1`` has its ``D``, ``SE`` and
``SI`` pins and an obstruction on ``M2`` in the middle of the row, where the
held track was taken. The router then reaches those pins with ``V2`` vias on
the same track. In 17 groups the held track crosses a macro. Of the 37 groups
without a free ``M2`` track, 13 have no unblocked one because every
horizontal track of the box crosses a macro, and in the other 24 every
unblocked track carries a wire, and most also carry the ``V1`` and ``V2``
pads of pin access. A fix on ``M2`` in those groups must route in short jogs between
wires, or leave the box on ``M3`` first.

Counted over ``M2``, ``M4`` and ``M6``, nine groups have no horizontal track
free across the box, ``g035`` and eight groups of the lane band, and ``g057``
has no vertical one over ``M3``, ``M5`` and ``M7``. The worst is ``g035``,
with no horizontal track and one vertical track free across its box.

For the 22 groups in the lane band between the bank rows (x 139 to 316 um,
y 40 to 117 um), the nearest group outside the band with a horizontal track
free across its box, and the vertical layer with the most free tracks across
the band group's own box, are given in the following table. It is generated
by ``flow/lane_routes.py`` from the free-track counts of F12
(``build/flow/lane_routes.tsv``). Own free H lists the horizontal layers on
which the band group itself keeps a free track, Rise and Free give the
vertical layer to leave the box on and its free tracks, Exit free H gives the
free tracks of the exit group on each horizontal layer, and the distance is
the sum of the x and y offsets between the two group centres.

========  ==========  ====  ====  ========  ===================  =============
Group     Own free H  Rise  Free  Exit      Exit free H          Distance (um)
========  ==========  ====  ====  ========  ===================  =============
``g026``  M6          M7    57    ``g022``  M6 26                38.3
``g027``  none        M7    53    ``g023``  M4 6, M6 67          44.0
``g028``  M2, M4, M6  M7    116   ``g031``  M4 4, M6 37          53.8
``g029``  M2, M4, M6  M7    100   ``g031``  M4 4, M6 37          48.5
``g030``  M6          M7    36    ``g020``  M2 2, M4 2, M6 37    61.2
``g032``  M2          M3    1     ``g033``  M6 11                57.8
``g034``  none        M3    1     ``g031``  M4 4, M6 37          45.8
``g036``  none        M7    11    ``g031``  M4 4, M6 37          75.8
``g037``  M2          M7    19    ``g033``  M6 11                80.1
``g038``  M2          M7    17    ``g047``  M6 4                 87.5
``g039``  none        M7    40    ``g045``  M2 64, M4 38, M6 38  73.4
``g040``  none        M7    20    ``g045``  M2 64, M4 38, M6 38  86.1
``g041``  none        M7    23    ``g047``  M6 4                 57.7
``g042``  M2          M7    16    ``g047``  M6 4                 55.0
``g043``  none        M7    9     ``g045``  M2 64, M4 38, M6 38  42.9
``g044``  M2          M7    3     ``g047``  M6 4                 43.5
``g046``  none        M7    9     ``g045``  M2 64, M4 38, M6 38  42.0
``g049``  M6          M7    36    ``g047``  M6 4                 39.5
``g050``  M4, M6      M7    99    ``g056``  M6 41                52.2
``g051``  M4, M6      M7    116   ``g057``  M2 1, M6 8           55.2
``g052``  M4, M6      M7    132   ``g057``  M2 1, M6 8           39.0
``g053``  M2, M4, M6  M7    122   ``g056``  M6 41                21.9
========  ==========  ====  ====  ========  ===================  =============

Eight band groups keep no horizontal track of their own, and 14 do, for which
the exit is only an alternative. ``M7`` keeps the most free tracks in the box
of every band group but ``g032`` and ``g034``, where only the held ``M3``
track is free. The exits keep 4 to 67 free tracks on ``M6``, and the longest
way out is 87.5 um, from ``g038`` to ``g047``.

10 Estimates and figures not measured
=====================================

The SRAM macros have typical timing views only, so the paths through them are
timed with twice the cell derate and are estimates (R25). The macro power rests
on those views and the sign-off allowance of 3 mW per macro, so the power, the
saving of the macro clock gates and the IR drop are estimates too (R25).

The following figures were not measured, and are not given above:

- The output drive as a resistance or a current. It is given only as the
  buffer's size.
- The DRC of the windows that no draw took. R25's DRC deck checked a draw of
  113 of the die's 561 windows on F12.
- The hold slack of each input in sign-off. R25 reports the five worst hold
  paths of each corner, and none of them starts at an input.
- The routing room of a metal-only fix beyond free tracks. The count of
  section 9.2 models no end-of-line, corner, cut or via landing rule.
