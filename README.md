# Ibiza-GNN

Ibiza-GNN is the graph neural network event classifier of a Cherenkov camera
trigger processor. It takes cleaned pixels on a 64-bit AXI4-Stream at its west
edge, builds the hexagonal-neighbor graph of each event, runs three
message-passing layers on three node lanes, and returns two int16 class scores
a trigger bit and the classifier's compare on a 64-bit AXI4-Stream at its
east edge, exactly 12,000 cycles after each event's last beat. It is one flat
ASAP7 block, `ibiza_gnn`, of about 85,000 cells and 16 SRAM macros, at 666 ps
(1.50 GHz) at SS.

![Routed layout, run F13](runs/images/6_final_small.png)

**Release 3.1, the compare bit, signed off.** Release 3.1 adds one bit to
every decision: beat 1, bit 34 carries the classifier's compare, taken with
the event's own configuration set before the trigger table forces the
trigger. A readout counts an event as rejected by the classifier when beat 0,
bit 51 and beat 1, bit 34 are both 0 (`doc/interface.rst`, section 5). Every
other bit, the latency and the order of decisions are those of release 3.0.
Release 3.1 is a metal-only fix of release 3.0's layout F13: the checkout
keeps the RTL, model, bench and cases of release 3.0, so `make final` still
rebuilds F13 byte for byte, and the changes of release 3.1 are patches in
`eco/` that make applies to a copy under `build/`. The fix moves 15 pins of
F13, reuses four gates that the change frees and joins 13 spare cells in
three groups, on M2 to M5. Eight masks change (V1, M2, V2, M3, V3, M4, V4,
M5); every cell, the clock tree, the pins, the outline and every layer from V5
up stay as they are, and the block's LEF equals release 3.0's.

The whole sign-off of the 3.1 configuration (`signoff/ibiza_gnn_3_1.toml`)
on the final layout E8 (R32, `--record`) and its release sign-off with the
locked limits compared (R33) end in SIGNOFF PASS, with 0 cells added,
removed, moved or resized and 33 nets rerouted, each one a net of the fix.
The configuration of release 3.0 still passes on F13 as this checkout
rebuilds it (R34, SIGNOFF PASS).
`make signoff` in a fresh clone of the release commit `b13a979` with an
empty `build/` (R35) rebuilt F13 and the 3.1 layout E8 byte for byte, ends in
SIGNOFF PASS with the release bars, and every own check passes, in 50.2
minutes, against 61.5 for release 3.0, since it rebuilds no earlier release.
`signoff/pending` is empty. The figures below come from R32 on the code of
`b13a979`, which R33 and R35 repeat; the commits after it change documents
and records only.
The figures below are from R32 unless another run is named.

| Figure | Release 3.0 (R29) | Release 3.1 (R32) |
|---|---|---|
| Decision beat 1, bit 34 | 0 | the compare |
| Setup slack at SS | +8.4 ps, `m_axis_tready` into the east output registers | +7.8 ps, `m_axis_tready` into `m_axis_tdata[34]` through the fix |
| Hold slack at FF | +8.7 ps | +8.7 ps |
| Power, sustained workload at TT | 102.9 mW | 102.9 mW |
| Cells added, removed, moved, resized | | 0, 0, 0, 0 |
| Masks changed | | 8 (V1 to M5) |
| Spare cells used | 0 of 855 | 13 in groups g052, g056, g057 |
| Synthesized cells (from the RTL of the release) | 84,840 | 84,921 |
| Own equivalence, planted bad case refuted in | 1,045 s of 1,500 s (F13) | 65 s (F13), 89 s (E8) |

## Targets and results

| Target | Limit | Measured | Status |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 666 ps | setup slack +7.8 ps (R32; release 3.0: +8.4 ps) | met |
| Hold at FF | 0 ps | +8.7 ps | met |
| Uncertainty setup / hold | 21 / 8 ps | in `constraints/` | met |
| West input and output delay | 285 ps | in `constraints/func.sdc` | met |
| East input and output delay | 355 ps | in `constraints/func.sdc`; `m_axis_tready` holds +7.8 ps into `m_axis_tdata[34]` | met |
| Power, sustained workload at TT | at most 110 mW | 102.9 mW (estimate, typical SRAM views) | met |
| Ports against release 3.0 | equal on every cycle but beat 1, bit 34 | equal on every cycle of the twelve bench runs with that bit masked, and the bit equal to the model's compare in every decision (`make eco-port-trace`); release 3.0 against 2.0 equal on all 1,590,512 cycles (`make sim-port-trace`) | met |
| Modes | func, shift | both timed | met |
| Frozen against release 3.0 (F13) | base layers, pins, pin order, outline, clock tree; V5 to M9 | 0 changes; cells added, removed, moved, resized 0; 33 nets rerouted, all of the fix (R32) | met |
| Masks changed by the fix | as few as the routing allows | 8: V1, M2, V2, M3, V3, M4, V4, M5 (`make check-masks`) | met |
| Clock sinks moved at SS | at most 1 ps | 0.12 ps at most (`make eco-check-clock`) | met |
| Outline | frozen | die 328.32 x 166.32 um (54,606 um2), core 324.0 x 162.0 um | met |
| Port register skew | 5% of the period (33.3 ps) from the mean midpoint arrival | 13.5 ps at SS | met |
| Own clock skew, all registers and macros, SS, TT, FF | 33.3 ps from the mean midpoint arrival | at most 21.3 ps at SS (267.3 to 309.6 ps, mean 288.4 ps) | met |
| Clock slew | 60 ps at TT (own check: at every corner) | 52.1 ps at SS, 38.9 ps at TT | met |
| Signal layers | M1 to M7 | routing check passes | met |
| SLVT share | at most 35% | 15.6% after synthesis, 19.9% final | met |
| Static IR drop | at most 3% per rail | VDD 1.73%, VSS 1.66% | met |
| Slew, capacitance | Liberty limits | electrical check passes | met |
| Sustained rate | at most 23,500 cycles/event | 8,634 | met |
| Latency x lanes | at most 36,000 | 12,000 x 3 = 36,000 | met |
| Conflict-free gather | at most 5 edges | 5 | met |
| Coverage lines / branches | 90% | 99.6% / 99.2% | met |
| Mutants all / control | 85% / 70% | 86.7% / 100% (M20, default draw); seeds 2 to 4: 96.7/90, 96.7/90, 93.3/85% | met |
| Synthesized cells | at most 160,000 | 84,921 (release 3.0: 84,840) | met |
| Router DRC, wiring | 0 | 0 router violations; F13 has no open or dead end (`make check-wiring`); E8 keeps 9 dead ends on one trigger net (`make eco-check-wiring` fails) | open |
| KLayout DRC, LVS | clean | pass | met |
| Equivalence, final netlist to the RTL | proved | proved by sign-off and by the own check against the patched RTL (19 s), which refutes a netlist with one swapped gate in 89 s of its 1,500 s budget | met |
| Scan shift through 16 chains | pass | pass | met |
| Register slots | within 2.0 um | 8,488 registers, 0.000 um | met |
| Spare groups | every logic cell within 25 um | 57 groups, farthest cell 22.60 um; 842 of 855 spare cells free after release 3.1 | met |
| Free spare tracks | one on M2 and one on M3 across each group, or the cause recorded | held M2 track free in 45 of 57 groups, held M3 track in 57; 40 groups have a free track across their box on both layers (release 2.0: 14); the causes of the rest are in `doc/integration.rst`, section 9 | recorded |
| Hand-off constraints | port slacks as the source | equal in both modes at SS, TT and FF | met |

## Use

The test command, also run by CI, is:

    make ci

It runs the RTL sign-off groups (lock, design, bench, coverage, mutants), the
four-state, random-start, spacing, queue-order, macro clock and unit
simulations, the port trace against release 2.0, the layout of release 3.0
from its RTL, a gate on the final database, the floorplan, SLVT, slot, spare,
spare track, wiring and clock checks with their bad cases, equivalence and the
scan shift simulation. It then builds release 3.1: the patched copy and its
cases, the metal stage on the rebuilt F13, sign-off's lock, design, bench,
coverage and frozen groups on the 3.1 configuration, the comparison of the
3.1 expected files with release 3.0's, the 3.1 bench on both RTLs and the
port trace of 3.0 against 3.1. The mask comparison runs in `make signoff`.
In a fresh clone of `5992865` (the code of `b13a979` with the mask
comparison moved out of CI) with an empty HOME it passed in 19.0 minutes at
eight threads.

`make signoff` builds release 3.0's layout F13 from the checkout and checks
its DEF byte for byte against the one that R29 signed off, applies the
patches of `eco/` to a copy (`make eco-tree eco-cases`), synthesizes it,
derives the patch (`eco/compare_patch.py`), runs the metal stage on F13
(`make eco-final`, the final layout E8 in `build/flow_3_1/7_final.*`), builds
the 3.1 hand-off views (`make eco-views`), then runs the sign-off command on
the 3.1 configuration with the release bars and every own check of both
layouts. It rebuilds no earlier release. `make signoff-3.0` signs off the
configuration of release 3.0 (`signoff/ibiza_gnn.toml`) on F13, which needs
release 2.0 rebuilt for its frozen check. `make final views` builds the
layout and the hand-off views of release 3.0 under `build/flow/`, which
`doc/integration.rst` lists, with their use and the block's pins, budgets,
clock, power, scan and spare figures. `make release-1.0` to `make
release-1.3` and `make release-2.0` rebuild the earlier releases in
`build/release_1_0` to `build/release_2_0` from their release commits
`809cd80`, `fdc98a8`, `7fa0137`, `f92cb2a` and `288d282`, with those commits'
own Makefiles and scripts, and check each DEF byte for byte against the one
that the release was signed off on. A checkout without those commits stops
with an error. `make path-table` groups the worst setup path to each endpoint
by class and draws the classes on the layout. `make power-breakdown` splits a
sign-off power table by macro and unit, and `make power-idle` gives the idle
power.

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

- **Dead ends.** The start wire of entry 0's trigger net keeps nine dead ends
  on M5 to M7, the old branch to the bit 32 readout whose pins moved away. The
  metal stage accepts dead ends of cut nets only; the strict wiring check of
  the 3.1 layout (`make eco-check-wiring`) fails on them. Cutting them back
  would change four more masks (V5, M6, V6, M7).
- **Setup margin.** +7.8 ps at SS, 0.6 ps less than release 3.0, on the new
  path from `m_axis_tready` into `m_axis_tdata[34]` through a spare buffer by
  the input's inverter, a 57 um wire, a spare NOR2 and a spare OR2 (run
  records, section 15). The `m_axis_tlast` output keeps +48.2 ps, 15.8 ps less
  than release 3.0, since its register also drives a spare inverter.
- **Spare group g057.** The group by the queue keeps 3 free tracks across its
  box on M2 to M4. Its two AO32 cells carry the head mux of bit 34, and its
  single-input cells the copies of the register nets. Multi-input spares of
  such a group had their pins walled in by the start wires in the trials.
- **Mutant draws.** M20 to M23 ran on the first version of the `compare`
  case. The case was extended after them and catches the five hand mutants of
  the forced term that it missed; the draws were not rerun.
- The SRAM views are typical only, and their power is taken from those views
  and the sign-off allowance of 3 mW per macro, so the paths through the
  macros, power and IR drop are estimates.
- Eleven spare groups hold no M2 track, since every M2 track within 3 um of
  them crosses a macro, and in `g032` the held M2 track is blocked by a scan
  flop that the route stage's repair resized onto it (`doc/integration.rst`,
  section 9.4). The layout keeps its placement.
- Sign-off's DRC deck checks a draw of 113 of the die's 561 windows. Seven
  more draws (seeds 11 to 17, runs D39 to D45) passed on release 3.1. The
  windows that no draw took were not checked.
- The queue-order and macro clock assertions and the port traces run in the
  project's own simulations only, since sign-off's bench may not look inside
  the design.
- The scan shift is simulated without cell delays. Shift-mode timing is
  covered by sign-off's shift mode.
- The spares' dont_touch mark lives in the database only. A flow that reads
  the DEF or the netlist must keep the `spare_` and `sparetie_` cells by name.
- The spare flops' clocks are tied off; release 3.1 uses no spare flop.
- The hand-off constraints' reference register differs from the one that
  sign-off picks on its own extraction, so their port slacks equal the
  source's only under the hand-off SPEF.
