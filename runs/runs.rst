.. ==============================================================================
.. runs.rst
.. Table of decisive runs
.. ==============================================================================

==================
Ibiza-GNN: runs
==================

1 Run table
===========

The runs that decided something are listed in the following table. Timing is
in ps, setup at SS and hold at FF. Overflow is the router's count over its
adjusted capacity. Area is placed cell and macro area, after detailed placement
for flow runs and as sign-off counts it for sign-off runs. A flow run's figures
are the flow's own extraction after its last stage. Where the overflow of F9
lies, and the routing headroom that it leaves, is recorded in
``runs/congestion.rst``.

====  ================================================  =======  ======  =========  =====  ==============================  ===  =========
Run   Change                                            Stage    WNS     TNS        Hold   Overflow                        DRC  Area um2
====  ================================================  =======  ======  =========  =====  ==============================  ===  =========
S1    synthesis at LANES 2 to 5 (``sizing.rst``)        synth    -124    n/a        n/a    n/a                             n/a  32,808
P0    LANES 4, first floorplan                          cts      -51     -18,241    -0.05  failed: 4,712 nets, 3,788 trk   n/a  35,014
F1    LANES 3, 2 um halos, 20 um bank channels, slots   place    +17.0   0          n/a    n/a                             n/a  35,554
F3    tree evened, repair on routed wires               final    -18.6   -2,215     +3.6   717 over adjusted, 0 physical   0    35,554
R1    full sign-off of F3                               signoff  -10.3   -386       +4.3   n/a                             0    n/a
F5    macro clocks on ungated leaves only               final    -11.1   -518       +5.3   378 over adjusted, 0 physical   0    35,554
R2    full sign-off of F5, recorded                     signoff  -5.1    -47        +2.9   n/a                             0    n/a
F6    ECO stage, scan enable free, pins kept            eco      -31.6   -10,655    +6.2   1,389 over adjusted, 0 phys.    0    n/a
F7    F6 with pin swaps in setup repair                 eco      +10.3   0          +4.7   671 over adjusted, 0 physical   0    n/a
Q1    sign-off of F7, slack and electrical only         signoff  +13.5   0          +3.1   n/a                             n/a  n/a
F8    denser power grid                                 eco      +10.8   0          +5.5   not kept                        0    n/a
R3    full sign-off of F8, recorded                     signoff  +14.4   0          +0.6   n/a                             0    36,537
F9    clock tree on SLVT buffers                        eco      +10.3   0          +6.5   1,047 over adjusted, 0 phys.    0    35,513
R4    full sign-off of F9, recorded                     signoff  +14.8   0          +5.3   n/a                             0    36,372
R5    release sign-off of F9                            signoff  +14.8   0          +5.3   n/a                             0    36,372
R6    fresh clone, ``make signoff``, release bars       signoff  +14.8   0          +5.3   n/a                             0    36,372
R7    release sign-off of R6 layout, lock compared      signoff  +14.8   0          +5.3   n/a                             0    36,372
T1    1.1 ECO trial, new flops on the nearest leaf      timing   +8.7    0          +4.1   n/a                             n/a  n/a
T2    leaves of input port registers left alone         timing   +14.4   0          +5.4   n/a                             n/a  n/a
E1    1.1 ECO, new cells start as LVT or RVT            eco      +8.1    0          +6.5   3,401 over adjusted             0    n/a
R8    full sign-off of E1, recorded                     signoff  +15.2   0          +5.3   n/a                             0    36,435
R9    release sign-off of E1, lock compared             signoff  +15.2   0          +5.3   n/a                             0    36,435
E2    E1 with the start's placement status kept         eco      +8.1    0          +6.5   3,401 over adjusted             0    n/a
R10   fresh clone of E2's commit, ``make signoff``      signoff  +15.2   0          +5.3   n/a                             0    36,435
R11   fresh clone with the busy-mutant test, release    signoff  +15.2   0          +5.3   n/a                             0    36,435
R12   full sign-off of E2 in the working folder         signoff  +15.2   0          +5.3   n/a                             0    36,435
R13   release sign-off of E2, lock compared             signoff  +15.2   0          +5.3   n/a                             0    36,435
R14   fresh clone of the 1.1 commit, layout only        final    n/a     n/a        n/a    DEF equal to R11's              n/a  n/a
T3    spares, spare flops on clock leaves               spares   +8.0    0          +6.4   0 new, 3,401 kept               0    n/a
T4    spare flop clocks tied low                        final    +7.8    0          +6.5   0 new, 3,401 kept               0    n/a
E3    fences and slot sites kept free                   final    +7.8    0          +6.5   0 new, 3,401 kept               0    n/a
R15   full sign-off of E3                               signoff  +15.2   0          +5.29  n/a                             0    36,541
T5    frozen check, E3 with the dead 1.0 gates tied     frozen   n/a     n/a        n/a    n/a                             n/a  n/a
E4    E3, dead gates tied, hold buffer, per-corner RC   final    +8.0    0          +6.7   0 new, 3,401 kept               0    n/a
R16   full sign-off of E4, recorded                     signoff  +15.2   0          +5.6   n/a                             0    36,541
T6    frozen check, E4 against 1.1 with base layers     frozen   n/a     n/a        n/a    n/a                             n/a  n/a
R17   release sign-off of E4, lock compared             signoff  +15.2   0          +5.6   n/a                             0    36,541
R18   fresh clone of E4's commit, ``make signoff``      views    n/a     n/a        n/a    n/a                             n/a  n/a
R19   R18 with the 1.1 tree extracted once, failed      signoff  +15.2   0          +5.6   n/a                             0    36,541
R20   R19 with the synthesis in the final build         signoff  +15.2   0          +5.6   n/a                             0    36,541
====  ================================================  =======  ======  =========  =====  ==============================  ===  =========

2 Routing closure (P0 to F1)
============================

Global routing of the first floorplan stopped on horizontal congestion at
x = 181 um, where 4,712 nets crossed against 3,788 tracks. The cut showed the
cause: the bank wrappers' read and write registers, the broadcast column
registers and much of the MAC logic had been placed in idle rows to the west,
so every 256-bit bank bus crossed the lane band twice.

.. code-block:: text

   CUT 181.3 TOTAL 4443
     1029 {u_core.g_bank[*].u_bank.u_macro}  =>  {u_core.g_bank[*].u_bank.rdata[*]}
      490 {u_core.g_bank[*].u_bank.wdata_q[*]}  =>  {u_core.g_bank[*].u_bank.u_macro}

The lane count went from 4 to 3 (run S1), the macro halos from 5 to 2 um
(the pins sit on one edge), the bank channels widened to 20 um, and the bank,
column and gather registers got slots beside their pins and columns. Placement
became routability-driven at a density of 0.85. Global routing then completed
with free tracks on every edge.

3 Macro clocks on gated leaves (R1 to F5)
=========================================

Sign-off of F3 failed equivalence and every gate-level run of the final
netlist: the clock pins of banks 0 and 1 hung on leaves behind a lane's clock
gate, so those macros stopped with the gate.

.. code-block:: text

   fail macros: 2 of 3102 macro inputs differ from the synthesised netlist:
     u_core.g_bank[1].u_bank.u_macro/clk, u_core.g_bank[0].u_bank.u_macro/clk

The clock-tree script now accepts only leaves whose input goes back to the
``clk`` port through buffers. In R2, ``equiv``, ``rtl`` and all 22 gate-level
runs pass.

4 Sign-off of F5 (R2)
=====================

R2 is the whole sign-off of the F5 database at commit ``29559ba``, recorded in
``runs/signoff.csv``. It passed 25 checks and failed three, each listed in
``signoff/pending``.

.. code-block:: text

   FAIL  ir     fail drop/VDD: 6.0271 % (at most 3), 42.2 mV at g_copy[1].u_neighbors.u_macro
                fail drop/VSS: 5.2631 % (at most 3), 36.8 mV at g_copy[0].u_neighbors.u_macro
   FAIL  slack  fail setup/func/SS: -0.005114 ns, m_axis_tready to u_stream_out.m_axis_tdata[21];
                16 of 35047 endpoints miss, by 0.0467 ns in all
   FAIL  electrical  fail slew/func/SS: 35 pins over; worst u_core.u_sequencer.round_u[0]/SE 0.3569 ns

The IR drop peaks at the two neighbor-list macros by the north edge, which the
M8 and M9 mesh reaches through few straps. The setup miss is the output stream
register's load enable, which takes ``m_axis_tready`` after its 355 ps budget
to 64 registers. The slew misses are scan-enable pins at the ends of an
unrepaired buffer tree.

5 ECO stage and pin swaps (F6, F7)
==================================

The repair on extracted parasitics moved out of the routing stage into an ECO
stage on the routed database (``flow/eco.tcl``), which repairs setup to a
10 ps margin and hold to 5 ps, and routes and extracts each round again. The
layout stages now lift the functional case analysis on ``scan_en``. Under it
the enable net had no slew, so its buffer tree was never repaired.

Run F6 kept the repair from swapping pins, as all earlier runs did. Its
placement left the path from ``u_core.g_bank[2].u_bank.rdata[125]`` to
``u_core.u_gather_accumulate.g_lane[1].word_q[125]`` 92 ps short at global
route, and the ECO stage ended at -31.6 ps.

Run F7 let setup repair swap pins, with no other change. Setup was met after
the tree (+11.0 ps against -8.3 ps in F6), and the ECO stage ended at +10.3 ps
with no router violation. The output stream path from ``m_axis_tready`` met
with it. Equivalence of the routed netlist to the RTL and the scan shift
through all 16 chains pass on F7. Sign-off's slack and electrical groups on
F7 (run Q1) passed, with setup +13.5 ps, hold +3.1 ps and no slew over the
limit.

============================  ==========  ==========
Figure                        R2 (F5)     Q1 (F7)
============================  ==========  ==========
Setup slack at SS             -5.1 ps     +13.5 ps
Hold slack at FF              +2.9 ps     +3.1 ps
Scan-enable pins over slew    35          0
============================  ==========  ==========

6 Power grid (F8, R3)
=====================

A static IR estimate with the cell powers of R2 showed what held the current
at the neighbor-list macros. Setting one layer at a time to almost no
resistance moved the worst VDD drop from 6.03% to 2.48% for M6, 4.48% for M7
and 4.61% for M5. The current ran sideways on M6 and M7 straps 10 um away and
on a thin M5 strap. A second spot at about 3.2% was a column of flops in a
bank channel, 8 um from the nearest M5 strap because the macro halos cut the
straps beside the macros.

The small SRAMs got their own M5 and M6 straps at 2.16 um and M7 at 5.4 um,
the core M5 pitch went to 5.4 um, and M7, M8 and M9 to 10.8 um. The estimate
gave 1.31% and 1.09%. Sign-off run R3 of that layout (F8) measured 1.30% and
1.16%, and passed every check except the two IR rows of the pending list,
which no longer matched a failure.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 504 s
   FAIL  ir           2 of 4 items passed, 1193 s
           fail pending/drop/VDD: nothing fails under the pending row ibiza_gnn:ir:drop/VDD: remove the row
   drop/VDD: 1.297 % (at most 3), 9.08 mV
   drop/VSS: 1.1601 % (at most 3), 8.12 mV

7 Clock insertion delay (F8, F9)
================================

The own clock check failed on F8 at SS. The insertion delay reached 409.7 ps
at ``u_core.u_sequencer.round_s[0]``, against the flow's bound of 400 ps, and
the mean arrival rose from 351.8 ps (F7) to 379.1 ps. Run F9 builds the tree of
SLVT buffers of the same sizes, which the limit on the SLVT share allows
(19.4% of the final cells).

==========================  ==========  ==========
Figure at SS                F8          F9
==========================  ==========  ==========
Mean arrival                379.1 ps    294.4 ps
Latest arrival              409.7 ps    316.7 ps
Skew                        43.2 ps     36.3 ps
Largest clock slew          53.9 ps     53.9 ps
==========================  ==========  ==========

A rebuild of F9 from the committed files at eight threads gave the same DEF,
byte for byte.

8 Sign-off of F9 (R4)
=====================

R4 is the whole sign-off of the F9 database at commit ``8a74570``, recorded in
``runs/signoff.csv``. It ends in SIGNOFF PASS, with 28 checks passed and none
failed, and the pending list empty.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 392 s
   PASS  ir           2 of 2 items passed, 988 s
   PASS  drc          3 of 3 items passed, 1044 s
   PASS  routing      6 of 6 items passed, 1090 s
   figures: ... power_mw=154.75 period_ns=0.709 setup_slack_ns=0.01482 hold_slack_ns=0.005306 ...
   SIGNOFF PASS ibiza_gnn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks ran on the same database (``make signoff-own``) and
pass: floorplan and scan targets, SLVT share (13.7% after synthesis, 19.4% on
the final database), register slots (all 8,488 scripted registers on their
slots), clock skew, insertion delay and slew at both corners, equivalence of
the ECO netlist to the RTL, and the scan shift through all 16 chains. Each
check also failed on its bad case.

===================================  ==========  ==========
Figure                               R2 (F5)     R4 (F9)
===================================  ==========  ==========
Setup slack at SS                    -5.1 ps     +14.8 ps
Hold slack                           +2.9 ps     +5.3 ps
IR drop VDD / VSS                    6.03/5.26%  1.34/1.16%
Scan-enable pins over slew limit     35          0
Power, workload at TT                154.6 mW    154.8 mW
Clock insertion at SS, latest        n/a         316.7 ps
===================================  ==========  ==========

The DRC deck ran on 113 of the die's 561 windows, as sign-off draws them.
Three more draws of the DRC check alone on F9 (``--only drc`` with seeds 11, 12
and 13, 113 windows each) also pass. Their windows may overlap, and the
windows that no draw took were not checked. The SRAM timing and power views are
typical only, so the paths through the macros and the IR drop are estimates.

A release run of the same database (R5, ``signoff run --release``) also ends
in SIGNOFF PASS, with 29 checks passed. It applies the release bars, under
which no item may stay open, and compares every recorded figure with
``runs/signoff.csv``.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ibiza_gnn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

9 Release 1.0 (R6, R7)
======================

The locked limits now hold a goal on ``die_area_um2``, the frozen outline, at
54,600 to 54,612 um2. The limits file in ``signoff/`` is the locked file
unchanged, and ``signoff lock`` passes.

R6 is ``make signoff`` in a fresh clone of commit ``809cd80`` with no
``build/`` folder, at eight threads. It ran synthesis, the whole layout flow,
the views, the sign-off command with the release bars and every own check in
33.7 minutes, and ended with exit code 0. The rebuilt DEF, ECO database and
synthesized netlist are byte for byte those of run F9, and the GDS differs only
in the time stamps of its library and structure records, so R6 signs off the F9
layout. Its figures equal those of R4 and R5, and the goals item now holds five
items, the die area's lower and upper bound among them (54,606 um2). The lock
item is not applicable in a clone outside the project's working folder, because
there is no locked copy beside it to compare.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 397 s
   PASS  ir           2 of 2 items passed, 1017 s
   PASS  drc          3 of 3 items passed, 1035 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... die_area_um2=54606 core_area_um2=52488 ... power_mw=154.75 period_ns=0.709 setup_slack_ns=0.01482 hold_slack_ns=0.005306 ...
   SIGNOFF PASS ibiza_gnn: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own checks of R6 are given in the following table.

==========================  ===============================================
Check                       Result (R6)
==========================  ===============================================
Floorplan and scan targets  pass, 63.5% starting and 67.7% placed
SLVT share                  13.7% after synthesis, 19.4% final, pass
Register slots              8,488 registers on their slots, placed and final
Clock tree                  SS 280.4 to 316.7 ps, skew 36.3 ps, pass
Own check cases             every check failed on its bad case
Hand-off constraints        every port slack equal, 6 files, pass
Hand-off bad case           failed without the reference pin
Equivalence                 ECO netlist proved equal to the RTL
Scan shift                  16 chains, 4,056 shift cycles, pass
==========================  ===============================================

CI (``.ci/run`` with an empty HOME) passed in a fresh clone of the same
commit in 15.0 minutes, with the unit testbenches now in its simulation
checks, and built the same ECO database byte for byte.

R7 is the release sign-off (``signoff run --release``) in the project's
working folder, where the limits are also compared with the locked copy. It
took the F9 files of that folder, whose DEF, ECO database and netlist are
those that R6 rebuilt. It ends in SIGNOFF PASS with 29 checks passed, the lock
among them, in 19.2 minutes, with the same figures as R6.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ibiza_gnn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures that moved from R5 to R6 and R7 are given in the following table.
No timing, power or layout figure moved.

==========================  ==========  ==========  ==========
Figure                      R5          R6          R7
==========================  ==========  ==========  ==========
Checks passed               29          28          29
Lock                        pass        n/a         pass
Goals items                 3 of 3      5 of 5      5 of 5
Setup slack at SS           +14.8 ps    +14.8 ps    +14.8 ps
Hold slack                  +5.3 ps     +5.3 ps     +5.3 ps
==========================  ==========  ==========  ==========

Four more draws of the DRC check alone on the same database (``--only drc``
with seeds 14 to 17, 113 windows each, two at a time in about 14 minutes a
pair) also pass. With R6 and seeds 11 to 13 that makes eight draws that pass.
Their windows may overlap, and the union of the windows that they took was not
counted.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 860 s     (seed 14)
   PASS  drc          3 of 3 items passed, 862 s     (seed 15)
   PASS  drc          3 of 3 items passed, 815 s     (seed 16)
   PASS  drc          3 of 3 items passed, 809 s     (seed 17)

The worst setup class that met only once setup repair could swap pins,
``m_axis_tready`` to the 64 output data registers, has a setup slack of
+27.0 ps (``m_axis_tdata[27]``) to +67.5 ps in the func mode at SS in R6, and
a hold slack of at least +36.1 ps at FF. The worst setup path of the block is
a MAC accumulator path of lane 1 at +14.8 ps.

10 Release 1.1 (T1 to R13)
==========================

Release 1.1 adds the prescaled sample of the specification, section 6.1, as
a functional ECO on the final database of release 1.0. ``make release-1.0``
rebuilds that database from commit ``809cd80`` with its own scripts at eight
threads in 12 minutes, and its DEF matched the one that R6 rebuilt, byte for
byte. The ECO copies the fan-in cones of the 69 new registers and of the five
registers whose cones reach them (the four queue trigger registers and
``m_axis_tdata[33]``) from the new synthesis: 319 gates, down to 138
register, macro and port leaves, which pair with the start by name. Every
start cell is held in place, and both ECO stages stop if one moved, was
removed or changed its placement status.

In a clone of depth 1, which lacks the release commit, ``make release-1.0``
stops as it should:

.. code-block:: text

   release-1.0: this checkout lacks the release commit 809cd80efcf1a37a48285937f4844772449eb13b

The first trial (T1) hung each new register on the clock leaf of its nearest
start register. Five of them joined the leaf of ``u_stream_in.beat_data[2]``,
whose clock then arrived 1.6 ps later, and the hold slack of the input
``s_axis_tdata[2]`` fell from +5.3 to +4.1 ps at FF. A placement repair that
could buffer start nets also put a stage on the net of ``m_axis_tready``'s
input buffer, ahead of all 64 output data registers, and setup at SS fell to
+8.7 ps there. In T2 the leaves that clock an input port's first register
take no new register (at most three new ones a leaf), and the nets behind the
input buffers are not buffered. Setup came back to +14.4 ps and hold to
+5.4 ps. T2 still gave 28 of its new cells SLVT, taken from the synthesis
and from the placement repair. In E1 the new cells start as their LVT or RVT
twins and the placement repair may not use SLVT, which left 14 of the 512
added cells SLVT: one gate and 13 buffers that the repair on routes chose on
paths that missed without them.

.. code-block:: text

   eco: 69 registers and 319 gates added, 0 ties
   eco: 4 clock leaves left alone, new registers on 29 leaves
   [INFO RCX-0911] Round 1 kept: setup slack 8.134, total 0.000, hold slack 6.487, pins at or over limits 0.

R8 (whole sign-off of E1, with ``--record``) and R9 (release sign-off of E1
in the working folder, lock compared) both ended in SIGNOFF PASS, with 29 and
30 checks passed, the frozen check on placement, pins, pin order and outline
among them. The route gate of the first CI run of the release then failed:

.. code-block:: text

   FAIL illegal_macros: 16, bound max 0

The repair on routes had held every placed start cell firm and afterwards set
every firm cell to placed, which released the 16 macros and the 8,488
scripted slot registers as well. Their places were unchanged, so the frozen
check passed. E2 restores only the cells that the stage held, and both ECO
stages now compare each start cell's placement status with the start's. The
old restore, run again on E2's database, stopped the stage as it should:

.. code-block:: text

   Error: eco_repair_bad.tcl, 67 eco repair: 8504 start cells moved, removed or of another placement status

E2 differs from E1 only in those placement statuses. Its figures from the
frozen check of R11 are given in the following table.

==================  ======  ===========================================================
Figure              Value   Notes
==================  ======  ===========================================================
cells_added         512     362 of the patch (69 scan flops), 150 of the repair on routes
cells_removed       0
cells_moved         0
cells_resized       0       the repair on routes sized no start cell
nets_rerouted       2,245
==================  ======  ===========================================================

Five start cells, the old D-input gates of the four queue trigger registers
and of ``m_axis_tdata[33]``, drive nothing after the ECO. They stay, because
the frozen placement allows no removal. The new flops were appended to chains
1 to 5 and 13, ahead of each chain's scan-out buffer, so every other flop
keeps its chain and position. One new inverter and ten repeaters of the repair
lie in the lane band, all on nets that cross it, and the overflow map after
the ECO is in ``runs/congestion.rst``, section 7.

The figures that moved from release 1.0 to release 1.1 are given in the
following table.

==========================  ==========  ==========
Figure                      R7          R11
==========================  ==========  ==========
Setup slack at SS           +14.8 ps    +15.2 ps
Hold slack at FF            +5.3 ps     +5.3 ps
Power at TT                 154.8 mW    155.0 mW
Cell area                   14,774 um2  14,837 um2
Synthesized cells           84,313      84,933
Registers                   15,965      16,034
Checks passed               29          29
==========================  ==========  ==========

R10 is ``make signoff`` in a fresh clone of the commit of E2 (``2140373``)
with no ``build/`` folder, at eight threads. It rebuilt the release 1.0
database, whose DEF matched R6's, and E2, whose DEF and repaired ECO database
are byte for byte those of the working folder. The sign-off command ends in
SIGNOFF PASS with the release bars and 29 checks passed (the lock is not
applicable in a clone), every own check passes, and the run took 40.2
minutes: 14 for the layout and views, 21 for the sign-off command. A mutant
draw then showed a surviving mutant in the configuration hold
(``runs/mutants.rst``, section 3), and the ``prescale`` test gained a phase
that kills it. R11 repeats R10 in a fresh clone of that commit (``fdc98a8``),
and its figures are those of the README. R12 (whole sign-off) and R13
(release sign-off, lock compared) ran on E2 in the working folder.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 593 s
   PASS  drc          3 of 3 items passed, 1243 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=84933 ... cell_area_um2=14837 ... power_mw=154.96 period_ns=0.709 setup_slack_ns=0.015241 hold_slack_ns=0.005333 ...
   SIGNOFF PASS ibiza_gnn: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The own checks of R11 are given in the following table.

==========================  ===============================================
Check                       Result (R11)
==========================  ===============================================
Floorplan and scan targets  pass on the release 1.0 placement
SLVT share                  14.3% after synthesis, 19.4% final, pass
Register slots              8,488 registers on their slots, placed and final
Clock tree                  SS 280.4 to 317.8 ps, skew 37.4 ps, pass
Own check cases             every check failed on its bad case
Hand-off constraints        every port slack equal, 6 files, pass
Hand-off bad case           failed without the reference pin
Equivalence                 ECO netlist proved equal to the 1.1 RTL
Scan shift                  16 chains, 4,212 shift cycles, pass
==========================  ===============================================

R13, the release sign-off of E2 in the working folder with the limits
compared with the locked copy, ends in SIGNOFF PASS with 30 checks passed in
21.0 minutes, the lock, the frozen check and the record among them, with the
figures of R11. R12, the whole sign-off of E2 in the same folder without the
release bars, also ends in SIGNOFF PASS with 30 checks passed and the same
figures.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 539 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ibiza_gnn: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (``.ci/run`` with an empty HOME) passed in a fresh clone of commit
``2140373`` in 13.1 minutes, and of commit ``fdc98a8`` in 17.0 minutes. Its
first run, at commit ``9bef0d0``, failed the route gate on E1, which led to E2.

11 Release 1.2 (R14 to R20)
===========================

Release 1.2 adds spare cells to the final layout of release 1.1, as the
block specification, section 9.1, plans them. ``make release-1.1`` extracts
commit ``fdc98a8`` beside the verified 1.0 tree, builds its final database
with that commit's own Makefile and scripts at eight threads, and checks the
DEF's SHA-256 against ``RELEASE_1_1_DEF_SHA``. R11 had not recorded that hash,
so R14 rebuilt release 1.1 with ``make build/flow/6_final.odb`` in a fresh
clone of ``fdc98a8`` in 8.7 minutes. Its DEF hash, ``a7b6cefd...``, equals
that of the DEF in R11's own build folder, which was still on the machine,
and that of E2 in the working folder. On the verified 1.0 tree the 1.1 build
then takes 1.2 minutes. A clone of depth 1 stops at the 1.0 tree, and a
checkout without the 1.1 commit stops at the 1.1 tree:

.. code-block:: text

   release-1.0: this checkout lacks the release commit 809cd80efcf1a37a48285937f4844772449eb13b
   release-1.1: this checkout lacks the release commit fdc98a8e9fc3d3a5d62a32bb4ad3f8b0a1a3b1b5

The second line was printed by a Makefile that named a commit id which the
checkout lacks. Three trials led to the layout E3, and its sign-off to E4.

- T3 hung each spare flop on the nearest clock leaf whose registers had at
  least 10 ps of hold and 25 ps of setup slack, one spare flop a leaf. The
  leaf's registers then arrived 0.45 to 0.9 ps later at SS where the flop sat
  beside them, and up to 9.5 ps later where the nearest free leaf was 40 to
  65 um away: 1,640 of the 16,084 sinks of E2 moved by more than 1 ps. The
  plan had also put groups inside the two fences of release 1.0, and the
  legalizer moved 25 spares out of them, up to 8.2 um.
- T4 tied the spare flops' clocks low. The threshold stage of T4 took the
  fill cells for new SLVT cells and swapped 13,396 of them as well, and the
  stage now skips fill, decap and tap cells.
- E3 keeps the fences' sites and the slot sites free. Its clock arrivals moved
  by 0.25 ps at most. The spare reach check first reported 17 spares on slot
  sites, which were spares that abut a slot register's box and overlapped it
  only by floating-point rounding. The check now compares boxes in whole
  nanometres and passes.

.. code-block:: text

   16084 start sinks, 114 added sinks, largest arrival change 9.51 ps at g_set[0].u_weights.wdata_q[103]$_DFFE_PP_/CLK
   FAIL: 1640 start sinks moved by more than 1.0 ps
   16084 start sinks, 0 added sinks, largest arrival change 0.25 ps at u_core.u_weight_broadcast.g_column[4].start_q[13]$_DFF_P_/CLK
   PASS: clock arrivals

R15, the whole sign-off of E3, ended in SIGNOFF PASS with 30 checks passed,
but with a hold slack at FF of +5.287 ps against the +5.333 ps of release
1.1. The worst path is the same, the scan input of
``u_queue.g_entry[0].tag[12]``, and its capture leaf's parent net
(``clkbuf_6_35__f_clk``) carries 0.05 fF more than in R13, from wires that
the router moved beside it when it routed the tie nets. E4 therefore puts a
buffer ahead of each data pin whose hold is under 6.6 ps in the flow's
timing, which reads 1.2 ps more than sign-off's and takes that pin alone, and
the spare stage now reads its extraction per corner, as sign-off does.

A trial of the frozen check (T5) on a copy of E3's DEF with the inputs of the
five 1.0 gates that drive nothing tied low passed on all seven items, with no
entry for those gates, so E4 ties them to low ties of their own and lists them
as spares.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 221 s
           note: logic: frozen.except allows 114 changes

The threshold stage timed each of the 14 SLVT cells that the 1.1 ECO added
with its LVT twin in place, on E4 with both corners' extraction. Nine keep
the repair's 10 ps setup margin with LVT and were swapped, and five stay
SLVT, as the following table gives (``build/flow/threshold_swaps.tsv``).

====================  ==========  ==========  ==========  ======
Cell                  SLVT cell   SLVT (ps)   LVT (ps)    Kept
====================  ==========  ==========  ==========  ======
``eco__127495_``      AND3x2      +16.66      +6.97       SLVT
``load_slew33788``    BUFx2       +15.02      -4.26       SLVT
``rebuffer33889``     BUFx6f      +21.30      +17.25      LVT
``rebuffer33890``     BUFx3       +28.38      +23.98      LVT
``rebuffer33891``     BUFx3       +22.29      +17.65      LVT
``rebuffer33897``     BUFx4f      +11.91      +6.23       SLVT
``rebuffer33951``     BUFx3       +14.61      +8.48       SLVT
``rebuffer33956``     BUFx3       +24.62      +19.69      LVT
``rebuffer33957``     BUFx3       +26.41      +22.54      LVT
``rebuffer33958``     BUFx6f      +69.97      +63.68      LVT
``rebuffer33960``     BUFx12f     +19.67      +15.35      LVT
``rebuffer33964``     BUFx12f     +29.75      +24.48      LVT
``rebuffer33966``     BUFx6f      +52.13      +45.92      LVT
``rebuffer33970``     BUFx6f      +11.42      +6.44       SLVT
====================  ==========  ==========  ==========  ======

The slacks are the worst setup slack through the cell's output in the flow's
timing, which reads the worst setup of E4 about 7 ps below sign-off's (+8.0
against +15.2 ps), so the margin is kept with room. A swap keeps the cell's
footprint and pins, so no wire changed.

E4 differs from E3 in the five reused gates with their ties, the buffer
``holdfix_1`` ahead of the scan input of ``u_queue.g_entry[0].tag[12]`` (the
legalizer put it 8.4 um away, the nearest free site), and the per-corner
extraction. Its frozen figures from R16 are given in the following table.

==================  ======  ===========================================================
Figure              Value   Notes
==================  ======  ===========================================================
cells_added         918     of the DEF's 975 new cells (855 spares, 119 ties, one buffer),
                            the 57 high ties, which connect to no net, are not counted
cells_removed       0
cells_moved         0
cells_resized       9       the 1.1 repair buffers that took their LVT twins
nets_rerouted       813
==================  ======  ===========================================================

R16, the whole sign-off of E4 with ``--record``, ends in SIGNOFF PASS with 29
checks passed in 24.1 minutes, the frozen check on all six keeps among them.
Setup at SS is +15.238 ps and hold at FF +5.617 ps, against +15.241 and
+5.333 ps in R11. The worst hold path is now the scan input of
``u_core.g_lane[1].u_lane.g_column[7].u_mac.product_q[11]``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 477 s
   PASS  slack        36 of 36 items passed, 419 s
   PASS  drc          3 of 3 items passed, 1416 s
   figures: ... cell_area_um2=14943 ... power_mw=154.92 period_ns=0.709 setup_slack_ns=0.015238 hold_slack_ns=0.005617 ...
   SIGNOFF PASS ibiza_gnn: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures that moved from release 1.1 to release 1.2 are given in the
following table.

==========================  ==========  ==========
Figure                      R11         R16
==========================  ==========  ==========
Setup slack at SS           +15.241 ps  +15.238 ps
Hold slack at FF            +5.333 ps   +5.617 ps
Power at TT                 155.0 mW    154.9 mW
IR drop VDD / VSS           1.34/1.16%  1.34/1.13%
Cell area                   14,837 um2  14,943 um2
Wire length (um)            1,360,258   1,361,082
SLVT share, final           19.4%       19.2%
Checks passed               29          29
==========================  ==========  ==========

The own checks on E4 (``make signoff-own``) all pass, as the following table
gives.

==========================  ===============================================
Check                       Result (E4)
==========================  ===============================================
Floorplan and scan targets  pass on the release 1.0 placement
SLVT share                  14.3% after synthesis, 19.2% final, pass
Register slots              8,488 registers on their slots, placed and final
Spare reach                 57 groups, farthest logic cell 22.63 um, pass
Spare reach bad case        fails with group g010 removed (39 cells beyond)
Clock arrivals of 1.1       largest change 0.25 ps at SS, pass
Clock arrivals bad case     fails with one sink 2 ps late
Clock tree                  SS 280.4 to 317.9 ps, skew 37.5 ps, pass
Own check cases             every check failed on its bad case
Hand-off constraints        every port slack equal, 6 files, pass
Hand-off bad case           failed without the reference pin
Free tracks                 every group reaches M2 and M3 and keeps a free
                            track in each direction, pass
Free tracks bad case        fails on a group over the features 0 macro
Equivalence                 final netlist proved equal to the 1.1 RTL
Scan shift                  16 chains, 4,212 shift cycles, pass
==========================  ===============================================

Two fresh clones failed before the release run. R18, ``make signoff`` in a
fresh clone of commit ``11c4fdb``, stopped in the views step. The files that
``git archive`` extracts carry the commit's date, which is older than the 1.0
stamp of a fresh build, so the views step found the 1.1 tree out of date,
extracted it again over the built 1.1 layout, and the scan order view found
no stitch table. In the working folder the stamp was older than the tree, so
this had not shown. The 1.0 stamp is now an order-only prerequisite of the
1.1 tree (``c94fb6a``). R19 built the layout and views and ran sign-off, but
no target built the synthesized netlist before it, because no layout stage of
release 1.2 needs it, and sign-off's size, equivalence and gate-level checks
stopped on the missing file. Every own check of R19 passed. The final build
and CI's flow step now name the netlist (``7fa0137``).

.. code-block:: text

   FileNotFoundError: [Errno 2] No such file or directory: 'build/release_1_1/build/flow/scan_chains.tsv'
   ERROR size         0 of 1 items passed, 0 s
   ERROR equiv        0 of 1 items passed, 62 s
   SIGNOFF FAIL ibiza_gnn (not signed off): 25 passed; failed: gatesim, size, equiv, record; ...

The DEF and the final database of E4 in R18 and R19 are byte for byte those
of the working folder.

T6 ran the frozen check of E4 against release 1.1 with the keep that a
metal-only fix on release 1.2 will use, ``base_layers`` with pins, pin order
and outline, and no except entry. It fails, as it should for a change that
adds cells, with 3,993 changes, the first of them fill cells that the spare
stage removed and placed anew.

.. code-block:: text

   FAIL  frozen       3 of 4 items passed, 160 s
           fail base_layers: 3993 changes: FILLER_0_112 (DECAPx10_ASAP7_75t_L gone from 8.208 2.16 R0), ...


R17, the release sign-off of E4 in the working folder with the limits
compared with the locked copy, ends in SIGNOFF PASS with 30 checks passed in
22.3 minutes, the lock, the frozen check and the record (against R16's
figures) among them, with the figures of R16.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 321 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ibiza_gnn: 30 passed; not applicable: antenna, rebuilt, levels, faults

R20 repeats R19 in a fresh clone of commit ``7fa0137`` with no ``build/``
folder. It rebuilt the 1.0 and 1.1 layouts, whose DEFs matched R6's and
R14's, and E4, and ends in SIGNOFF PASS with the release bars and 29 checks
passed (the lock is not applicable in a clone), with the figures of R16.
Every own check passes, and the run took 32.3 minutes. Its figures are those
of the README.

.. code-block:: text

   figures: ... synth_cells=84933 ... cell_area_um2=14943 ... power_mw=154.92 period_ns=0.709 setup_slack_ns=0.015238 hold_slack_ns=0.005617 ...
   SIGNOFF PASS ibiza_gnn: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SCAN PASS: 16 chains, 4212 shift cycles at 10.0 ns

The DRC deck of sign-off checks a draw of 113 of the die's 561 windows. The
seven further draws with seeds 11 to 17, which had run on release 1.0 only,
were repeated on E4 as runs D11 to D17 (``signoff run --only drc --seed N``,
each with an output folder of its own). Each passed, as the following table
gives. The markers of the rules that stock blocks break too are not judged.

====  ====  ======  ========  ===============
Run   Seed  Result  Time (s)  Markers not
                              judged (rules)
====  ====  ======  ========  ===============
D11   11    pass    1,193     97,631 (14)
D12   12    pass    1,322     95,653 (15)
D13   13    pass    1,187     99,124 (15)
D14   14    pass    1,002     91,239 (15)
D15   15    pass    1,248     93,180 (14)
D16   16    pass    1,249     97,194 (14)
D17   17    pass    981       93,231 (14)
====  ====  ======  ========  ===============

CI (``.ci/run`` with an empty HOME) passed in a fresh clone of commit
``7fa0137`` in 11.4 minutes, with the 1.0 and 1.1 rebuilds, the spare stages
and the route gate on ``7_4_threshold.odb`` among its steps. The windows that
no draw took remain unchecked.


11.1 Tie cells and hold fix of release 1.2
------------------------------------------

The frozen table of the release 1.2 configuration excepts ``spare_*`` alone,
while E4 also adds 119 tie cells named ``sparetie_*``, a low and a high tie in
each of the 57 groups and the low ties of the five reused gates. R16's frozen
check names no tie cell. Its six keep items each read ``0 changes``, the item
``listed`` reads ``0 frozen.except names that match no change``, and its only
notes are those of the except entry.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 477 s
           note: logic: frozen.except allows 114 changes
           note: clock_tree: frozen.except allows 114 changes

The report does not name the 114 changes. That they are the 114 spare flops
is inferred from the count and from the check's description in sign-off's
help, and was not traced on this run. The placement item
judges only the cells of the start, so an added cell is no change. The logic
item compares the function that reaches each register, macro and output, so a
new register is a change, while a tie that feeds only the open spares reaches
nothing that is compared. The clock tree item lists every cell with a clock
pin, which takes in the spare flops with their clocks tied low and no tie.
The ties therefore need no entry, and a ``sparetie_*`` entry would match no
change and fail the item ``listed``. Sign-off's ECO notes say that spares need
no entry, but they also say that the clock tree item counts an added flop,
which is what R16 shows. The configuration's reason is left as it stands.

The figure cells_added of R16 is 918, while the DEF of E4 holds 975 new cells
besides fill (855 spares, 119 ties and ``holdfix_1``), counted from the start
and final instance lists in R16's frozen folder. The netlist that the frozen
check wrote lists each of the 57 high ties with no connection, as it lists a
fill cell, and 855 spares, 62 low ties and one buffer make the 918. The check
therefore appears to count only the new cells with a connected pin. This is
inferred from the figures and was not traced. By the same reading, the 1,567
fill cells that the spare stage removed and the 827 that it placed are not
counted, and cells_removed is 0.

.. code-block:: text

   TIEHIx1_ASAP7_75t_L sparetie_g001_hi ();
   TIELOx1_ASAP7_75t_L sparetie_g001_lo (.L(sparetie_g001_net));

The hold fix ``holdfix_1`` (``BUFx2``, RVT) stands in the row 8.1 um above
the flop ``u_queue.g_entry[0].tag[12]``, 8.4 um from it. R16's timing at FF
gives that scan input a hold slack of +24.789 ps in both modes, and R20 the
same. The report holds no stage delays, so the path was timed again with
OpenSTA at FF in the func mode from R16's final netlist, FF extraction, effective constraints
and libraries. That run reproduces R16's +24.789 ps for the pin and +5.617 ps
for the worst hold path, and gives the figures in the following table.

==========================================  ==========  ==========
Figure at FF                                R15 (E3)    R16 (E4)
==========================================  ==========  ==========
Hold slack, scan input of ``tag[12]``       +5.287 ps   +24.789 ps
Worst hold slack                            +5.287 ps   +5.617 ps
``holdfix_1`` cell delay, A to Y (fall)     no buffer   19.44 ps
Wire delay, ``holdfix_1`` to scan input     no buffer   0.67 ps
Wire delay, driver to ``holdfix_1``         no buffer   1.11 ps
==========================================  ==========  ==========

The wire's own delay is small at FF, but its 2.00 fF is most of the buffer's
2.52 fF load. No spare buffer lies nearer the pin. The nearest is
``spare_g057_11`` (``BUFx2``) in the same row, 10.1 um from the pin against
8.8 um for ``holdfix_1`` (x plus y offsets to the cell centre, from the spare
view and DEF of E4), followed by ``spare_g057_5`` (``BUFx4``) at 10.5 um. A
later fix at this pin would therefore add as much wire with a spare as the
present buffer did. The counting rule and the logic item's behaviour are
inferred, not tried, and no trial ran the frozen check with a ``sparetie_*``
entry.
