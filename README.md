# Ibiza-GNN

Ibiza-GNN is the graph neural network event classifier of a Cherenkov camera
trigger processor. It takes cleaned pixels on a 64-bit AXI4-Stream at its west
edge, builds the hexagonal-neighbor graph of each event, runs three
message-passing layers on three node lanes, and returns two int16 class scores
and a trigger bit on a 64-bit AXI4-Stream at its east edge, exactly 12,000
cycles after each event's last beat. It is one flat ASAP7 block, `ibiza_gnn`,
of 84,526 synthesized cells and 16 SRAM macros, at 709 ps (1.41 GHz) at SS.

![Routed layout, run F12](runs/images/6_final_small.png)

**Release 2.0, signed off.** Release 2.0 cuts the power on the sustained
workload from 154.9 mW to 99.3 mW at TT, with the ports unchanged cycle for
cycle. Each SRAM macro now takes its clock through a clock gate of its own,
enabled by the wrapper's chip-enable register, because the macros' typical
views charge every clock edge (`doc/spec.rst`, sections 5.1 and 11). The
block is laid out anew from its RTL at the outline, pin shapes and pin order
of release 1.3, so it can take the place of release 1.3 in the chip with new
timing models and power and clock figures (`doc/integration.rst`). The whole
sign-off of the final layout F12 (R25) and the release sign-off with the
locked limits, bench and cases compared (R26) end in SIGNOFF PASS.
`make signoff` in a fresh clone of commit `288d282` with an empty `build/`
(R27) rebuilt F12 byte for byte, ends in SIGNOFF PASS with the release bars,
and every own check passes. `signoff/pending` is empty. The figures below are
from R25, which R26 and R27 repeat, unless another run is named.
`runs/runs.rst`, section 13, gives the runs of this release, and commit
`288d282` is the one they were made on. The commits after it change
documents and records only.

![Macro clock gates in the clock tree, run F12](runs/images/macro_clock_gates.png)

## Targets and results

| Target | Limit | Measured | Status |
|---|---|---|---|
| Power, sustained workload at TT | at most 110 mW | 99.3 mW, against 154.9 mW in release 1.3 (estimate, typical SRAM views) | met |
| Ports against release 1.3 | equal on every cycle | equal on all 1,590,512 edges of the twelve bench runs (`make sim-port-trace`) | met |
| Clock at SS, 0.63 V, 100 C | 709 ps | setup slack +15.4 ps | met |
| Hold at FF | 0 ps | +5.0 ps (release 1.3: +5.3 ps at an input, +5.6 ps between registers) | met |
| Uncertainty setup / hold | 21 / 8 ps | in `constraints/` | met |
| West input and output delay | 285 ps | in `constraints/func.sdc` | met |
| East input and output delay | 355 ps | in `constraints/func.sdc` | met |
| Modes | func, shift | both timed | met |
| Frozen against release 1.3 | ports, pin shapes, pin order, outline | 0 changes (sign-off's frozen check) | met |
| Outline | frozen | die 328.32 x 166.32 um (54,606 um2), core 324.0 x 162.0 um | met |
| Clock skew, insertion at SS | 35 ps from the mean, 400 ps | registers 279.3 to 323.7 ps, mean 300.9 ps; macros 1.8 to 20.4 ps before the mean | met |
| Clock slew | 60 ps at TT (own check: at every corner) | 50.9 ps at SS, 38.4 ps at TT; 33.0 ps at most at a macro clock pin | met |
| Signal layers | M1 to M7 | routing check passes | met |
| SLVT share | at most 35% | 13.1% after synthesis, 16.8% final | met |
| Static IR drop | at most 3% per rail | VDD 1.06%, VSS 1.17% | met |
| Slew, capacitance | Liberty limits | electrical check passes | met |
| Sustained rate | at most 23,500 cycles/event | 8,634 | met |
| Latency x lanes | at most 36,000 | 12,000 x 3 = 36,000 | met |
| Conflict-free gather | at most 5 edges | 5 | met |
| Coverage lines / branches | 90% | 99.6% / 99.2% | met |
| Mutants all / control | 85% / 70% | 86.7% / 100%, the four survivors equivalent | met |
| Synthesized cells | at most 160,000 | 84,526 | met |
| Router DRC, wiring | 0 | 0 violations, no open or dead end (`make check-wiring`) | met |
| KLayout DRC, LVS | clean | pass | met |
| Equivalence, final netlist to the RTL | proved | proved by sign-off and by the own check, which refutes a netlist with one swapped gate | met |
| Scan shift through 16 chains | pass | pass | met |
| Register slots | within 2.0 um | 8,488 registers, 0.000 um | met |
| Spare groups | every logic cell within 25 um | 57 groups, farthest cell 22.96 um | met |
| Free spare tracks | one on M2 and one on M3 across each group, or the cause recorded | 14 of 57 groups have both, the causes of the rest are in `doc/integration.rst`, section 9 | recorded |
| Hand-off constraints | port slacks as the source | equal in both modes at SS, TT and FF (R27) | met |

## Use

The test command, also run by CI, is:

    make ci

It runs the RTL sign-off groups (lock, design, bench, coverage, mutants), the
four-state, random-start, spacing, queue-order, macro clock and unit
simulations, the port trace against release 1.3, the layout of release 2.0
from its RTL, a gate on the final database, the floorplan, SLVT, slot, spare,
wiring and clock checks with their bad cases, equivalence and the scan shift
simulation. It builds release 2.0 only. In a fresh clone with an empty HOME
it passed in 9.8 minutes at eight threads (commit `d3fd370`).

`make signoff` builds the layout and views from the checkout and rebuilds
release 1.3 for the frozen check, then runs the sign-off command with the
release bars and every own check. R27 took 42.8 minutes, against 88 for release 1.3. `make final views` builds the
layout and the hand-off views under `build/flow/`, which `doc/integration.rst`
lists, with their use and the block's pins, budgets, clock, power, scan and
spare figures. `make release-1.0` to `make release-1.3` rebuild the earlier
releases in `build/release_1_0` to `build/release_1_3` from their release
commits `809cd80`, `fdc98a8`, `7fa0137` and `f92cb2a`, with those commits'
own Makefiles and scripts, and check each DEF byte for byte against the one
that the release was signed off on. A checkout without those commits stops
with an error. `make power-breakdown` splits a sign-off power table by macro
and unit, and `make power-idle` gives the idle power. `make metal` keeps the
metal-only stage of release 1.3 for a later fix on a released layout. It was
not run on release 2.0.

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

- The SRAM views are typical only, and their power is taken from those views
  and the sign-off allowance of 3 mW per macro, so the paths through the
  macros, power and IR drop are estimates. The saving of the macro clock
  gates rests on those views, which charge every clock edge. A compiled SRAM
  that stops its own clock on a low chip enable would gain less.
- Only 14 of the 57 spare groups have a track free across their 10 um box on
  both M2 and M3. The router keeps one track of each free under obstructions,
  but it still drops the M2 pads of pin-access vias on the M2 track, and vias
  kept off the track too made it short 11 nets (run T14). For 17 group layers
  no track is clear of the power, macro and pin shapes at all.
- Sign-off's DRC deck checks a draw of 113 of the die's 561 windows. Seven more draws (seeds 11 to 17, runs D25 to
  D31) passed on release 2.0.
  The windows that no draw took were not checked.
- The own equivalence check names the reset, so it compares behaviour from
  reset. Without it the planted difference could not be shown at a port.
- A decision does not say which configuration set it used, so close to a
  commit a readout cannot recompute the compare of a forced trigger
  (`doc/design_review.rst`, F4).
- The queue-order and macro clock assertions and the port trace run in the
  project's own simulations only, since sign-off's bench may not look inside
  the design.
- The four survivors of the default mutant draw are equivalent at the ports,
  as `runs/mutants.rst` gives. A mutant of a macro gate's enable cannot be
  caught at the ports, and only `make sim-macro-clock` catches it.
- The scan shift is simulated without cell delays. Shift-mode timing is
  covered by sign-off's shift mode.
- The spares' dont_touch mark lives in the database only. A flow that reads
  the DEF or the netlist must keep the `spare_` and `sparetie_` cells by name.
- A fix that uses a spare flop must connect its clock to a leaf and time that
  leaf again, since the spare flops' clocks are tied off. The metal-only stage
  was not run on release 2.0.
- The hand-off constraints' reference register differs from the one that
  sign-off picks on its own extraction, so their port slacks equal the
  source's only under the hand-off SPEF.
