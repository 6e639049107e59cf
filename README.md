# Ibiza-GNN

Ibiza-GNN is the graph neural network event classifier of a Cherenkov camera
trigger processor. It takes cleaned pixels on a 64-bit AXI4-Stream at its west
edge, builds the hexagonal-neighbor graph of each event, runs three
message-passing layers on three node lanes, and returns two int16 class scores
and a trigger bit on a 64-bit AXI4-Stream at its east edge, exactly 12,000
cycles after each event's last beat. It is one flat ASAP7 block, `ibiza_gnn`,
of 84,840 synthesized cells and 16 SRAM macros, at 666 ps (1.50 GHz) at SS.

![Routed layout, run F13](runs/images/6_final_small.png)

**Release 3.0, the 1.50 GHz grade, signed off.** Release 3.0 closes the block
of release 2.0 at 666 ps at SS, 6.1% faster, with the same RTL, so the ports
behave exactly as in release 2.0, cycle for cycle. It is laid out anew from
the RTL at release 2.0's outline, pin shapes and pin order, so it can take the
place of release 2.0 in the chip with new timing models (`doc/integration.rst`).
Synthesis at 666 ps, timing repair with the scan flops free to be resized and
given another threshold voltage, and the ECO stage close every path class
that release 2.0's layout failed at 666 ps (`runs/runs.rst`, section 14). The
spare groups' held routing tracks are now chosen from the layout's shapes:
both held tracks stay free in 45 of the 57 groups (release 2.0: the held M2
track in 6), and 40 groups have a free track across their box on both M2 and
M3, against 14.

The whole sign-off of the final layout F13 (R29, `--record`) and the release
sign-off with the locked limits, bench and cases compared (R30) end in SIGNOFF
PASS. `make signoff` in a fresh clone of the release commit `6605c74` with an
empty `build/` (R31) rebuilt F13 byte for byte, ends in SIGNOFF PASS with the
release bars, and every own check passes, in 61.5 minutes. `signoff/pending`
is empty. The figures below are from R29, which R30 and R31 repeat, unless
another run is named. The commits after `6605c74` change documents and
records only.

| Figure | Release 2.0 (R25) | Release 3.0 (R29) |
|---|---|---|
| Clock period at SS | 709 ps (1.41 GHz) | 666 ps (1.50 GHz) |
| Setup slack at SS | +15.4 ps | +8.4 ps, at `m_axis_tready` into the east output registers |
| Hold slack at FF | +5.0 ps | +8.7 ps |
| Power, sustained workload at TT | 99.3 mW | 102.9 mW (103 predicted before the run) |
| SLVT share, after synthesis / final | 13.1% / 16.8% | 15.6% / 19.9% |
| Cell area | 14,811 um2 | 14,889 um2 |
| Static IR drop, VDD / VSS | 1.06% / 1.17% | 1.73% / 1.66% |
| Clock insertion at SS, registers' mean late arrival | 300.9 ps | 308.7 ps |
| Clock at SS, mean midpoint arrival (sign-off's budget reference) | 281.2 ps | 288.2 ps |
| Hold buffers, all / at the 3,086 macro inputs | 5,958 / 1,603 | 6,237 / 1,411 |
| Decision latency, 12,000 cycles | 8.51 us | 7.99 us |

![Setup path classes of release 2.0's layout at 666 ps (Q5)](runs/images/path_classes_2_0_at_666.png)

![Setup path classes of release 3.0 (F13, R29)](runs/images/path_classes_3_0.png)

## Targets and results

| Target | Limit | Measured | Status |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 666 ps | setup slack +8.4 ps | met |
| Hold at FF | 0 ps | +8.7 ps | met |
| Uncertainty setup / hold | 21 / 8 ps | in `constraints/` | met |
| West input and output delay | 285 ps | in `constraints/func.sdc` | met |
| East input and output delay | 355 ps | in `constraints/func.sdc`; `m_axis_tready` holds +8.4 ps | met |
| Power, sustained workload at TT | at most 110 mW | 102.9 mW (estimate, typical SRAM views) | met |
| Ports against release 2.0 | equal on every cycle | equal on all 1,590,512 cycles of the twelve bench runs (`make sim-port-trace`) | met |
| Modes | func, shift | both timed | met |
| Frozen against release 2.0 | ports, pin shapes, pin order, outline | 0 changes (sign-off's frozen check) | met |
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
| Mutants all / control | 85% / 70% | 86.7% / 100%, the four survivors those of release 2.0 | met |
| Synthesized cells | at most 160,000 | 84,840 | met |
| Router DRC, wiring | 0 | 0 violations, no open or dead end (`make check-wiring`) | met |
| KLayout DRC, LVS | clean | pass | met |
| Equivalence, final netlist to the RTL | proved | proved by sign-off and by the own check (17 s, R31), which refutes a netlist with one swapped gate | met |
| Scan shift through 16 chains | pass | pass | met |
| Register slots | within 2.0 um | 8,488 registers, 0.000 um | met |
| Spare groups | every logic cell within 25 um | 57 groups, farthest cell 22.60 um | met |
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
scan shift simulation. It builds release 3.0 only. In a fresh clone with an
empty HOME it passed in 11.3 minutes at eight threads (commit `6793101`).

`make signoff` builds the layout and views from the checkout, rebuilds
release 2.0 for the frozen check and release 1.3 for the wiring check's bad
case, then runs the sign-off command with the release bars and every own
check. `make final views` builds the layout and the hand-off views under
`build/flow/`, which `doc/integration.rst` lists, with their use and the
block's pins, budgets, clock, power, scan and spare figures. `make release-1.0`
to `make release-1.3` and `make release-2.0` rebuild the earlier releases in
`build/release_1_0` to `build/release_2_0` from their release commits
`809cd80`, `fdc98a8`, `7fa0137`, `f92cb2a` and `288d282`, with those commits'
own Makefiles and scripts, and check each DEF byte for byte against the one
that the release was signed off on. A checkout without those commits stops
with an error. `make path-table` groups the worst setup path to each endpoint
by class and draws the classes on the layout. `make power-breakdown` splits a
sign-off power table by macro and unit, and `make power-idle` gives the idle
power. `make metal` keeps the metal-only stage of release 1.3 for a later fix
on a released layout. It was not run on releases 2.0 and 3.0.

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
- The setup margin at SS is +8.4 ps, on `m_axis_tready` into the east output
  registers, whose input budget of 355 ps stays fixed while the period
  shrinks. The internal classes keep +14.6 ps or more (`runs/runs.rst`,
  section 14).
- Eleven spare groups hold no M2 track, since every M2 track within 3 um of
  them crosses a macro, and in one group (`g032`) the held M2 track, clear
  before routing, is blocked by a cell or power shape after the repair. Every
  group holds a free M3 track.
- Sign-off's DRC deck checks a draw of 113 of the die's 561 windows. Seven
  more draws (seeds 11 to 17, runs D32 to D38) passed on release 3.0. The
  windows that no draw took were not checked.
- The own equivalence check names the reset, so it compares behaviour from
  reset. Without it the planted difference could not be shown at a port. On
  F13 its planted bad case took 1,045 s of its budget of 1,500 s to be
  refuted (61 s on F12), so a slower machine could end it without an answer,
  which fails the check.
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
  was not run on releases 2.0 and 3.0.
- The hand-off constraints' reference register differs from the one that
  sign-off picks on its own extraction, so their port slacks equal the
  source's only under the hand-off SPEF.
