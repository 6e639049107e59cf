# Ibiza-GNN

Ibiza-GNN is the graph neural network event classifier of a Cherenkov camera
trigger processor. It takes cleaned pixels on a 64-bit AXI4-Stream at its west
edge, builds the hexagonal-neighbor graph of each event, runs three
message-passing layers on three node lanes, and returns two int16 class scores
and a trigger bit on a 64-bit AXI4-Stream at its east edge, exactly 12,000
cycles after each event's last beat. It is one flat ASAP7 block, `ibiza_gnn`,
of 84,313 synthesized cells and 16 SRAM macros, at 709 ps (1.41 GHz) at SS.

![Routed layout, run F9](runs/images/6_final_small.png)

**Release 1.0, signed off.** The release sign-off run R6 was made by `make
signoff` in a fresh clone of commit `809cd80` with an empty `build/`. It
rebuilt the layout of run F9 (the same DEF, byte for byte), and the sign-off
command, run with the release bars, ends in SIGNOFF PASS with 28 checks passed
and none failed. Every own check of the project passes on the same database.
The release sign-off of that database in the project's working folder, where
the limits are also compared with the locked copy (R7), ends in SIGNOFF PASS
with 29 checks passed. The commits after `809cd80` add pictures, records and
documents, change no input of the layout flow, and change the views' scripts
in one comment only. `signoff/pending` is empty. The RTL is frozen at commit
`12eea6f`, and an RTL change now needs a reason from a report, a review or a
failing test. The figures below are from R6 unless another run is named.

## Targets and results

| Target | Limit | Measured | Status |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 709 ps | setup slack +14.8 ps | met |
| Hold | 0 ps | +5.3 ps | met |
| Uncertainty setup / hold | 21 / 8 ps | in `constraints/` | met |
| West input and output delay | 285 ps | in `constraints/func.sdc` | met |
| East input and output delay | 355 ps | in `constraints/func.sdc` | met |
| Modes | func, shift | both timed | met |
| Outline | 2:1, 63% start, frozen | die 328.32 x 166.32 um (54,606 um2), core 324.0 x 162.0 um, 67.7% placed | met |
| Signal layers | M1 to M7 | routing check passes | met |
| SLVT share | at most 35% | 13.7% after synthesis, 19.4% final | met |
| Static IR drop | at most 3% per rail | VDD 1.34%, VSS 1.16% | met |
| Slew, capacitance | Liberty limits | electrical check passes | met |
| Clock skew, insertion at SS | 35 ps from the mean, 400 ps | 280.4 to 316.7 ps, mean 294.4 ps | met |
| Power, sustained workload at TT | reported | 154.8 mW (estimate, typical SRAM views) | reported |
| Sustained rate | at most 23,500 cycles/event | 8,634 | met |
| Latency x lanes | at most 36,000 | 12,000 x 3 = 36,000 | met |
| Conflict-free gather | at most 5 edges | 5 | met |
| Coverage lines / branches | 90% | 99.6% / 99.2% | met |
| Mutants all / control | 85% / 70% | 86.7% / 100% | met |
| Router DRC | 0 | 0 | met |
| KLayout DRC, LVS | clean | pass | met |
| Equivalence, ECO netlist to RTL | proved | proved | met |
| Scan shift through 16 chains | pass | pass, 997 or 998 flops each | met |
| Hand-off constraints | port slacks as the source | equal in both modes at SS, TT and FF | met |

## Hand-off views

`make final views` builds the hand-off views under `build/flow/` from a
clean checkout in about 12 minutes at eight threads (R6). They are:

- `6_final.gds`, the layout, and `views/ibiza_gnn.lef`, its abstract
- `views/ibiza_gnn_ss.lib`, `_tt.lib` and `_ff.lib`, the timing views
- `views/ibiza_gnn.v` and `views/ibiza_gnn.spef`, netlist and parasitics
- `views/ibiza_gnn_func_ss.sdc` and the other five mode and corner files, the
  constraints with their port budgets resolved
- `views/ibiza_gnn_scan_order.tsv` and `views/ibiza_gnn_scan_chains.tsv`, the
  scan chain order
- `views/ibiza_gnn_ports.tsv`, the port table

`doc/integration.rst` gives their use, the block's pins, port electrical,
clock, power and scan figures, and the register slot script.

## Use

The test command, also run by CI, is:

    make ci

It runs the RTL sign-off groups (lock, design, bench, coverage, mutants), the
four-state, random-start and unit simulations, the flow through detailed
routing and the ECO stage, a gate on the ECO database, the early sign-off on
the placed DEF, the floorplan, SLVT, slot and own-check cases, equivalence and
the scan shift simulation. In a fresh clone with an empty HOME it passed in 15
minutes at eight threads, and built the same ECO database, byte for byte, as
flow run F9.

`make signoff` builds the layout and views from the checkout, then runs the
sign-off command with the release bars and every own check. It took 34
minutes for R6, and runs outside CI.

The project needs the sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Verilator, OpenROAD with
OpenSTA (`sta`), and ImageMagick for `make images`, which draws the committed
pictures. The synthesis, place-and-route, simulation and equivalence tools and
their versions are given in `tools/README.rst`.

## Documents

- `doc/spec.rst`: specification, arithmetic, memories, schedule, floorplan.
- `doc/interface.rst`: ports, packets, decisions, ordering and reset.
- `doc/integration.rst`: hand-off views, pins, budgets, clock, power, scan.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `runs/`: run table and records, routing congestion, mutants.

## Open

- The SRAM views are typical only and their power is taken from those views
  and the sign-off allowance of 3 mW per macro, so the paths through the
  macros, power and IR drop are estimates.
- Sign-off's DRC deck checks a draw of 113 of the die's 561 windows. R6 and
  seven more draws of the DRC check alone (seeds 11 to 17) pass. The draws
  may overlap, and the windows that no draw took were not checked.
- The four surviving mutants are equivalent at the ports, as
  `runs/mutants.rst` gives for each. No bench run can detect them.
- The scan shift is simulated without cell delays. Shift-mode timing is
  covered by sign-off's shift mode.
