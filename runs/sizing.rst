.. ==============================================================================
.. sizing.rst
.. Lane count from trial synthesis
.. ==============================================================================

==================================
Run S1: lane count from cell count
==================================

The lane count ``LANES`` sets the size of the block more than any other
parameter. The full design was synthesized at the SS corner for every value in
the permitted range, from the RTL of commit ``9bd6345`` with the lane-dependent
``CMAX`` that commit ``12b4027`` then recorded, with the project's
synthesis script and the parameter given on the command line. Timing is the
synthesis estimate with ideal clocks and wires by fan-out, before any repair.

The results are given in the following table.

======  ======  =========  ==============  ==========  ===========
LANES   Cells   Registers  Cell area um2   SLVT share  Worst slack
======  ======  =========  ==============  ==========  ===========
2       67,191  14,040     9,340           11.6%       -211 ps
3       84,829  15,933     11,725          14.5%       -173 ps
4       96,911  17,817     13,321          16.6%       -124 ps
5       117,692 19,719     15,937          15.1%       -168 ps
======  ======  =========  ==============  ==========  ===========

Cell counts exclude the 16 macros, whose Liberty area is 21,083 um2. Each lane
adds about 12,000 to 20,000 cells: 16 multipliers, 16 accumulators, its own
gather sums and a 256-bit crossbar output.

Three lanes come nearest the planned 80,000 cells (6% over), against 16% under
at two lanes and 21% over at four. ``LANES`` is therefore set to 3. The fixed
latency becomes 36,000 / 3 = 12,000 cycles, and the worst-case compute
``CMAX`` at three lanes is 9,624 cycles (specification, section 7.3), so the
throughput stays far above the required 60,000 events per second.
