# Ibiza-GNN

Ibiza-GNN is the graph neural network event classifier of a Cherenkov camera
trigger processor. It takes cleaned pixels on a 64-bit AXI4-Stream at its west
edge, builds the hexagonal-neighbor graph of each event, runs three
message-passing layers on three node lanes, and returns two int16 class scores
and a trigger bit on a 64-bit AXI4-Stream at its east edge, exactly 12,000
cycles after each event's last beat. It is one flat ASAP7 block, `ibiza_gnn`,
of 84,313 synthesized cells and 16 SRAM macros, at 709 ps (1.41 GHz) at SS.

![Routed layout, run F5](runs/images/6_final_small.png)

**Status: not signed off.** The last whole sign-off (run R2, commit `29559ba`)
ends in SIGNOFF FAIL with three open checks: static IR drop, SS setup slack
(-5.1 ps on 16 endpoints) and scan-enable slew. Each is listed in
`signoff/pending`. The RTL is not frozen.

## Targets and results

Figures are from sign-off run R2 on the F5 database (commit `29559ba`), unless
another run is named.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 709 ps | setup slack -5.1 ps (R2) | open |
| Hold at FF | 0 ps | +2.9 ps (R2) | met |
| Uncertainty setup / hold | 21 / 8 ps | in `constraints/` | met |
| West input delay | 285 ps | in `constraints/func.sdc` | met |
| East output delay | 355 ps | in `constraints/func.sdc`; worst path is `m_axis_tready` | open |
| Modes | func, shift | both timed (R2) | met |
| Outline | 2:1, 63% start | core 324.0 x 162.0 um, 63.5% start, 68% placed (F5) | met |
| Signal layers | M1 to M7 | routing check passes (R2) | met |
| SLVT share | at most 35% | 14.5% after synthesis (S1) | met |
| Static IR drop | at most 3% per rail | VDD 6.03%, VSS 5.26% (R2) | open |
| Scan-enable slew | Liberty limit | 35 pins up to 357 ps (R2) | open |
| Sustained rate | at most 23,500 cycles/event | 8,634 (bench) | met |
| Latency x lanes | at most 36,000 | 12,000 x 3 = 36,000 (bench) | met |
| Conflict-free gather | at most 5 edges | 5 (bench) | met |
| Coverage lines / branches | 90% | 99.6% / 99.2% | met |
| Mutants all / control | 85% / 70% | 86.7% / 100% | met |
| Router DRC | 0 | 0 (R2) | met |
| KLayout DRC, LVS | clean | pass (R2) | met |
| Equivalence, flow netlist to RTL | proved | proved (F5) | met |
| Scan shift through 16 chains | pass | pass, 997 or 998 flops each | met |

## Use

The test command, also run by CI, is:

    make ci

It runs the RTL sign-off groups (lock, design, bench, coverage, mutants), the
four-state and random-start simulations, the flow through detailed routing, a
gate on the routed database, the early sign-off on the placed DEF, the
floorplan, SLVT, slot and own-check cases, equivalence and the scan shift
simulation. `make final views` builds the GDS, LEF, SS and FF Liberty,
netlist, SPEF and SDC under `build/flow/`.

The project needs the sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Verilator and OpenROAD. The
synthesis, place-and-route, simulation and equivalence tools and their
versions are given in `tools/README.rst`.

## Documents

- `doc/spec.rst`: specification, arithmetic, memories, schedule, floorplan.
- `doc/interface.rst`: ports, packets, decisions, ordering and reset.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `doc/integration.rst`: hand-off views, pins and budgets.
- `runs/`: run table and records.

## Open

- Static IR drop at the neighbor-list macros by the north edge (R2).
- SS setup on `m_axis_tready` to the output data registers (R2), and an RTL
  path from the sequencer's rounding constants to the broadcast start
  registers that synthesis already names as its latest.
- Scan-enable buffer tree slew (R2).
- Own clock check at SS: skew 58 ps and clock-gate slew 67 ps on F3, not rerun
  on F5.
- No ECO stage was run. The mutant survivors (an idle reload of a read
  register, a redundant lane-range term in the bank write) are not reachable
  from the ports and stay listed as survivors.
- Gate-level simulation of the final netlist passes in R2; the scan shift is
  simulated without delays.
