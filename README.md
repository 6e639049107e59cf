# Ibiza-GNN

Ibiza-GNN is the graph neural network event classifier of a Cherenkov camera
trigger processor. It takes cleaned pixels on a 64-bit AXI4-Stream at its west
edge, builds the hexagonal-neighbor graph of each event, runs three
message-passing layers on three node lanes, and returns two int16 class scores
and a trigger bit on a 64-bit AXI4-Stream at its east edge, exactly 12,000
cycles after each event's last beat. It is one flat ASAP7 block, `ibiza_gnn`,
of 84,313 synthesized cells and 16 SRAM macros, at 709 ps (1.41 GHz) at SS.

![Routed layout, run F9](runs/images/6_final_small.png)

**Status: signed off.** The whole sign-off run R4 of the F9 layout, at commit
`8a74570`, ends in SIGNOFF PASS with 28 checks passed and none failed, and
`signoff/pending` is empty. A release run of the same database (R5,
`signoff run --release`) also passes, and the project's own checks pass on
it. The RTL is frozen at commit `12eea6f`, and an RTL change now needs a
reason from a report, a review or a failing test.

## Targets and results

Figures are from sign-off run R4 on the F9 database (commit `8a74570`),
unless another run is named.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 709 ps | setup slack +14.8 ps (R4) | met |
| Hold | 0 ps | +5.3 ps (R4) | met |
| Uncertainty setup / hold | 21 / 8 ps | in `constraints/` | met |
| West input and output delay | 285 ps | in `constraints/func.sdc` | met |
| East input and output delay | 355 ps | in `constraints/func.sdc` | met |
| Modes | func, shift | both timed (R4) | met |
| Outline | 2:1, 63% start | core 324.0 x 162.0 um, 63.5% start, 68% placed (F9) | met |
| Signal layers | M1 to M7 | routing check passes (R4) | met |
| SLVT share | at most 35% | 13.7% after synthesis, 19.4% final (F9) | met |
| Static IR drop | at most 3% per rail | VDD 1.34%, VSS 1.16% (R4) | met |
| Slew, capacitance | Liberty limits | electrical check passes (R4) | met |
| Clock skew, insertion at SS | 35 ps from the mean, 400 ps | 280.4 to 316.7 ps, mean 294.4 ps (F9) | met |
| Power, sustained workload at TT | reported | 154.8 mW (R4) | reported |
| Sustained rate | at most 23,500 cycles/event | 8,634 (bench) | met |
| Latency x lanes | at most 36,000 | 12,000 x 3 = 36,000 (bench) | met |
| Conflict-free gather | at most 5 edges | 5 (bench) | met |
| Coverage lines / branches | 90% | 99.6% / 99.2% (R4) | met |
| Mutants all / control | 85% / 70% | 86.7% / 100% (R4) | met |
| Router DRC | 0 | 0 (R4) | met |
| KLayout DRC, LVS | clean | pass (R4) | met |
| Equivalence, ECO netlist to RTL | proved | proved (F9) | met |
| Scan shift through 16 chains | pass | pass, 997 or 998 flops each (F9) | met |

## Use

The test command, also run by CI, is:

    make ci

It runs the RTL sign-off groups (lock, design, bench, coverage, mutants), the
four-state and random-start simulations, the flow through detailed routing
and the ECO stage, a gate on the ECO database, the early sign-off on the
placed DEF, the floorplan, SLVT, slot and own-check cases, equivalence and the
scan shift simulation. In a fresh clone with an empty HOME it passed in 15.5
minutes at eight threads, and built the same ECO database, byte for byte, as
flow run F9.

`make final views` builds the GDS, LEF, SS and FF
Liberty, netlist, SPEF and SDC under `build/flow/`. `make signoff` builds the
layout and views from the checkout, then runs the sign-off command and every
own check. It takes about 40 minutes and 36 GB, and runs outside CI.

The project needs the sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Verilator and OpenROAD, and
ImageMagick for `make images`, which draws the committed layout pictures. The
synthesis, place-and-route, simulation and equivalence tools and their
versions are given in `tools/README.rst`.

## Documents

- `doc/spec.rst`: specification, arithmetic, memories, schedule, floorplan.
- `doc/interface.rst`: ports, packets, decisions, ordering and reset.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `doc/integration.rst`: hand-off views, pins and budgets.
- `runs/`: run table and records.

## Open

- The SRAM views are typical only and their power is the 3 mW per macro that
  the specification takes, so the paths through the macros, power and IR drop
  are estimates.
- Sign-off's DRC deck checks a draw of 113 of the die's 561 windows. R4 and
  three more draws of the DRC check alone (seeds 11 to 13) pass, and the
  windows that no draw took were not checked.
- The four surviving mutants are equivalent at the ports, as
  `runs/mutants.rst` gives for each. No bench run can detect them.
- The scan shift is simulated without cell delays. Shift-mode timing is
  covered by sign-off's shift mode.
