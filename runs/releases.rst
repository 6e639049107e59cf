.. ==============================================================================
.. releases.rst
.. Release history of ibiza_gnn
.. ==============================================================================

============================
Ibiza-GNN: release history
============================

1 Releases
==========

Release 1.0 laid out ``ibiza_gnn`` for the first time (F9). Releases 1.1 to
1.3 changed that layout by ECOs, releases 2.0, 3.0 and 4.0 were laid out anew,
and release 3.1 was a metal-only fix of the layout of release 3.0. Release 4.1
hands off the layout of release 4.0 unchanged, and release 4.2 repairs the
reset path at the ports and is laid out anew. The releases are given in the
following table, with the sign-off runs recorded for each in the run records.

=======  ===========  ======  ==================================================  ===========
Release  Commit       Layout  Change                                              Sign-off
=======  ===========  ======  ==================================================  ===========
1.0      ``809cd80``  F9      first layout                                        R6, R7
1.1      ``fdc98a8``  E2      prescaled sample trigger, a functional ECO on F9    R11 to R13
1.2      ``7fa0137``  E4      57 spare groups, an ECO on E2                       R16 to R20
1.3      ``f92cb2a``  E7      overflow events trigger, a metal-only ECO on E4     R21 to R23
2.0      ``288d282``  F12     macro clock gates, laid out anew                    R25 to R27
3.0      ``6605c74``  F13     1.50 GHz grade at 666 ps, laid out anew             R29 to R31
3.1      ``b13a979``  E8      compare bit, a metal-only ECO on F13                R32 to R35
4.0      ``a96e3d7``  F14     compare bit in the RTL, laid out anew               R36, R37
4.1      ``7c7f389``  F14     hand-off of F14 completed, no new layout            R38 to R40
4.2      ``74298e1``  F15     reset at the ports repaired, laid out anew          R41 to R43
=======  ===========  ======  ==================================================  ===========

The commit of release 4.0 is the code that R36 signed off. R37 ran
``make signoff`` in a fresh clone of ``2bc8d5d``, whose later commits change
documents and records only (run records, sections 16.4 and 16.5). Release
4.1 keeps the layout of release 4.0, and its commit ``7c7f389`` holds the
code that R39 ran ``make signoff`` on in a fresh clone (run records,
section 17). Release 4.2's commit ``74298e1`` holds the code of F15, the
figures that R41 recorded, the spare plan's wider window that the compact
outline needed after R42 and the port trace's power-up rule, and R43 ran
``make signoff`` on it in a fresh clone (run records, section 18). Release 4.1's RTL stays in the history only:
``make sim-reset-owed-bad`` reads its reset path from ``2abf47d`` as the bad
case of the reset check.

Each release is rebuilt from its release commit by the Makefile and scripts of
that commit. The DEFs of releases 1.0 to 1.3 were checked byte for byte
against those of their release runs, and that of release 2.0 has the hash of
its release run. ``make release-3.0`` and ``make release-3.1`` rebuild F13 and
E8 from ``6605c74`` and ``b13a979`` and check each DEF against the SHA-256 of
its sign-off. E8 is the start of sign-off's frozen check of F14.
``make final-verified`` checks that the DEF of F14 rebuilds byte for byte
(SHA-256 ``c5be327595a71596a7389c1687eb438a6090d98aa97b469d62efca13e7373670``).

2 Function at the ports
=======================

The RTL changes since the freeze are those of release 1.1 (commit
``54bc62e``), release 1.3 (``400a28e``), release 2.0 (``23dd19e``) and release
4.0 (``0aadbcd``). Release 3.0 changes no RTL, and its clock period moves in
commit ``eb6313e``. Release 3.1 carried its RTL, model, bench and case changes
as patches in ``eco/``, which make applied to a copy of the design under
``build/``. Release 4.0 takes those changes into the sources and removes the
patches and the copy.

From release 1.1, a registers packet carries a 16-bit prescale in bits 31:16
of its first beat, and the decision of a sampled event has ``sampled`` (bit 33
of beat 1) at 1 and its trigger at 1 (interface specification, sections 4.1
and 5). A configuration written for release 1.0 with those bits not 0 samples
events from release 1.1 on.

From release 1.3, a decision whose overflow flag (beat 0, bit 48) is set and
whose unconfigured flag (bit 51) is not carries trigger 1. Up to release 3.0,
a readout that measures the events the classifier rejects must leave these
decisions out, or compute the compare again from the scores and the
threshold.

Release 2.0 clocks each of the 16 SRAM macros through an ``ICGx8DC`` clock
gate of its own, enabled by the chip-enable register of the macro's wrapper
(block specification, sections 5.1 and 8.1). Its ports behave as in release
1.3, cycle for cycle. Release 3.0 has the RTL of release 2.0, so its ports
behave as in release 2.0.

From release 3.1, bit 34 of decision beat 1 carries the compare of the event's
own configuration set, taken before the trigger table, and 0 for an
unconfigured event. Up to release 3.0 that bit is always 0. Release 4.0
behaves at the ports as release 3.1, cycle for cycle.

3 ECO releases 1.1 to 1.3
=========================

Releases 1.1 to 1.3 were changes to F9, the final layout of release 1.0. The
run records, sections 10 to 12, give their trials and sign-offs.

- Release 1.1 added the prescaled sample as a functional ECO (E2).
- Release 1.2 added 57 groups of spare cells (E4). The mix of a group follows
  what the ECO of release 1.1 needed (block specification, section 9.1).
- Release 1.3 joined eight of those spares to the result queue with new wires
  on ``M2`` and ``M3`` only (E7), so its fix changed the masks ``V1`` to
  ``M3``.

Release 1.3 made its trigger change with the eight spares in the two groups of
E4 nearest the queue. Each queue entry took an inverter for its overflow flag
and an AO21 or AO32 for the trigger's next state (run records, section 12).
Release 2.0 synthesizes the RTL of release 1.3 with the macro clock gates and
lays it out from the start, so nothing of those ECOs, their kept wires or
their spare cells is left in it. The groups of each later layout are planned
anew, and a group name of one layout does not denote the group of the same
name in another.

4 Releases 2.0 and 3.0
======================

Release 2.0 (F12) was laid out anew with the macro clock gates at 709 ps. In
F12 the held ``M2`` track of each spare group was taken from the middle of a
row, where the scan flops have pins and an obstruction on ``M2``, or across a
macro, and it was free after routing in only six groups.

Release 3.0 is the 1.50 GHz grade of release 2.0. It is closed at 666 ps at
SS instead of 709 ps, with the same clock uncertainty (21 ps setup, 8 ps
hold), the same derates of 5% and the same port budgets in picoseconds. Its
layout F13 was laid out anew at the outline, signal pin shapes and pin order
of release 2.0, which are those of release 1.3. The pins of every layout at
the frozen outline are taken from ``flow/pins.tsv``, which
``flow/pin_table.py`` writes from the final DEF of release 1.3.

On F13 the held ``M2`` track of ``g032`` was blocked by a flop that the repair
on global routes had resized from ``SDFHx2``, whose ``D`` and ``SI`` pins are
on ``M1``, to ``SDFHx1``, whose ``D`` and ``SI`` pins lie on ``M2``, after the
track had been chosen. Two flops of the same row had ``M1`` pins whose only
``M2`` access was the held track. The DRC reports of the route and ECO stages
listed four ``M2`` shorts with the obstruction, which the final stage's check
did not see. Release 4.0 closes the held rows before every repair and releases
a held track that blocks the only access to a pin.

The hand-off views of F13 gave these figures, which F14's views replace. The
inputs took 0.66 to 9.64 fF and the outputs 0.17 to 2.94 fF at SS. Every
output was limited to 92.16 fF and 320 ps, and the inputs carried a
max_transition of 302.9 to 319.9 ps. For a rising edge at zero input slew,
the clock tree path arcs of ``clk`` gave 248.0 ps (min) and 298.3 ps (max) at
SS, and 155.5 ps and 185.9 ps at FF. The hand-off constraint check found the
resolved and source constraints equal on F13 (337 port slacks in func and 319
in shift, largest difference 0.00 ps), and it failed on a copy of the func SS
file without the reference pin, with 334 differences. The reference registers
of the hand-off constraints and of sign-off differed on F13 and moved the port
slacks by up to 2.6 ps (TT). Against the hand-off constraints, the worst input
setup slack at SS was +5.4 ps at ``m_axis_tready``, 3.0 ps less than sign-off
read.

The mean midpoint clock arrival of F13 at SS was 288.4 ps and the mean late
arrival 308.7 ps. F14 reaches its registers 10.7 ps and 11.5 ps later.

5 Release 3.1, metal-only fix of F13
====================================

Release 3.1 added the compare bit to F13 in the metal layers. Its final
layout was E8. It kept the outline, pins, pin order, placement, clock tree and
base layers of F13 and changed eight masks (``V1`` to ``M5``). The run
records, section 15, give its patch, trials, layers and sign-off.

5.1 Spares used
---------------

The fix changes the trigger registers of the four queue entries and the
output registers of ``m_axis_tdata[32]`` and ``m_axis_tdata[34]``. The trigger
registers and bit 32 are fixed with pins of start cells moved, and take no
spare (run records, section 15.1). Bit 34 joins the hold term of its output
register, because every select of that register's readout carries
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

No tie cell is used. The unused inputs of the 13 spares stay on their group's
low tie, no input needs a high tie, and the tie nets of the three groups are
routed again whole. ``spare_g053_4`` is kept out of the choice
(``eco/avoid_spares.tsv``), because in the trial routes its ``B1`` and ``B2``
pins took two nets only with an ``M2`` end-of-line violation.

5.2 Tracks and spares left
--------------------------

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

The spares left free in the three groups after the fix are given in the
following table, with an untouched group of F13 for comparison. The other 54
groups are unchanged, so 842 of the 855 spares are free in E8.

==========  ====  ====  ======  =====  =====  =====  =====  ====  ====  =====  ====  ====  ====
Group       Used  Free  SDFHx1  INVx1  INVx2  BUFx2  BUFx4  AO32  AO21  NAND2  NOR2  AND2  OR2
==========  ====  ====  ======  =====  =====  =====  =====  ====  ====  =====  ====  ====  ====
``g052``    1     14    2       3      1      1      1      1     1     1      1     1     1
``g056``    6     9     2       2      1      1      1      0     0     1      0     1     0
``g057``    6     9     2       2      0      0      0      0     1     1      1     1     1
any other   0     15    2       3      1      1      1      2     1     1      1     1     1
==========  ====  ====  ======  =====  =====  =====  =====  ====  ====  =====  ====  ====  ====

In E8 neither ``g056`` nor ``g057`` keeps an ``AO32``, and ``g057`` keeps no
buffer and no ``INVx2``. A later fix of E8 by the queue or the output head
would have had to reach further groups.

The metal stage's own wiring check accepts only the dead ends of cut nets and
the joints of its links. Nine dead ends remain in E8, all on ``_015603_``, the
trigger net of entry 0, on ``M5`` to ``M7`` at x 316.3 to 318.2 um and y 126.3
to 129.2 um. They are the old branch to the bit 32 readout, whose pins moved
away, and the branch keeps its shapes.

5.3 What the fix showed
-----------------------

The spares by the queue lay in ``g057``, which kept 3 free tracks across its
box on ``M2`` to ``M4``, and the links of the ``m_axis_tlast`` and
``m_axis_tvalid`` nets walled in their pins. ``M2`` to ``M4`` left one
violation there in each of three placements, and only ``M2`` to ``M5`` routed
clean, which doubled the masks of the fix from four to eight. Spares in groups
with 8 or more free tracks alone did route, but the nets of the trigger
registers then ran 50 to 77 um to the far groups, with a slew of 350 to 438 ps
against the limit of 320 ps. A choice with chains of small spares over that
distance missed setup by 47 to 104 ps. These trials are the source of the
rules for later fixes in the integration notes, section 9.3, and of the wide
groups of F14.

In release 3.1 the worst setup path at SS ran from ``m_axis_tready`` through
the spare ``BUFx4`` of group ``g057``, a 57 um wire and the spare ``NOR2`` and
``OR2`` of group ``g056`` into the output register of ``m_axis_tdata[34]``
(+7.817 ps, R32). In release 4.0 bit 34 is a plain register path like the
other decision bits.

6 Figures by release
====================

The slacks of releases 3.0 to 4.0 are given in the following table. The shift
mode and the FF figures other than hold are not repeated.

======================  ==========  ==========  ==========
Slack                   3.0 (R29)   3.1 (R32)   4.0 (R36)
======================  ==========  ==========  ==========
Setup, func at SS       +8.4 ps     +7.8 ps     +15.5 ps
Setup, func at TT       +88.5 ps    +82.5 ps    +90.6 ps
Output setup, func, SS  +64.0 ps    +48.2 ps    +54.3 ps
Hold, func at SS        +20.2 ps    +20.2 ps    +15.3 ps
Hold, func at FF        +8.7 ps     +8.7 ps     +9.2 ps
======================  ==========  ==========  ==========

The power at TT over the sustained workload is given in the following table.
Release 3.1 drew 102.9 mW in R32, the total of R29 within 0.1 mW. Every figure
is an estimate, because the SRAM macros have typical views only and take the
sign-off allowance of 3 mW each.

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

Against release 2.0, the workload of release 3.0 runs the same cycles in 6.1%
less time, so the dynamic power rises. The total rose by 3.6 mW (3.6%),
against 103 mW predicted before the run. The registers, the clock tree and the
combinational cells rose by 7.4%, 6.2% and 8.4%, about the ratio of the
periods (6.5%), with the larger cells that repair chose for 666 ps on top.

The macro power split (``make power-breakdown``) and the idle power
(``make power-idle``) of releases 2.0 to 4.0 are given in the following table.
The figures of release 4.0 are those of runs P41 and P42 on F14 (section 7).

===============================  ===========  ===========  ==============
Figure                           2.0 (R25)    3.0 (R29)    4.0 (P41, P42)
===============================  ===========  ===========  ==============
Macro clock pins                 5.59 mW      5.95 mW      5.95 mW
Macro access                     0.01 mW      0.02 mW      0.02 mW
Macro output nets                0.09 mW      0.09 mW      0.11 mW
Macro leakage                    2.06 mW      2.06 mW      2.06 mW
Macros with allowance            55.75 mW     56.11 mW     56.14 mW
Idle, Liberty views              23.72 mW     25.23 mW     25.42 mW
Idle, with allowance             71.72 mW     73.23 mW     73.42 mW
===============================  ===========  ===========  ==============

The static IR drop was 1.06% on VDD and 1.17% on VSS in release 2.0 (R25),
1.73% and 1.66% in release 3.0 (R29), and 1.40% and 1.26% in release 4.0
(R36).

The first detailed route of each layout laid out anew, at eight threads, is
given in the following table.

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
time because repair left more congestion (1,007 gcell edges over the adjusted
capacity by 1,042 tracks, against 654 edges by 673 tracks) and because the
router spent about 23 s on retries at those pins. The two violations left in
release 4.0 were the shorts at ``g020``, and the route after the release of
its track took 0.94 s and left none (F14).

7 Release 4.1
=============

Release 4.1 hands off F14 as R36 signed it off, with no new layout. Its
hand-off checks and sign-off runs are recorded in the run records, section
17. The runs
taken on F14's sign-off and views for its integration notes are given in the
following table. Each takes F14 from the files that R36 and ``make views``
wrote, and none writes under ``build/flow``.

====  ==========================================  ======  ==================================================
Run   Command                                     Time    Result
====  ==========================================  ======  ==================================================
P41   ``make power-breakdown`` on R36's table     11 s    pass, groups equal to R36's within 0.001 mW
P42   ``make power-idle`` on F14's netlist        205 s   pass, 2,000 idle cycles, 428,568 pins annotated
P43   port slacks under the resolved func SDC     222 s   equal to ``make check-handoff``'s tables, SS to FF
P44   bad case of the hand-off check on F14       68 s    fails, 334 differences, as it must
====  ==========================================  ======  ==================================================

The defaults of ``power.mk`` pointed at ``build/signoff/power``, but sign-off
writes each outline under a folder of its own, so P41 and P42 were given
``SIGNOFF_POWER_DIR=build/signoff/ibiza_gnn/power`` on the command line.
Commit ``7609a86`` made that folder the default. The
table, the report and the TT parasitics then come from R36, and the netlist
is F14's ``build/flow/6_final.v``, whose DEF has the SHA-256 of section 1.
The access run of P41 ended in BENCH PASS with 81,798 cycles. The macro line
of its breakdown gives the clock pin, access, output, leakage, allowance and
total in mW. The total line of its units gives the registers, clock tree,
combinational cells, macro Liberty part, allowance and sum, which equal R36's
groups:

.. code-block:: text

   Sign-off power 102.962 mW over 54477.468 ns (81798 cycles of 0.666 ns)
   all macros                                            5.947  0.0153  0.1133    2.062       48.0  56.138
   total                          22.478       9.530         14.815  8.138     48.000  102.962

P42 simulated 2,000 idle cycles of F14's netlist in 18 s and took the power
in 187 s, with every one of 428,568 pins annotated from the simulation:

.. code-block:: text

   total, Liberty                   25.423
   of which leakage                  2.406
   total with allowance             73.423

P43 times the hand-off netlist and SPEF in plain OpenSTA under
``views/ibiza_gnn_func_ss.sdc``, ``_tt`` and ``_ff``, one corner a session,
and writes the setup and hold slack of every port. The shift files were not
timed again. P44 is the body of ``make check-handoff-bad`` run by hand on
F14's func SS file with its reference pins removed, because the target's
prerequisites reach back through the flow's stage rules, and F14 was not to be
rebuilt. P43 and P44 ran the scripts of commit ``79978a3``. The check
refused the file:

.. code-block:: text

   handoff sdc: .../func_ss_bad.sdc: 337 port slacks compared, largest difference 319.26 ps
   FAIL: 334 differences in .../func_ss_bad.sdc
