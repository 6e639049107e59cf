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
adjusted capacity. Area is placed cell and macro area.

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
unrepaired buffer tree. None was fixed in this session, and no ECO stage was
run.
