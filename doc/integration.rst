.. ==============================================================================
.. integration.rst
.. Notes for the chip integration of ibiza_gnn
.. ==============================================================================

==============================
Ibiza-GNN: integration notes
==============================

1 Block
=======

``ibiza_gnn`` is delivered as one hard macro with one clock domain. Its ports,
beat formats and reset behaviour are given in the interface specification, and
its function in the block specification. The hand-off views are built by
``make views final`` from a clean checkout, as listed in the following table.

==================  ===============================================  ========================
View                File under ``build/flow/``                       Use
==================  ===============================================  ========================
Layout              ``6_final.gds``                                  chip assembly
Abstract            ``views/ibiza_gnn.lef``                          floorplan and routing
Timing, SS          ``views/ibiza_gnn_ss.lib``                       setup at the top level
Timing, FF          ``views/ibiza_gnn_ff.lib``                       hold at the top level
Netlist             ``views/ibiza_gnn.v``                            simulation, equivalence
Parasitics          ``views/ibiza_gnn.spef``                         flat timing
Constraints         ``constraints/func.sdc``, ``constraints/shift.sdc``  both modes
==================  ===============================================  ========================

Each Liberty view is written in a session of its own with one corner loaded,
from the functional constraints without the port driving cells, because the
top level adds its own drivers.

2 Pins and budgets
==================

The streams leave the block on opposite edges so that the block sits between
the cleaning stage to the west and the trigger distribution to the east. The
pin groups and their budgets are given in the following table. Budgets count
from the mean clock arrival at the block's registers.

===============  =====  ==================  ==================
Pins             Edge   Input delay         Output delay
===============  =====  ==================  ==================
``s_axis_*``     west   285 ps              285 ps
``m_axis_*``     east   355 ps              355 ps
``clk``          south  clock               
``rst_n``        south  asynchronous        
``scan_*``       south  3 ns in ``shift``   3 ns in ``shift``
===============  =====  ==================  ==================

Every input is characterized with a ``BUFx2_ASAP7_75t_L`` driver and every
output with a 10 fF load. The top level must keep ``scan_en`` at 0 in
operation.

3 Clock and reset
=================

The clock tree is built inside the block from the south ``clk`` pin and
includes the 16 macro clock pins. The insertion delay that the top level must
balance against is reported with each run in ``runs/``. ``rst_n`` may be
asserted and released at any time, because it is synchronized inside. It must
be held low for at least 8 clock cycles. The block accepts no input beat and
presents no decision from 3 cycles after ``rst_n`` falls until 256 cycles after
the internal reset releases.

4 Power
=======

The block's supply pins ``VDD`` and ``VSS`` are on M9, and the top level
connects to them from above. The block uses M1 to M7 for signals and M8 and
M9 for its power mesh. The block's own static IR drop is held to 3% per rail with 3 mW per SRAM macro.
The top level's drop adds to it, so the chip budget must leave room for both.
