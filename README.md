# Ibiza-GNN

Ibiza-GNN is the graph neural network event classifier of a Cherenkov camera
trigger processor. It takes cleaned pixels on a 64-bit AXI4-Stream at its west
edge, builds the hexagonal-neighbor graph of each event, runs three
message-passing layers on three node lanes, and returns two int16 class scores
and a trigger bit on a 64-bit AXI4-Stream at its east edge, exactly 12,000
cycles after each event's last beat. It is one flat ASAP7 block, `ibiza_gnn`,
of 84,933 synthesized cells and 16 SRAM macros, at 709 ps (1.41 GHz) at SS.

![Routed layout, run E4](runs/images/6_final_small.png)

**Release 1.2, signed off.** Release 1.2 adds 57 groups of spare cells to the
signed-off layout of release 1.1, so that a later change of function can be
made in the metal layers alone. No cell moved, and the function, RTL, pins
and clock tree are those of release 1.1. Run R20, `make signoff` in a fresh
clone of commit `7fa0137` with an empty `build/`, ends in SIGNOFF PASS with the
release bars, and every own check passes. The whole sign-off (R16) and the
release sign-off with the locked limits compared (R17) in the working folder
also end in SIGNOFF PASS, and `signoff/pending` is empty. The figures below
are from R20 unless another run is named. `doc/integration.rst`, section 1,
gives the releases and their changes, and `runs/runs.rst`, section 11, the
runs of this one. The commits after `7fa0137` change documents, records and a
comment in `.ci/run` only.

## Targets and results

| Target | Limit | Measured | Status |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 709 ps | setup slack +15.2 ps | met |
| Hold at FF | 0 ps, and no less than release 1.1 (+5.3 ps) | +5.6 ps | met |
| Uncertainty setup / hold | 21 / 8 ps | in `constraints/` | met |
| West input and output delay | 285 ps | in `constraints/func.sdc` | met |
| East input and output delay | 355 ps | in `constraints/func.sdc` | met |
| Modes | func, shift | both timed | met |
| Outline | 2:1, 63% start, frozen | die 328.32 x 166.32 um (54,606 um2), core 324.0 x 162.0 um | met |
| Frozen layout | placement, pins, pin order, outline, logic, clock tree of 1.1 | 0 cells moved or removed, 9 resized, 918 added, 813 nets rerouted | met |
| Spare groups | every logic cell within 25 um | 57 groups, farthest cell 22.63 um (E4) | met |
| Clock arrivals of 1.1 | move at most 1 ps at SS | 0.25 ps (E4) | met |
| Signal layers | M1 to M7 | routing check passes | met |
| SLVT share | at most 35% | 14.3% after synthesis, 19.2% final | met |
| Static IR drop | at most 3% per rail | VDD 1.34%, VSS 1.13% | met |
| Slew, capacitance | Liberty limits | electrical check passes | met |
| Clock skew, insertion at SS | 35 ps from the mean, 400 ps | 280.4 to 317.9 ps, mean 295.0 ps | met |
| Power, sustained workload at TT | reported | 154.9 mW (estimate, typical SRAM views) | reported |
| Sustained rate | at most 23,500 cycles/event | 8,634 | met |
| Latency x lanes | at most 36,000 | 12,000 x 3 = 36,000 | met |
| Conflict-free gather | at most 5 edges | 5 | met |
| Coverage lines / branches | 90% | 99.6% / 99.2% | met |
| Mutants all / control | 85% / 70% | 86.7% / 100% | met |
| Router DRC | 0 | 0 | met |
| KLayout DRC, LVS | clean | pass | met |
| Equivalence, final netlist to the 1.1 RTL | proved | proved by sign-off and by the own check | met |
| Scan shift through 16 chains | pass | pass, 997 to 1,037 flops each | met |
| Register slots | within 2.0 um | 8,488 registers, 0.000 um | met |
| Hand-off constraints | port slacks as the source | equal in both modes at SS, TT and FF | met |

## Use

The test command, also run by CI, is:

    make ci

It runs the RTL sign-off groups (lock, design, bench, coverage, mutants), the
four-state, random-start, spacing and unit simulations, the rebuild of the
release 1.0 and 1.1 layouts and the spare stages, a gate on the final
database, the floorplan, SLVT, slot and own-check cases, equivalence and the
scan shift simulation. In a fresh clone with an empty HOME it passed in
11.4 minutes at eight threads (commit `7fa0137`).

`make signoff` builds the layout and views from the checkout, then runs the
sign-off command with the release bars and every own check (R20 took
32.3 minutes). `make final views` builds the layout and the hand-off
views under `build/flow/`, which `doc/integration.rst` lists, with their use
and the block's pins, budgets, clock, power, scan and spare figures.
`make release-1.0` and `make release-1.1` rebuild the earlier releases in
`build/release_1_0` and `build/release_1_1` from their release commits
`809cd80` and `fdc98a8`, with those commits' own Makefiles and scripts, and
check each DEF byte for byte against its release run. A checkout without
those commits stops with an error.

The project needs the sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Verilator, OpenROAD with
OpenSTA (`sta`), and ImageMagick for `make images`, which draws the committed
pictures. The synthesis, place-and-route, simulation and equivalence tools and
their versions are given in `tools/README.rst`.

## Documents

- `doc/spec.rst`: specification, arithmetic, memories, schedule, floorplan, spares.
- `doc/interface.rst`: ports, packets, decisions, ordering and reset.
- `doc/integration.rst`: releases, hand-off views, pins, budgets, clock, power, scan, spares.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `runs/`: run table and records, routing congestion and free tracks, mutants.

## Open

- The SRAM views are typical only and their power is taken from those views
  and the sign-off allowance of 3 mW per macro, so the paths through the
  macros, power and IR drop are estimates.
- Sign-off's DRC deck checks a draw of 113 of the die's 561 windows. Seven
  more draws (seeds 11 to 17, runs D11 to D17) passed on release 1.2. The
  windows that no draw took were not checked.
- The four survivors of the default mutant draw, and twelve of the draws with
  seeds 2 to 4, are equivalent at the ports, as `runs/mutants.rst` gives for
  each. The other six survivors of those draws are caught by the extended
  bench. The bench's admission check rests on the cycle rule of
  `doc/spec.rst`, section 7.5, which fixes internal latencies.
- The scan shift is simulated without cell delays. Shift-mode timing is
  covered by sign-off's shift mode.
- Five of the 1.1 repair's SLVT cells stay SLVT, because their paths miss the
  repair's 10 ps margin with LVT (`runs/runs.rst`, section 11).
- Half of the gcells over their adjusted global-route capacity have no free
  track on any layer of their direction, and 13 of the 22 spare groups in the
  lane band have no horizontal track free across their 10 um box, so a metal
  fix there has little room (`runs/congestion.rst`, section 8).
- The spares' dont_touch mark lives in the database only. A flow that reads
  the DEF or the netlist must keep the `spare_` and `sparetie_` cells by name.
- A fix that uses a spare flop must connect its clock to a leaf and time that
  leaf again, since the spare flops' clocks are tied off.
- No metal-only fix has been made on release 1.2, so the frozen check with
  the `base_layers` keep that such a fix needs has only been seen failing, on
  release 1.2 against 1.1 (trial T6).
- The hand-off constraints' reference register differs from the one that
  sign-off picks on its own extraction, so their port slacks equal the
  source's only under the hand-off SPEF.
