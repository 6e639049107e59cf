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
block specification. This is release 1.3 of the block.

Release 1.3 changes the trigger of events flagged overflow (block
specification, section 2.4) as a metal-only ECO on the final layout of release
1.2 (run E4). Its layout is run E7. It joins eight spare gates of release 1.2
to the trigger logic of the result queue with new wires on ``M2`` and ``M3``
and vias on ``V1`` and ``V2``, so four masks change (section 9). No cell,
fill cell or place of E4 changed, the clock tree, the scan chains, the ports
and the pins are those of release 1.2, and every wire and via on ``M4`` to
``M9`` and ``V3`` to ``V8`` is kept. Release 1.2 added 57 groups of spare
cells to the final layout of release 1.1 (run E2), so that such a fix needs
no new cells.

The releases are given in the following table. Each is rebuilt from its
release commit by the Makefile and scripts of that commit, and its DEF is
checked byte for byte against the one of its release run.

=======  ============  ===========  =======================================================
Release  Commit        Sign-off     Change
=======  ============  ===========  =======================================================
1.0      ``809cd80``   R6, R7       first layout (F9)
1.1      ``fdc98a8``   R11 to R13   prescaled sample trigger, a functional ECO on F9 (E2)
1.2      ``7fa0137``   R16 to R20   spare cells, an ECO on E2 (E4)
1.3      ``f92cb2a``   R21 to R23   overflow events trigger, a metal-only ECO on E4 (E7)
=======  ============  ===========  =======================================================

Release 1.3 is a change of function at the ports. From it, a decision whose
overflow flag (beat 0, bit 48) is set and whose unconfigured flag (bit 51) is
not carries trigger 1 (interface specification, section 5). A readout that
measures the events the classifier rejects must leave these decisions out, or
compute the compare again from the scores and the threshold.

Release 1.1 added the prescaled sample trigger of the block specification,
section 6.1. A registers packet carries a 16-bit prescale in bits 31:16 of its
first beat, and the decision of a sampled event has ``sampled`` (bit 33 of
beat 1) at 1 and its trigger at 1 (interface specification, sections 4.1 and
5). Release 1.0 ignored the prescale bits and left bit 33 at 0, so a
configuration written for release 1.0 with those bits not 0 samples events
under releases 1.1 and 1.2. The 1.1 ECO added 512 cells to F9: 362 from the
functional patch (69 scan flops and 293 gates and inverters) and 150 buffers,
inverters and gates of the timing repair that followed it. No cell of F9 was
moved, resized or removed. The RTL changes since the freeze are those of
release 1.1, at commit ``54bc62e``, and of release 1.3, at commit ``400a28e``.

Release 1.2 added 969 spare and tie cells, five tie cells for the five gates
of F9 that drive nothing since the 1.1 ECO, which are now spares too, and
one buffer ahead of the scan input of ``u_queue.g_entry[0].tag[12]``, which
keeps the hold slack of release 1.1 (section 9 and ``runs/runs.rst``,
section 11).

Because the pins, the outline and the placement of F9 are frozen, the die and
core sizes, the pins of section 3 and the register slots of section 8 keep
their F9 figures. The LEF view and the port table of E4 are identical to
those of E2, and the pin figures of section 3 were checked against them.
Every other figure is from E7 or from its sign-off runs, as named, or from an
earlier run where release 1.3 did not change it.

The main figures are given in the following table.

==================================  ==============================  ======
Figure                              Value                           Run
==================================  ==============================  ======
Die                                 328.32 x 166.32 um              F9
Core, 2.16 um inside the die edge   324.0 x 162.0 um                F9
Setup slack, func mode at SS        +15.1 ps                        R21
Hold slack, func mode at FF         +5.3 ps                         R21
Power, sustained workload at TT     154.9 mW                        R21
Static IR drop, VDD / VSS           1.34% / 1.13%                   R21
Spare groups                        57                              E4
Spares, new and reused gates        855 and 5                       E4
Tie cells of the spares             119                             E4
Spares used by release 1.3          8, in groups g052 and g054      E7
Masks changed by release 1.3        V1, M2, V2, M3                  E7
==================================  ==============================  ======

The hold slack at FF is that of the input ``s_axis_tdata[2]``. Its path is
the same as in release 1.2, but sign-off counts the input budgets from the
register whose clock arrival lies nearest the mean, and in R21 that is a
register whose arrival at FF is 1.0 ps earlier than the one of R20. The input
hold slacks at FF therefore read 1.0 ps lower and the output hold slacks
1.0 ps higher. The worst hold slack between registers is +5.6 ps, as in
release 1.2 (``runs/runs.rst``, section 12).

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
nearest the mean at that corner, and the clock is always propagated, so any
STA tool can read them with the block netlist and SPEF. The project's own
check (``make check-handoff``) times the hand-off netlist and SPEF in plain
OpenSTA under each resolved file and under its source, and compares the setup
and hold slack of every port. On E4 they are equal in both modes at all three
corners (largest difference 0.00 ps), and the check fails on a copy of the
func SS file without the reference pin.

The netlist leaves out the filler, decap and tap cells. The parasitics are
those of the routed database.

3 Pins
======

3.1 Signal pins
---------------

The streams leave the block on opposite edges, so that the block sits between
the cleaning stage to the west and the trigger distribution to the east. No
pin is on the north edge. The signal pins of the LEF view (F9) are listed in
the following table, with their position along the edge from the south-west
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
edge. The pins are not on a regular pitch, because the pin placer sets each
one near its logic within the edge's region. Adjacent pins on every edge are
at least 0.096 um apart (two 0.048 um tracks). ``clk`` is at x = 162.060 um,
with ``rst_n`` and ``scan_en`` beside it at 160.236 and 160.332 um. Chain i has
``scan_in[i]`` and ``scan_out[i]`` in the i-th 20.52 um stretch of the south
edge from the west.

3.2 Supply pins
---------------

``VDD`` and ``VSS`` are each 30 vertical M9 stripes, 1.6 um wide and 162.018 um
long (y 2.151 to 164.169 um) at a pitch of 10.8 um (F9). The two rails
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
276.1 ps at SS, 209.4 ps at TT and 172.4 ps at FF (E2). The minimum input
and output delay is 0 for every group. In the block's own timing every input
is driven by a ``BUFx2_ASAP7_75t_L`` and every output loaded with 10 fF.

The sign-off slacks at the ports are given in the following table (R21).

============  ==========  ============  ==========  ===========
Mode, corner  Setup       Output setup  Hold        Output hold
============  ==========  ============  ==========  ===========
func, SS      +15.1 ps    +88.7 ps      +20.3 ps    +112.0 ps
func, FF      +140.6 ps   +203.6 ps     +5.3 ps     +57.0 ps
shift, SS     +6.646 ns   +6.646 ns     +20.3 ps    +112.0 ps
============  ==========  ============  ==========  ===========

4.2 Pin capacitance and drive
-----------------------------

Every port's net holds one buffer, which is the only load of an input
and the only driver of an output. The pin capacitance of the Liberty views
and the buffer of each group are given in the following table (E2). For an
output the capacitance is that of the block's own wire at the pin, which adds
to the top level's load.

=================  ====  ====  ============  ============  ================================
Ports              Dir   Pins  SS, fF        FF, fF        Buffer (count)
=================  ====  ====  ============  ============  ================================
``clk``            in    1     2.87          3.12          BUFx12_ASAP7_75t_SL
``rst_n``          in    1     3.69          3.79          BUFx3_ASAP7_75t_R
``scan_en``        in    1     2.88          2.95          BUFx2_ASAP7_75t_R
``scan_in``        in    16    0.68 to 5.58  0.75 to 5.68  BUFx2/x3/x4_ASAP7_75t_R (13/2/1)
``s_axis_tdata``   in    64    0.67 to 7.24  0.74 to 7.31  BUFx2/x3/x4_ASAP7_75t_R (55/1/8)
``s_axis_tvalid``  in    1     9.34          9.41          BUFx2_ASAP7_75t_R
``s_axis_tlast``   in    1     0.67          0.74          BUFx2_ASAP7_75t_R
``s_axis_tuser``   in    1     0.67          0.74          BUFx2_ASAP7_75t_R
``m_axis_tready``  in    1     3.26          3.50          BUFx6f_ASAP7_75t_SL
``s_axis_tready``  out   1     0.17          0.17          BUFx2_ASAP7_75t_L
``m_axis_tdata``   out   64    0.43 to 3.76  0.43 to 3.76  BUFx2_ASAP7_75t_R/L (63/1)
``m_axis_tvalid``  out   1     2.17          2.17          BUFx2_ASAP7_75t_L
``m_axis_tlast``   out   1     2.51          2.51          BUFx2_ASAP7_75t_R
``scan_out``       out   16    0.17 to 2.93  0.17 to 2.93  BUFx2_ASAP7_75t_R/L (11/5)
=================  ====  ====  ============  ============  ================================

Every output is therefore driven with the strength of a BUFx2 and is limited
to 92.16 fF and 320 ps in both views. The inputs carry a max_transition of
304.5 ps (``s_axis_tvalid``) to 319.8 ps and no max_capacitance.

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
includes the 16 macro clock pins. The clock arrivals at its sinks are given in
the following table (E4). They are the late arrivals of a rising edge at
``clk``, driven by the constraints' ``BUFx2_ASAP7_75t_L``, with their derates
of 1.05 late and 0.95 early applied and no uncertainty.

==========  ============  ======  ========  ========  ========
Corner      Sinks         Count   Earliest  Mean      Latest
==========  ============  ======  ========  ========  ========
SS          registers     16,034  280.4 ps  295.0 ps  317.9 ps
SS          macros        16      291.1 ps  295.9 ps  301.6 ps
SS          clock gates   34      142.8 ps  181.6 ps  214.5 ps
TT          registers     16,034  212.2 ps  223.5 ps  241.9 ps
TT          macros        16      220.4 ps  224.6 ps  230.2 ps
TT          clock gates   34      108.8 ps  138.8 ps  162.2 ps
FF          registers     16,034  172.8 ps  183.7 ps  201.3 ps
FF          macros        16      181.2 ps  185.0 ps  190.6 ps
FF          clock gates   34      89.8 ps   115.2 ps  133.2 ps
==========  ============  ======  ========  ========  ========

The skew over registers and macros is 37.5 ps at SS, 29.7 ps at TT and
28.5 ps at FF, and no sink is further than 22.8 ps (SS), 18.4 ps (TT) or
17.7 ps (FF) from the mean of the registers. The largest clock slew is 54.2 ps
at SS, 42.6 ps at TT and 37.4 ps at FF. The mean early arrival at the
registers is 257.1 ps at SS, 195.3 ps at TT and 161.1 ps at FF. The clock
gates sit ahead of their registers in the tree, so they are reached earlier.
The 1.1 ECO added no cell to the tree of F9 and connected its 69 registers to
29 of the existing leaf buffers. Release 1.2 changed no cell or sink of the
tree, because the spare flops have their clock tied low, and moved no
arrival of E2 by more than 0.25 ps at SS (``make check-spares``, E4).
Release 1.3 changed no cell or sink of the tree either, and moved no arrival
of E4 by more than 0.26 ps at SS (E7). From E2 to E4 the figures that moved
are SS latest, skew and slew, TT mean and slew, and FF largest distance and
slew, by 0.1 to 0.3 ps. The SS and FF tables are those of
``make check-clock``, and the TT table is written by the same script
(``make build/flow/clock/6_final_tt.tsv``).

The Liberty views carry the tree as clock tree path arcs of ``clk``. For a
rising edge at zero input slew these give 244.3 ps (min) and 289.4 ps (max) at
SS, and 153.8 ps and 185.5 ps at FF (E2).

5.2 Reset
---------

``rst_n`` may be asserted and released at any time, because it enters a
two-flop synchronizer inside. It is timed only by a maximum delay of one period
from the pin to the first stage, with no hold check. It must be held low for at
least 8 clock cycles. The block accepts no input beat and presents no decision
from 3 cycles after ``rst_n`` falls until 256 cycles after the internal reset
releases.

6 Power and IR drop
===================

The power was taken by R16 at TT (0.7 V, 25 C) over the sustained workload, a
58.0 us run in the func mode at 709 ps. The figures are given in the following
table. R21 gives the same figures for release 1.3, as it does for the IR drop
below, to 0.1 mW and 0.01%.

===============================  ==========
Group                            Power (R16)
===============================  ==========
SRAM macros                      110.9 mW
Registers                        20.8 mW
Combinational cells              14.2 mW
Clock tree                       9.0 mW
Total                            154.9 mW
of which leakage                 2.3 mW
===============================  ==========

Of the macros' 110.9 mW, 48.0 mW is the sign-off's allowance of 3 mW per macro
and 62.9 mW comes from the macros' typical Liberty views. The activity is
taken from a simulation without cell delays, so glitch power is left out.

The static IR drop with ideal supplies at the 30 M9 pin stripes of each rail
is given in the following table (R16). The block's own drop is held to 3% per
rail. The top level's drop adds to it, so the chip budget must leave room for
both.

======  ======  =======  ===========================================================
Rail    Drop    Voltage  Worst at
======  ======  =======  ===========================================================
VDD     1.34%   9.36 mV  ``g_copy_1__u_features_u_macro_clock_buffer`` (72.2, 3.0 um)
VSS     1.13%   7.90 mV  ``clkbuf_leaf_273_clk`` (325.4, 125.3 um)
======  ======  =======  ===========================================================

7 Scan
======

The block holds 16,034 scan flops on 16 chains, each from ``scan_in[i]`` to
``scan_out[i]``. ``scan_en`` at 1 shifts the chains, and it must be held at 0
in operation, which the func constraints set by case analysis. The shift mode
is timed at a period of 10 ns with 3 ns budgets on every port.

The chains of release 1.0 are stitched by location after global placement.
The flops are cut into 16 vertical stripes of equal count from west to east,
and each chain climbs the west half of its stripe and comes down the east half,
so that it starts and ends near its south pins. The ECO appended each of its
69 flops to the chain of the nearest F9 flop, after that chain's last flop and
ahead of its scan-out buffer. Every flop of F9 therefore keeps its chain, its
position and the parity of its inversions from ``scan_in``. The scan flops are ``SDFH`` cells, which
have only a ``QN`` output, so every flop inverts.

The chains traced from the E4 netlist are given in the following table, with
the flops that each chain gained in the 1.1 ECO. Release 1.2 changed no
chain. Its 114 spare flops are on no chain, with ``SI``, ``SE`` and ``D``
tied low, and the chain trace checks that none is on a chain. A parity of 1 means that
``scan_out`` shows the complement of the bit shifted in at ``scan_in``.

=====  ======  =====  ==========  ======
Chain  Flops   Added  Inversions  Parity
=====  ======  =====  ==========  ======
0      997     0      1,021       1
1      999     1      1,005       1
2      1,015   17     1,021       1
3      1,037   39     1,103       1
4      1,005   7      1,189       1
5      998     1      1,070       0
6      998     0      1,098       0
7      998     0      1,128       0
8      998     0      1,110       0
9      998     0      1,098       0
10     997     0      1,087       1
11     998     0      1,078       0
12     998     0      1,092       0
13     1,002   4      1,098       0
14     998     0      1,076       0
15     998     0      1,012       0
=====  ======  =====  ==========  ======

Chains 1 to 4 now invert and chain 5 no longer does. Chain 15 gained no flop,
but its scan path into ``u_queue.due[2]`` now passes two inverters, which
leave its parity unchanged. Test patterns made for release 1.0 must be
generated again for the longer chains and the new parities.

The order file ``views/ibiza_gnn_scan_order.tsv`` lists every flop by chain
and position from ``scan_in``, with the parity of the inversions between
``scan_in`` and that flop. The chain file ``views/ibiza_gnn_scan_chains.tsv``
gives each chain's length, inversions and first and last flop. No chain ends
on the first stage of the reset synchronizer (E4).

8 Register slots
================

The slice script ``flow/slices.tcl`` places the registers of the datapath on
fixed slots before global placement, and marks them firm so that placement
keeps them there. The
registers placed are given in the following table (F9).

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
first step of ``make place`` of release 1.0, and because each stage's hash
includes the one before, a changed floorplan or setting reruns it. It stops
with an error if a register kind, a lane column or one of the 8 banks is not
found, so a renamed register group stops the flow instead of being left to the
placer. Release 1.1 does not run the script, because its ECO starts from the
release 1.0 layout, which the Makefile rebuilds from the release commit.

Every scripted register must end within 2.0 um of its slot (``slot_tolerance``
in the placement settings). ``checks/slots.py`` measures this on a DEF against
the slot list of release 1.0, on the placed layout of release 1.0 in
``make check-slots`` and on the final one in ``make check-final``. The check
reads the tolerance from the placement settings.
On the final layouts of F9, E2 and E4 all 8,488 registers stand exactly on their
slots (the farthest is 0.000 um away), and the check passes.

9 Spare cells and metal-only fixes
==================================

The layout of release 1.2 holds 57 groups of spare cells, so that a change of
function can be made in the metal layers alone. Every logic cell lies within
25 um of a group's centre (22.63 um at most, E4). A group holds two scan
flops (``SDFHx1``), three ``INVx1`` and one ``INVx2``, ``BUFx2`` and
``BUFx4``, two ``AO32``, ``AO21``, ``NAND2``, ``NOR2``, ``AND2`` and ``OR2``,
with one low and one high tie cell. The block specification, section 9.1,
gives the mix and the placement of the groups. The view
``views/ibiza_gnn_spares.tsv`` lists every spare and tie cell with its group,
the unit whose cells the group mostly serves, the group's centre, the cell
type, its threshold flavour, its place and its orientation, and for a spare
that a fix uses, the role ``used`` and the net that it drives.

Every spare input is tied to the low tie of its group through a short net
(``sparetie_gNNN_net``), and every spare output is open. The five gates of
release 1.0 that drive nothing since release 1.1 (four ``AO32`` and one
``AO221``) are spares too, each with its inputs on a low tie of its own
(``sparetie_rN_lo``), and the view lists them with the role ``reused``. A spare flop's clock
is tied low as well, so the spares load neither the clock tree nor any signal
net. The spares, the tie cells and the tie nets are marked dont_touch in the
database, which a repair must respect. A flow that reads only the DEF or the
netlist does not see that mark, and the prefixes ``spare_`` and ``sparetie_``
must then be kept from optimization by name.

A metal-only fix uses the spares in this way, as the metal stage of release
1.3 does (``make eco``, ``runs/runs.rst``, section 12).

1. The changed registers are found by comparing the synthesized netlist of
   the new RTL with the final netlist of the start, and each changed cone is
   mapped onto the spare gates nearest the cells that it joins, with a spare
   inverter where a signal is needed in the other polarity. A constant takes
   the group's high tie, or stays on the low tie.
2. The chosen spares, their tie cells and tie nets lose their dont_touch mark
   while their pins are joined to the fix nets, and take it again after. No
   other mark, cell, fill cell or place may change, and the stage stops if
   one does.
3. A spare flop's clock is joined to the nearest clock leaf
   (``clknet_leaf_*``), and its ``SE`` and ``SI`` stay tied low unless the
   new register must join a scan chain. The leaf's registers then arrive later
   by about 0.5 to 0.9 ps at SS for a flop beside them (trial T3), so that
   leaf must be timed again. Release 1.3 uses no spare flop.
4. Every start wire stays where it is. A wire is cut back only from a pin that
   the fix frees, on the fix's own layers, and a start wire that still runs
   on to other layers keeps its end there. The new connections are routed on
   the fix's layers in a scratch design in which every other net is held as
   special wiring, and a net that gains a pin joins its start wire through a
   short link. The router can then move no other wire.
5. The fixed layout is compared with the start by sign-off's frozen check
   with ``keep = ["base_layers", "pins", "pin_order", "outline",
   "clock_tree"]`` and a ``layers`` list of every layer that the fix leaves
   alone, and by the project's own wire and mask comparisons
   (``make check-metal check-masks``).

Release 1.3 is such a fix. It changes the masks of ``V1``, ``M2``, ``V2`` and
``M3``, four masks in all. Its V1 vias land inside the cells' ``M1`` pins, so
the database lists 19 new or removed via landings on ``M1``, but the drawn
``M1`` layer is unchanged (run E7, mask comparison). ``M4`` to ``M9`` and
``V3`` to ``V8`` keep every wire and via of release 1.2. The eight spares that
it uses, and the pool that is left, are given in section 9.1.

9.1 Spares used by release 1.3
------------------------------

The fix of release 1.3 adds the overflow flag of each result queue entry to
the next state of the entry's trigger register. It uses the eight spares of
the following table, in the two groups nearest the queue, which lies in the
east zone fence and has no spares of its own. The distance is the largest
x plus y offset from the spare to a cell that it joins (``metal_patch.tsv``,
run E7).

==================  =====  ======  ==============================  =============
Spare               Group  Cell    Drives                          Distance (um)
==================  =====  ======  ==============================  =============
``spare_g054_12``   g054   INVx2   overflow of entry 0             18.4
``spare_g054_6``    g054   AO21    next trigger of entry 0         17.9
``spare_g052_13``   g052   INVx1   overflow of entry 1             40.6
``spare_g052_3``    g052   AO32    next trigger of entry 1         40.4
``spare_g054_15``   g054   INVx1   overflow of entry 2             15.2
``spare_g054_4``    g054   AO32    next trigger of entry 2         38.8
``spare_g052_14``   g052   INVx1   overflow of entry 3             35.4
``spare_g052_4``    g052   AO32    next trigger of entry 3         39.6
==================  =====  ======  ==============================  =============

Entry 0 takes an AO21 on the OR of its compare and sample flag, inside its
trigger logic, and entries 1 to 3 an AO32 at the register's input, because
the patch search found no net inside their trigger logic that takes the new
term with one gate. The view ``views/ibiza_gnn_spares.tsv`` gives the role
``used`` and the driven net for these eight.

After the fix, the pool is that of the following table. Every other group
keeps its full mix of 15 spares.

=====  =====================================================================  =====
Group  Spares left                                                            Count
=====  =====================================================================  =====
g052   2 SDFHx1, INVx1, INVx2, BUFx2, BUFx4, AO21, NAND2, NOR2, AND2, OR2     11
g054   2 SDFHx1, 2 INVx1, BUFx2, BUFx4, AO32, NAND2, NOR2, AND2, OR2          11
Other  2 SDFHx1, 3 INVx1, INVx2, BUFx2, BUFx4, 2 AO32, AO21, NAND2, NOR2,     15
       AND2, OR2                                                              each
=====  =====================================================================  =====

The pool holds 839 spares in 57 groups, with the five reused gates of release
1.0. Groups ``g052`` and ``g054`` have no AO32 and no AO21 left, respectively,
so a later fix in the queue takes those gates from ``g057`` or ``g056``.

9.2 Free routing
----------------

The free routing near each group was counted from the routed wires of E4
(``make headroom``, ``runs/congestion.rst``, section 8), as the mean number of
free tracks per gcell of 0.57 um over a 10 um box around the group, summed
over ``M2``, ``M4`` and ``M6`` (horizontal) and ``M3``, ``M5`` and ``M7``
(vertical). The 22 groups in the lane band between the bank rows (x 139 to
316 um, y 40 to 117 um) keep 0.5 to 17.1 horizontal and 3.7 to 25.9 vertical
tracks per gcell, and 13 of them have no horizontal track that is free across
the whole box. The worst are ``g035`` and ``g036`` in the middle of the band.
The other 35 groups keep 6.5 to 32.9 horizontal and 2.0 to 34.4 vertical
tracks per gcell. A fix in the band must route in short jogs, or leave the
band on a vertical layer first.

For each group in the band, the nearest group outside it with a horizontal
track free across its box, and the vertical layer with the most free tracks
across the band group's own box, are given in the following table. It is
generated by ``flow/lane_routes.py`` from the free-track counts of E4
(``build/flow/lane_routes.tsv``). Own free H lists the horizontal layers on
which the band group itself keeps a free track, Rise and Free give the
vertical layer to leave the box on and its free tracks, Exit free H gives the
free tracks of the exit group on each horizontal layer, and the distance is
the sum of the x and y offsets between the two group centres.

========  ============  ==========  =====  ====  ========  ===================  =============
Group     Centre (um)   Own free H  Rise   Free  Exit      Exit free H          Distance (um)
========  ============  ==========  =====  ====  ========  ===================  =============
``g026``  164.5, 60.3   M4, M6      M7     80    ``g021``  M6 49                56.3
``g027``  155.2, 67.4   M6          M7     65    ``g021``  M6 49                40.0
``g028``  155.3, 93.3   none        M7     31    ``g022``  M2 83, M4 15, M6 41  45.5
``g029``  156.9, 105.5  none        M7     51    ``g022``  M2 83, M4 15, M6 41  44.2
``g032``  177.2, 56.9   none        M7     5     ``g031``  M6 10                43.0
``g035``  191.1, 89.6   none        M7     0     ``g034``  M6 8                 65.5
``g036``  194.9, 95.5   none        M7     3     ``g034``  M6 8                 63.3
``g037``  208.7, 67.0   none        M7     0     ``g031``  M6 10                69.8
``g038``  218.6, 60.3   none        M7     13    ``g031``  M6 10                73.0
``g039``  220.8, 107.3  none        M7     9     ``g034``  M6 8                 77.4
``g040``  226.9, 69.3   none        M7     6     ``g031``  M6 10                90.3
``g041``  234.9, 87.6   none        M7     16    ``g047``  M6 8                 92.9
``g042``  249.1, 94.8   none        M7     12    ``g047``  M6 8                 71.5
``g043``  262.9, 57.0   none        M7     17    ``g046``  M6 7                 46.0
``g044``  255.3, 58.9   none        M7     40    ``g046``  M6 7                 55.5
``g048``  278.9, 51.0   M6          M7     56    ``g046``  M6 7                 36.9
``g049``  277.0, 93.0   M4, M6      M7     55    ``g047``  M6 8                 59.2
``g050``  278.7, 95.1   M4, M6      M7     80    ``g047``  M6 8                 58.8
``g051``  301.3, 70.6   M4, M6      M7     113   ``g055``  M6 80                46.5
``g052``  303.0, 101.2  M4, M6      M7     107   ``g057``  M6 11                40.9
``g054``  310.6, 110.4  M2, M4, M6  M7     91    ``g057``  M6 11                24.1
``g056``  315.7, 68.8   M4, M6      M7     131   ``g055``  M6 80                30.3
========  ============  ==========  =====  ====  ========  ===================  =============

In E4, ``M7`` keeps the most free tracks in the box of every band group.
Nine band groups keep a horizontal track of their own, and the exit is then
only an alternative. ``g035`` and ``g037`` have no vertical track free across
the whole box either, so their ``M7`` is chosen by its mean of 1.55 and 2.61
free tracks per gcell, and a fix there must jog inside the box before it
rises. The exits keep 7 to 83 free tracks on ``M6`` or ``M2``, and the
longest way out is 92.9 um, from ``g041`` to ``g047``.

The lane band stays as it is in this layout, because a metal-only fix keeps
the placement of release 1.2. More horizontal room in the band is open for
the next layout that is placed anew.

10 Estimates and figures not measured
=====================================

The SRAM macros have typical timing views only, so the paths through them are
timed with twice the cell derate and are estimates (R16). The macro power rests
on those views and the sign-off allowance of 3 mW per macro, so the power and
the IR drop are estimates too (R16).

The following figures were not measured, and are not given above:

- The output drive as a resistance or a current. It is given only as the
  buffer's size.
- The DRC of the windows that no draw took. R21's DRC deck checked a draw of
  113 of the die's 561 windows on E7, and seven more draws of the DRC check
  alone (seeds 11 to 17, runs D18 to D24) passed on E7, as they had on E4
  (D11 to D17).
- The routing room of a metal-only fix beyond free tracks. The count of
  section 9 models no end-of-line, corner, cut or via landing rule.
