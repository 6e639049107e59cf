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

**Release 4.0.** The compare bit of release 3.1 (decision beat 1, bit 34) is
part of the RTL, and the block is laid out anew at the frozen outline, pin
shapes and pin order (layout F14). Its whole sign-off R36 ends in SIGNOFF PASS.
The same netlist was also tried on a compact outline, `ibiza_gnn_compact`, at
a die 10% smaller. That outline is **not signed off**: its global route
overflows in each of the three macro arrangements tried (runs C1 to C3), and
it has no routed layout. `make signoff` in a fresh clone of `2bc8d5d` with an
empty `build/` (R37) rebuilt F14 byte for byte and ends in SIGNOFF PASS for
`ibiza_gnn` with the release bars, SIGNOFF OPEN for the compact outline, and
every own check passing, in 49.8 minutes. The figures below come from R36 and
the own checks on F14, built from the code of commit `a96e3d7`, which R37
repeats; the commits after `2bc8d5d` change documents and records only.

## Targets and results

The targets of both outlines are given in the following table. The 63%
starting utilization belongs to `ibiza_gnn`; the compact outline is an
area-recovery derivative set to 71%.

| Target | Limit | `ibiza_gnn` (F14, R36) | `ibiza_gnn_compact` | Status |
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

## Use

The test command, also run by CI, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant groups, the
project's simulations (four-state, random start, port trace against release
3.1 and their bad cases), the layout of `ibiza_gnn` through detailed routing
with the early sign-off on its placed database, a gate on the final database,
the own floorplan, SLVT, slot, spare, track, wiring and clock checks with their
bad cases, equivalence and the scan shift simulation, and then the compact
outline through its clock tree with its early sign-off and placement checks.
In a fresh clone of `75e4dd2` with an empty HOME, `.ci/run` passed in 21.2
minutes at eight threads.

`make signoff` builds F14 from the checkout and checks its DEF by hash,
rebuilds release 3.1 (`make release-3.1`) for the frozen check, builds the
compact outline to its placed database, runs the sign-off command on
`ibiza_gnn` with the release bars and on `ibiza_gnn_compact` without them
(SIGNOFF OPEN, with the rows of `signoff/pending`), and then every own check of
both. `make views` builds the hand-off views of `ibiza_gnn`, which the
integration notes list.

The project needs the sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Verilator, OpenROAD with
OpenSTA (`sta`), and ImageMagick for `make images`. The synthesis,
place-and-route, simulation and equivalence tools, their versions and the step
each runs are given in `tools/README.rst`.

## Documents

- `doc/spec.rst`: specification, arithmetic, memories, schedule, floorplans of both outlines, spares.
- `doc/interface.rst`: ports, packets, decisions, ordering and reset.
- `doc/integration.rst`: releases, hand-off views, pins, budgets, clock, power, scan, spares, the compact outline.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `runs/`: run table and records, routing congestion, mutants.

## Open

- **Compact outline.** Global route overflows in all three arrangements:
  best A (C1), 50% of the die over capacity and 185% at the lane band's west
  mouth, with 4,338 nets across the west area's edge against 3,791 tracks.
  The band between two full bank rows is 55 um tall in a 153.36 um core. It
  stays in `signoff/pending`; its prediction of 150% was far off.
- Sign-off's DRC deck checks a draw of 113 of the die's 561 windows. Seven
  more draws (seeds 11 to 17, runs D46 to D52) pass on F14; the windows that
  no draw took were not checked.
- Hand-off views exist for `ibiza_gnn` only. Their constraints pick other
  reference registers than sign-off does, so their port slacks equal the
  source constraints' under the hand-off SPEF only (`make check-handoff`).
- One held `M2` track (`g020`) was released by the router, since a pin there
  can be reached only across it; twelve groups hold no `M2` track because every
  track within 3 um crosses a macro.
- A cell of a family without `M2` pin shapes on a closed row can still be moved
  by legalization, and a new cell could take its site; `make headroom` fails
  if a held track ends blocked.
- The `m_axis_tlast` output slack is +27.2 ps at SS (release 3.1: +48.2 ps),
  since the east output registers are clocked about 22 ps later.
- The SRAM views are typical only, so the paths through the macros, power and
  IR drop are estimates.
- The queue-order and macro clock assertions and the port traces run in the
  project's own simulations only, since sign-off's bench may not look inside
  the design.
- The scan shift is simulated without cell delays; shift-mode timing is
  covered by sign-off's shift mode.
- The spares' dont_touch mark lives in the database only; a flow that reads
  the DEF or the netlist must keep the `spare_` and `sparetie_` cells by name.
