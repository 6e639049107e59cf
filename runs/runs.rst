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
