# Ibiza-GNN

Ibiza-GNN is the graph neural network event classifier of a Cherenkov camera
trigger processor. It takes cleaned pixels on a 64-bit AXI4-Stream at its west
edge, builds the hexagonal-neighbor graph of each event, runs three
message-passing layers on three node lanes, and returns two int16 class scores
and a trigger bit on a 64-bit AXI4-Stream at its east edge, exactly 12,000
cycles after each event's last beat. It is one flat ASAP7 block, `ibiza_gnn`,
of 84,591 synthesized cells and 16 SRAM macros, at 709 ps (1.41 GHz) at SS.

![Routed layout, run E7](runs/images/6_final_small.png)

**Release 1.3, signed off.** From release 1.3 an event flagged overflow
triggers whatever the classifier's compare gives, unless it is unconfigured
(`doc/spec.rst`, section 2.4). The change is a metal-only ECO on the
signed-off layout of release 1.2. Eight spare gates of that layout are joined
to the result queue's trigger logic with new wires on M2 and M3 and vias on
V1 and V2, so four masks change (V1, M2, V2, M3). No cell, fill cell or place
changed, and every wire and via on M4 to M9 is that of release 1.2. Run
R23, `make signoff` in a fresh clone of commit `f92cb2a` with an empty
`build/`, ends in SIGNOFF PASS with the release bars, and every own check
passes. The whole sign-off (R21) and the release sign-off with the locked
limits compared (R22) in the working folder also end in SIGNOFF PASS, and
`signoff/pending` is empty. The figures below are from R23, whose sign-off
figures equal R21's, unless another run is named. `doc/integration.rst`, section 1, gives the releases and their
changes, and `runs/runs.rst`, section 12, the runs of this one. The commits
after `f92cb2a` change documents and records only.

![The fix of release 1.3, run E7](runs/images/fix_1_3.png)

## Targets and results

| Target | Limit | Measured | Status |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 709 ps | setup slack +15.1 ps | met |
| Hold at FF | 0 ps, and no less than release 1.2 (+5.6 ps) | +5.3 ps at an input, +5.6 ps between registers | 0 ps met; the input reads 1.0 ps lower only because sign-off's budget reference moved (recorded below) |
| Uncertainty setup / hold | 21 / 8 ps | in `constraints/` | met |
| West input and output delay | 285 ps | in `constraints/func.sdc` | met |
| East input and output delay | 355 ps | in `constraints/func.sdc` | met |
| Modes | func, shift | both timed | met |
| Outline | 2:1, 63% start, frozen | die 328.32 x 166.32 um (54,606 um2), core 324.0 x 162.0 um | met |
| Frozen layout | base layers, pins, pin order, outline, clock tree and layers V3 to M9 of release 1.2 | 0 cells added, removed, moved or resized, 25 nets rerouted | met |
| Masks changed | fewest the routing allows, M8 and M9 kept | V1, M2, V2, M3 (drawn M1 unchanged) | met |
| Spares used | nearest groups | 8, in groups g052 and g054 | met |
| Clock arrivals of 1.2 | move at most 1 ps at SS | 0.26 ps (E7) | met |
| Spare groups | every logic cell within 25 um | 57 groups, farthest cell 22.63 um (E7) | met |
| Signal layers | M1 to M7 | routing check passes | met |
| SLVT share | at most 35% | 14.1% after synthesis, 19.2% final | met |
| Static IR drop | at most 3% per rail | VDD 1.34%, VSS 1.13% | met |
| Slew, capacitance | Liberty limits | electrical check passes | met |
| Clock skew, insertion at SS | 35 ps from the mean, 400 ps | 280.4 to 317.9 ps, mean 295.1 ps (E7) | met |
| Power, sustained workload at TT | reported | 154.9 mW (estimate, typical SRAM views) | reported |
| Sustained rate | at most 23,500 cycles/event | 8,634 | met |
| Latency x lanes | at most 36,000 | 12,000 x 3 = 36,000 | met |
| Conflict-free gather | at most 5 edges | 5 | met |
| Coverage lines / branches | 90% | 99.6% / 99.2% | met |
| Mutants all / control | 85% / 70% | 86.7% / 100% | met |
| Router DRC | 0 | 0 | met |
| KLayout DRC, LVS | clean | pass | met |
| Equivalence, final netlist to the 1.3 RTL | proved | proved by sign-off and by the own check, which fails on the 1.2 netlist | met |
| Scan shift through 16 chains | pass | pass, 997 to 1,037 flops each | met |
| Register slots | within 2.0 um | 8,488 registers, 0.000 um | met |
| Hand-off constraints | port slacks as the source | equal in both modes at SS, TT and FF (R23) | met |

## Use

The test command, also run by CI, is:

    make ci

It runs the RTL sign-off groups (lock, design, bench, coverage, mutants), the
four-state, random-start, spacing, queue-order and unit simulations, the
rebuild of the release 1.0, 1.1 and 1.2 layouts, the metal-only ECO stage of
release 1.3, a gate on its database, sign-off's frozen check against release
1.2 with the wire comparison, the floorplan, SLVT, slot and own-check cases,
equivalence and the scan shift simulation. In a fresh clone with an empty
HOME it passed in 20.5 minutes at eight threads (commit `f92cb2a`).

`make signoff` builds the layout and views from the checkout, then runs the
sign-off command with the release bars and every own check (R23 took
88 minutes, with DRC draws running beside it). `make final views` builds the
layout and the hand-off views under `build/flow/`, which `doc/integration.rst`
lists, with their use and the block's pins, budgets, clock, power, scan and
spare figures.
`make release-1.0`, `make release-1.1` and `make release-1.2` rebuild the
earlier releases in `build/release_1_0`, `build/release_1_1` and
`build/release_1_2` from their release commits `809cd80`, `fdc98a8` and
`7fa0137`, with those commits' own Makefiles and scripts, and check each DEF
byte for byte against the one that the release was signed off on. A checkout
without those commits stops with an error. `make eco` runs the metal-only
stage, and `make fix-picture` draws it.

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
  more draws (seeds 11 to 17, runs D18 to D24) passed on release 1.3.
  The windows that no draw took were not checked.
- The hold slack at FF reads +5.3 ps, below the +5.6 ps of release 1.2, at the
  input `s_axis_tdata[2]`. That path is unchanged. Sign-off counts input
  budgets from the register whose clock arrival lies nearest the mean, and
  with the arrivals moved by up to 0.26 ps it now picks a register whose
  arrival at FF is 1.0 ps earlier. The worst hold slack
  between registers stays +5.6 ps. The loss is recorded, not fixed
  (`runs/runs.rst`, section 12.3).
- The four nets that the fix cuts keep their start wire where it runs on
  layers that the fix leaves alone, so 61 dead-end points of wire stay on M2
  to M7. They add capacitance that sign-off times, and DRC and LVS pass.
- Against the 1.3 RTL, the own equivalence check leaves the release 1.2
  netlist without an answer after 809 s, naming 32 points that differ, rather
  than giving a counterexample at a port. It fails, as it must, but the
  bad case rests on that verdict.
- A decision does not say which configuration set it used, so close to a
  commit a readout cannot recompute the compare of a forced trigger
  (`doc/design_review.rst`, F4).
- The assertion that each queue entry's tail comes before its result runs in
  `make sim-queue-order` only, since sign-off's bench may not look inside the
  design.
- The four survivors of the default mutant draw, and twelve of the draws with
  seeds 2 to 4, are equivalent at the ports, as `runs/mutants.rst` gives for
  each. The bench's admission check rests on the cycle rule of
  `doc/spec.rst`, section 7.5, which fixes internal latencies.
- The scan shift is simulated without cell delays. Shift-mode timing is
  covered by sign-off's shift mode.
- Five of the 1.1 repair's SLVT cells stay SLVT, because their paths miss the
  repair's 10 ps margin with LVT (`runs/runs.rst`, section 11).
- The lane band is tight for a metal fix: 13 of its 22 spare groups have no
  horizontal track free across their 10 um box, and about half of the
  overflowed gcells have no free track in their direction
  (`runs/congestion.rst`, section 8). `doc/integration.rst`, section 9.2,
  gives a way out for each band group. The band stays in this layout and is
  open for the next one placed anew.
- The spares' dont_touch mark lives in the database only. A flow that reads
  the DEF or the netlist must keep the `spare_` and `sparetie_` cells by name.
- A fix that uses a spare flop must connect its clock to a leaf and time that
  leaf again, since the spare flops' clocks are tied off.
- The hand-off constraints' reference register differs from the one that
  sign-off picks on its own extraction, so their port slacks equal the
  source's only under the hand-off SPEF.
