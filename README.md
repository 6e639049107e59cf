# Ibiza-GNN

Ibiza-GNN is the graph neural network event classifier of a Cherenkov camera
trigger processor. It takes cleaned pixels on a 64-bit AXI4-Stream at its west
edge, builds the hexagonal-neighbor graph of each event, runs three
message-passing layers on three node lanes, and returns two int16 class
scores, a trigger bit and the classifier's compare on a 64-bit AXI4-Stream at
its east edge, exactly 12,000 cycles after each event's last beat. It is one
flat ASAP7 block, `ibiza_gnn`, of 84,921 synthesized cells and 16 SRAM macros,
closed at 666 ps (1.50 GHz) at SS.

![Routed layout of release 4.0, run F14](runs/images/6_final_small.png)

**Release 4.1.** The hand-off of layout F14, signed off in release 4.0, is
completed. F14 is not laid out again: its DEF hash in the Makefile is
unchanged, and `make final-verified` matches it. The release adds
constraints for a top level (clock at `clk`, budgets as numbers from the
reference register's early and late arrival per corner), a check of the
SS, TT and FF timing models against flat timing of the hand-off netlist and
SPEF under those constraints, a shift mode that a plain timer can time
completely (`scan_en` is now a timed input there), the spares' dont_touch as a
hand-off Tcl file, output load limits in the models that count the block's own
wire, integration notes written for F14, and a record of where the flow's
timing differs from sign-off's. The compact outline `ibiza_gnn_compact` stays
**not signed off**, as release 4.0 left it: its global route overflows in each
of the three macro arrangements tried (runs C1 to C3).

`make signoff` in a fresh clone of `7c7f389` with an empty `build/` (R39)
rebuilt F14 byte for byte and release 3.1 for the frozen check, and ends in
SIGNOFF PASS for `ibiza_gnn` with the release bars, SIGNOFF OPEN for the
compact outline, and every own and hand-off check with its bad case passing,
in 57.3 minutes. That clone stood outside the folder of the locked files, so
sign-off's lock check had nothing to compare. R40 repeated `make signoff` in a
fresh clone of `25cb46b` (records only on top) beside them, with the same
results, the lock compared and passed, and 30 checks, in 55.8 minutes.

The sign-off figures below come from R38, the whole recorded run on F14 with
the code of `acf0e83`, which R39 and R40 repeat. R38's one failure, the reset
crossing in the shift mode, was listed in `e8a594d` and passes in Q12, R39
and R40. Release 4.0's run R36 gave the same functional figures. The hand-off
figures come from runs H0 to H6 on F14's views (run records, section 17). The
commits after `7c7f389` change documents and records only.

## Targets and results

The targets of both outlines are given in the following table. The 63%
starting utilization belongs to `ibiza_gnn`; the compact outline is an
area-recovery derivative set to 71%.

| Target | Limit | `ibiza_gnn` (F14, R38) | `ibiza_gnn_compact` | Status |
|---|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 666 ps | setup +15.5 ps (release 3.0: +8.4) | no routed layout | met; compact open |
| Hold at FF | 0 ps | +9.2 ps (release 3.0: +8.7) | no routed layout | met; compact open |
| Uncertainty setup / hold | 21 / 8 ps | in `constraints/` | same constraints | met |
| West / east port budgets | 285 / 355 ps | met in both modes | same constraints | met |
| Power, sustained workload at TT | at most 110 mW | 102.96 mW (estimate) | not measured | met; compact open |
| Static IR drop | at most 3% per rail | VDD 1.40%, VSS 1.26% (estimate) | not measured | met; compact open |
| Die area | frozen 54,606 um2 / compact at most 49,145 um2 | 54,606 um2 | 49,044.8 um2 as floorplanned | met; compact not routed |
| Outline, pins against release 3.1 | unchanged | ports, pins, pin order, outline unchanged (frozen check) | same edges and pin order, pins placed anew | met |
| Ports against release 3.1 | equal on every cycle | 1,931,923 cycles of 12 runs equal (`make sim-port-trace`) | same RTL | met |
| Starting utilization | 63% / 71% | 63.7% | 71.1% | met |
| Port register skew | 33.3 ps from the mean | 10.8 ps at SS | not measured | met |
| Own clock skew, all registers and macros | 33.3 ps from the mean midpoint | at most 21.8 ps at SS (278.9 to 320.9 ps, mean 299.1 ps) | not measured | met |
| Clock slew | 60 ps at TT (own check: every corner) | 40.2 ps at TT, 54.7 ps at SS | not measured | met |
| SLVT share | at most 35% | 15.7% after synthesis, 20.6% final | 21.4% placed (C1) | met |
| Register slots | within 2.0 um | 8,488 registers, 0.000 um | 0.000 um placed (C1) | met |
| Sustained rate / latency x lanes / gather | 23,500 / 36,000 / 5 | 8,634 / 36,000 / 5 | same RTL | met |
| Coverage lines / branches | 90% | 99.6% / 99.2% | same RTL | met |
| Mutants all / control | 85% / 70% | 86.7% / 100% (M25); seeds 2 to 4: 96.7/90, 96.7/90, 93.3/85% | same RTL | met |
| Router DRC, wiring | 0 | 0 violations, no open or dead end (`make check-wiring`) | not routed | met; compact open |
| KLayout DRC, LVS | clean | pass | not routed | met; compact open |
| Equivalence, final netlist to the RTL | proved | proved by sign-off and the own check | not routed | met; compact open |
| Spare groups | every logic cell within 25 um | 57 groups, farthest 23.72 um | not routed | met |
| Held spare tracks | free after routing, or the cause listed | M2 58 of 58, M3 71 of 71, M4 16 of 16 free; 13 groups hold no M2 track (12 over macros, one released by the router) | not routed | met |
| Wide spare groups by the queue and output stream | 8 free tracks on M2, M3, M4 | g053 8/14/10, g057 8/8/8 | not routed | met |
| Hand-off constraints, resolved and top-level form | equal to the source's port slacks within 0.5 ps | 0.00 ps, every port in both modes at SS, TT, FF; 3 port checks listed untimed with reasons (H1) | no views | met |
| Timing models against flat timing | within each port's derived tolerance | every port at SS, TT, FF; largest +4.11 ps against 5.31 ps (TT), largest share 92% (FF) (H2) | no views | met |
| Model clock tree arcs, pin capacitance, limits | flat figures | arcs within 0.06 ps derated, pin capacitance within 0.0001 fF, limits met (H2) | no views | met |
| Shift mode in plain STA | every endpoint that sign-off times | 51,368 setup and 51,367 hold endpoints at each corner, `scan_en` to all 16,084 test enables (H5) | no views | met |
| Spares' dont_touch file | every spare and tie cell and tie net | 855 spare, 114 tie cells, 57 tie nets (H4) | no views | met |

## Use

The test command, also run by CI, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant groups, the
project's simulations (four-state, random start, port trace against release
3.1 and their bad cases), the layout of `ibiza_gnn` through detailed routing
with the early sign-off on its placed database, a gate on the final database,
the own floorplan, SLVT, slot, spare, track, wiring and clock checks with their
bad cases, the hand-off views with the hand-off constraint check and the
timing model check, equivalence and the scan shift simulation, and then the
compact outline through its clock tree with its early sign-off and placement
checks. The bad cases of the hand-off checks, the shift check (it needs
sign-off's shift timing) and the dont_touch check run in `make signoff` only.
In a fresh clone of `8a4aeed` with an empty HOME, `.ci/run` passed in 26.9
minutes at eight threads.

`make signoff` builds F14 from the checkout and checks its DEF by hash,
rebuilds release 3.1 (`make release-3.1`) for the frozen check, builds the
compact outline to its placed database, runs the sign-off command on
`ibiza_gnn` with the release bars and on `ibiza_gnn_compact` without them
(SIGNOFF OPEN, with the rows of `signoff/pending`), and then every own check of
both, the hand-off checks and their bad cases among them. `make views` builds
the hand-off views of `ibiza_gnn`, which the integration notes list.

The project needs the sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Verilator, OpenROAD with
OpenSTA (`sta`), and ImageMagick for `make images`. Only SIGNOFF PASS from
`signoff` is signed off. The synthesis, place-and-route, simulation and
equivalence tools, their versions and the step each runs are given in
`tools/README.rst`.

## Documents

- `doc/spec.rst`: specification, arithmetic, memories, schedule, floorplans of both outlines, spares.
- `doc/interface.rst`: ports, packets, decisions, ordering and reset.
- `doc/integration.rst`: releases, hand-off views, pins, budgets, clock, power, scan, spares, the compact outline.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `runs/`: run table and records, release history (`runs/releases.rst`), routing congestion, mutants.

## Open

- **Compact outline.** Global route overflows in all three arrangements:
  best A (C1), 50% of the die over capacity and 185% at the lane band's west
  mouth, with 4,338 nets across the west area's edge against 3,791 tracks.
  The band between two full bank rows is 55 um tall in a 153.36 um core. It
  stays in `signoff/pending`; its prediction of 150% was far off. It has no
  hand-off views.
- **Flow against sign-off.** The flow reads FF hold about 5.5 ps above
  sign-off at the input ports, from its budget reference (picked before the
  parasitics are read) and its own extraction, which clocks `u_pool` 4.4 to
  4.9 ps early. The fix for the next layout is recorded (run records,
  section 17.4); F14 keeps the ECO's 14 ps hold margin.
- The model check's tolerance is wide on the two inputs with the longest port
  nets (7.3 and 6.6 ps at SS), and `s_axis_tvalid` setup at FF uses 92% of its
  3.83 ps. No shift model is built; a top level times shift flat.
- Sign-off's DRC deck checks a draw of 113 of the die's 561 windows. Seven
  more draws (seeds 11 to 17, runs D46 to D52) pass on F14; the windows that
  no draw took were not checked.
- One held `M2` track (`g020`) was released by the router, since a pin there
  can be reached only across it; twelve groups hold no `M2` track because every
  track within 3 um crosses a macro.
- A cell of a family without `M2` pin shapes on a closed row can still be moved
  by legalization, and a new cell could take its site; `make headroom` fails
  if a held track ends blocked.
- The SRAM views are typical only, so the paths through the macros, power and
  IR drop are estimates.
- The queue-order and macro clock assertions and the port traces run in the
  project's own simulations only, since sign-off's bench may not look inside
  the design.
- The scan shift is simulated without cell delays; shift-mode timing is
  covered by sign-off's shift mode and the hand-off's shift check.
- The spare tracks stage depends on the Makefile, so an edit of the Makefile
  reruns it; its output and the later stages are unchanged by that.
