# Ibiza-GNN

Ibiza-GNN is the graph neural network event classifier of a Cherenkov camera
trigger processor. It takes cleaned pixels on a 64-bit AXI4-Stream at its west
edge, builds the hexagonal-neighbor graph of each event, runs three
message-passing layers on three node lanes, and returns two int16 class
scores, a trigger bit and the classifier's compare on a 64-bit AXI4-Stream at
its east edge, exactly 12,000 cycles after each event's last beat. It is one
flat ASAP7 block, `ibiza_gnn`, of 84,992 synthesized cells and 16 SRAM macros,
closed at 666 ps (1.50 GHz) at SS.

![Routed layout of release 4.2, run F15](runs/images/6_final_small.png)

**Release 4.2.** The reset path at the ports is repaired, and the block is
laid out anew as F15. Both streams are now quiet from the first cycle of the
internal reset, three cycles after `rst_n` is first sampled low, and a
decision whose beat 0 has transferred keeps its beat 1 presented until the
readout takes it, so a readout that was not reset with the block receives
whole decisions only (interface specification, section 7). A 12-bit age
counter keeps the random state of power-up from passing for such a beat, but
for a small chance listed under Open. The
layout stages now give `scan_en` the shift mode's early budget, so its hold
paths are repaired. The documents were corrected where they had misnamed
decision bits, left out cases or given the wrong schedule margin. The compact
outline `ibiza_gnn_compact` stays **not signed off**: its global route
overflows in each of the three macro arrangements tried (runs C1 to C3).

The sign-off figures below come from R41, the whole recorded run on F15 at
commit `866dc44`, which passed 29 checks. The hand-off figures come from runs
H7 to H10 on F15's views (run records, section 18, and the integration
notes). The release code is commit `74298e1`. It adds R41's recorded
figures, a wider window of the spare plan, which the compact outline needed
when R42, `make signoff` in a fresh clone of `6cf31fb`, stopped at its spare
plan after rebuilding F15 byte for byte, and the port trace's rule for the
cycles before the first reset acts, which CI's first start failed on.
R43 ran `make signoff` in a fresh clone of `74298e1` beside the lock: it
rebuilt F15 byte for byte and release 3.1, ended in SIGNOFF PASS for
`ibiza_gnn` with the release bars, the lock and the record compared (30
checks), SIGNOFF OPEN for the compact outline, and every own and hand-off
check with its bad case passing, with exit 0 in 98.0 minutes. The commits after `74298e1` change documents and records only.

## Targets and results

The targets of both outlines are given in the following table. The 63%
starting utilization belongs to `ibiza_gnn`; the compact outline is an
area-recovery derivative set to 71%.

| Target | Limit | `ibiza_gnn` (F15, R41) | `ibiza_gnn_compact` | Status |
|---|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 666 ps | setup +13.4 ps (release 4.1: +15.5) | no routed layout | met; compact open |
| Hold at FF | 0 ps | +11.5 ps in both modes (release 4.1: +9.2) | no routed layout | met; compact open |
| Uncertainty setup / hold | 21 / 8 ps | in `constraints/` | same constraints | met |
| West / east port budgets | 285 / 355 ps | met in both modes | same constraints | met |
| Power, sustained workload at TT | at most 110 mW | 103.93 mW (estimate) | not measured | met; compact open |
| Static IR drop | at most 3% per rail | VDD 1.50%, VSS 1.88% (estimate) | not measured | met; compact open |
| Die area | frozen 54,606 um2 / compact at most 49,145 um2 | 54,606 um2 | 49,044.8 um2 as floorplanned | met; compact not routed |
| Outline, pins against release 3.1 | unchanged | ports, pins, pin order, outline unchanged (frozen check) | same edges and pin order, pins placed anew | met |
| Ports against release 3.1 | equal on every cycle, but for the reset repair | 1,998,413 cycles of 12 runs equal, 1,199 port values of reset windows and of power-up before the reset left out (`make sim-port-trace`) | same RTL | met |
| Ports in reset | quiet from f + 3, an owed beat 1 completed | every bench run; `reset_owed` releases at f + 1, f + 2, f + 3 and a 331-cycle stall (`make sim-reset-owed`), release 4.1 fails | same RTL | met |
| Power-up from random and unknown states | no unknown port after reset, no beat owed by random state | only the RTL's four-state runs show no unknown port after reset; a four-state netlist simulation from unknown register values stays unknown at the stream ports (integration notes, section 5.2); sign-off's gate runs from three random starts and all ones pass (R41); 5 random-start seeds pass and fail with the age counter forced full | same RTL | met for the RTL and from zeros and ones; not met by a netlist from unknown values; residual chance listed in Open |
| Starting utilization | 63% / 71% | 63.7% | 71.1% | met |
| Port register skew | 33.3 ps from the mean | 10.3 ps at SS, 117 port registers | not measured | met |
| Own clock skew, all registers and macros | 33.3 ps from the mean midpoint | at most 26.8 ps at SS (269.5 to 309.7 ps, mean 282.9 ps) | not measured | met |
| Clock slew | 60 ps at TT (own check: every corner) | 40.0 ps at TT (sign-off, registers), 52.5 ps at SS (own check) | not measured | met |
| SLVT share | at most 35% | 15.3% after synthesis, 21.5% final | 21.4% placed (C1) | met |
| Register slots | within 2.0 um | 8,488 registers, 0.000 um | 0.000 um placed (C1) | met |
| Sustained rate / latency x lanes / gather | 23,500 / 36,000 / 5 | 8,634 / 36,000 / 5 | same RTL | met |
| Coverage lines / branches | 90% | 99.6% / 99.2% | same RTL | met |
| Mutants all / control | 85% / 70% | 86.7% / 100% (M29, default draw); other seeds not run on the 4.2 RTL | same RTL | met |
| Router DRC, wiring | 0 | 0 violations, no open or dead end (`make check-wiring`) | not routed | met; compact open |
| KLayout DRC, LVS | clean | pass | not routed | met; compact open |
| Equivalence, final netlist to the RTL | proved | proved by sign-off and the own check | not routed | met; compact open |
| Spare groups | every logic cell within 25 um | 57 groups, farthest 23.86 um | not routed | met |
| Held spare tracks | free after routing, or the cause listed | M2 59 of 59, M3 71 of 71, M4 16 of 16 free; 12 groups hold no M2 track (11 over macros, one released by the router) | not routed | met |
| Wide spare groups by the queue and output stream | 8 free tracks on M2, M3, M4 | g054 8/8/8, g057 9/10/8 | not routed | met |
| Hand-off constraints, resolved and top-level form | equal to the source's port slacks within 0.5 ps | 0.00 ps, every port in both modes at SS, TT, FF; 3 port checks listed untimed with reasons (H7) | no views | met |
| Timing models against flat timing | within each port's derived tolerance | every port at SS, TT, FF; largest +1.36 ps against 3.01 ps (TT), largest share 87% (`scan_out[5]` setup at TT, 0.78 of 0.90 ps) (H8) | no views | met |
| Model clock tree arcs, pin capacitance, limits | flat figures | arcs within 0.08 ps derated, pin capacitance within 0.0001 fF, limits met (H8) | no views | met |
| Shift mode in plain STA | every endpoint that sign-off times | 51,407 setup and 51,406 hold endpoints at each corner, `scan_en` to all 16,097 test enables (H10) | no views | met |
| Spares' dont_touch file | every spare and tie cell and tie net | 855 spare, 114 tie cells, 57 tie nets (H9) | no views | met |

## Use

The test command, also run by CI, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant groups, the
project's simulations (four-state, random starts, port trace against release
3.1, the reset transfer check and their bad cases), the layout of `ibiza_gnn` through detailed routing
with the early sign-off on its placed database, a gate on the final database,
the own floorplan, SLVT, slot, spare, track, wiring and clock checks with their
bad cases, the hand-off views with the hand-off constraint check and the
timing model check, equivalence and the scan shift simulation, and then the
compact outline through its clock tree with its early sign-off and placement
checks. The bad cases of the hand-off checks, the shift check (it needs
sign-off's shift timing) and the dont_touch check run in `make signoff` only.
In a fresh clone of `74298e1` with an empty HOME, `.ci/run` passed in 56.2
minutes at eight threads (CI43), while R43 ran beside it; release 4.1's CI
took 26.9 minutes alone.

`make signoff` builds F15 from the checkout and checks its DEF by hash,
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
- **Power-up.** A beat 1 is owed only once the 12-bit age counter is full,
  4,095 cycles after a reset. A random power-up state still passes for an
  owed beat 1 when the counter also starts full, a chance of at most 3 in
  4,096 times that of a taken beat 0 in the random state, and a readout should
  drop a beat 1 received before any beat 0 after its own reset (interface
  specification, section 7). Four-state simulation of the RTL takes an
  unknown owed state to the quiet branch of an `if` and cannot show that
  case, and that of the netlist from unknown register values stays unknown
  at the stream ports after reset (integration notes, section 5.2; design
  review, Y4 and Y5).
- **Flow against sign-off.** On F14 the flow read FF hold about 5.5 ps above
  sign-off at the input ports, from its budget reference (picked before the
  parasitics are read) and its own extraction (run records, section 17.4).
  The fix was not applied, since release 4.2 changes only what the reset
  repair needs; F15 keeps the ECO's 14 ps hold margin, and the correlation was
  not measured again on F15.
- The model check's widest tolerance is 4.34 ps (`s_axis_tuser` setup at SS),
  and `scan_out[5]` setup at TT uses 87% of its 0.90 ps. No shift model is
  built; a top level times shift flat.
- Sign-off's DRC deck checks a draw of 113 of the die's 561 windows. On F15
  only the default draw ran (R41, R42); the seven more draws D46 to D52 ran on
  F14. The windows that no draw took were not checked.
- One held `M2` track (`g032`) was released by the router, since a pin there
  can be reached only across it; eleven groups hold no `M2` track because every
  track within 3 um crosses a macro.
- The integration notes keep some figures of F14, marked so, whose runs were
  not repeated on F15: the flow-to-sign-off correlation (K1 to K23), the
  model check's run on the unmodified view (H0), the earlier DRC draws and the
  compact outline. The metal-only fix stage (`make metal`, `make
  check-metal`) is outside the build and CI; it made release 3.1 at
  `b13a979` and stays for a later fix of F15. The timing correlation script
  `checks/correlation_timing.tcl` ran on F14 at `2abf47d`.
- `checks/liberty.py` reads a two-axis table wrongly (it indexes a number);
  no check of the project calls that branch.
- `make images` labels its pictures F12 unless `IMAGE_RUN` is given; the
  committed pictures were drawn with `IMAGE_RUN=F15`.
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
