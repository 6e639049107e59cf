# Ibiza-GNN

Ibiza-GNN is the graph neural network event classifier of a Cherenkov camera
trigger processor. It takes cleaned pixels on a 64-bit AXI4-Stream at its west
edge, builds the hexagonal-neighbor graph of each event, runs three
message-passing layers on three node lanes, and returns two int16 class scores
and a trigger bit on a 64-bit AXI4-Stream at its east edge, exactly 12,000
cycles after each event's last beat. It is one flat ASAP7 block, `ibiza_gnn`,
of 84,933 synthesized cells and 16 SRAM macros, at 709 ps (1.41 GHz) at SS.

![Routed layout, run E2](runs/images/6_final_small.png)

**Release 1.1, signed off.** Release 1.1 adds a prescaled sample trigger:
every N-th accepted event is kept whatever the classifier says, and marked, so
that the readout can measure how many good events the classifier rejects
(`doc/spec.rst`, section 6.1). The 16-bit prescale is in bits 31:16 of the
registers packet's first beat, which release 1.0 ignored, and a sampled
decision carries trigger 1 and beat 1 bit 33 (`sampled`) at 1. A configuration
written for release 1.0 with those bits not 0 samples events under 1.1. The
change reached the layout as a functional ECO on the final database of release
1.0, not as a new layout: no cell of 1.0 moved or was removed, and the pins,
pin order and outline are those of 1.0, which sign-off's frozen check
confirms. The release sign-off run R11 was made by `make signoff` in a fresh
clone of commit `fdc98a8` with an empty `build/`. It rebuilt the 1.0 layout
from its release commit, checked that its DEF is byte for byte the one that
run R6 rebuilt, ran the ECO, and ends in SIGNOFF PASS with the release bars,
29 checks passed and none failed (the lock is not applicable in a clone).
Every own check passes on the same database. The whole sign-off (R12) and the release sign-off (R13) of that
database in the working folder, where the limits are also compared with the
locked copy, end in SIGNOFF PASS. `signoff/pending` is empty. The figures
below are from R11 unless another run is named, and `runs/runs.rst`,
section 10, records the release. The commits after `fdc98a8` change documents
and records only.

What changed from release 1.0:

- RTL: `config_loader` keeps the prescale (stage, shadow and in-force copies)
  and the header count, `result_queue` a sample flag per entry, which is ORed
  into the trigger. This is the only RTL change since the freeze at
  `12eea6f`, at commit `54bc62e`.
- Specification, interface, reference model and testbench: the new field,
  bit and outcomes, and the new test `prescale`. Every 1.0 test is unchanged
  and passes. The change's review findings are in `doc/design_review.rst`,
  section 3.
- Layout: `make release-1.0` rebuilds the 1.0 database, and the ECO stages
  (`flow/eco_patch.py`, `flow/eco_function.tcl`, `flow/eco_repair.tcl`) add
  512 cells: the 69 new registers as scan flops appended to the ends of the
  nearest scan chains, 293 gates and inverters copied from the new synthesis,
  and 150 cells of the repair on routes. No 1.0 cell was resized.
- Views: all hand-off views are rebuilt, and `doc/integration.rst` gives the
  new bit, the scan chains and every figure that moved, with its run.

Release 1.0 stays buildable: `make release-1.0` extracts commit `809cd80` into
`build/release_1_0` and builds its final database there with that commit's
own Makefile and scripts. `make -C build/release_1_0 final views` then gives
its GDS and views. A checkout without commit `809cd80` stops with an error.

## Targets and results

| Target | Limit | Measured | Status |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 709 ps | setup slack +15.2 ps | met |
| Hold at FF | 0 ps, and no less than release 1.0 (+5.3 ps) | +5.3 ps | met |
| Uncertainty setup / hold | 21 / 8 ps | in `constraints/` | met |
| West input and output delay | 285 ps | in `constraints/func.sdc` | met |
| East input and output delay | 355 ps | in `constraints/func.sdc` | met |
| Modes | func, shift | both timed | met |
| Outline | 2:1, 63% start, frozen | die 328.32 x 166.32 um (54,606 um2), core 324.0 x 162.0 um, 69.8% placed | met |
| Frozen layout | placement, pins, pin order, outline of 1.0 | 0 cells moved or removed, 0 resized, 512 added, 2,245 nets rerouted | met |
| Signal layers | M1 to M7 | routing check passes | met |
| SLVT share | at most 35% | 14.3% after synthesis, 19.4% final | met |
| Static IR drop | at most 3% per rail | VDD 1.34%, VSS 1.16% | met |
| Slew, capacitance | Liberty limits | electrical check passes | met |
| Clock skew, insertion at SS | 35 ps from the mean, 400 ps | 280.4 to 317.8 ps, mean 295.0 ps | met |
| Power, sustained workload at TT | reported | 155.0 mW (estimate, typical SRAM views) | reported |
| Sustained rate | at most 23,500 cycles/event | 8,634 | met |
| Latency x lanes | at most 36,000 | 12,000 x 3 = 36,000 | met |
| Conflict-free gather | at most 5 edges | 5 | met |
| Coverage lines / branches | 90% | 99.6% / 99.2% | met |
| Mutants all / control | 85% / 70% | 86.7% / 100% | met |
| Router DRC | 0 | 0 | met |
| KLayout DRC, LVS | clean | pass | met |
| Equivalence, ECO netlist to the 1.1 RTL | proved | proved by sign-off and by the own check | met |
| Scan shift through 16 chains | pass | pass, 997 to 1,037 flops each | met |
| Register slots | within 2.0 um | 8,488 registers, 0.000 um | met |
| Hand-off constraints | port slacks as the source | equal in both modes at SS, TT and FF | met |

## Hand-off views

`make final views` builds the hand-off views under `build/flow/` from a
clean checkout, the release 1.0 rebuild and the ECO included, in about
14 minutes at eight threads (R10). They are:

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
four-state, random-start, spacing and unit simulations, the rebuild of the
release 1.0 layout and the ECO stages, a gate on the ECO database, the
floorplan, SLVT, slot and own-check cases, equivalence and the scan shift
simulation. The early sign-off of the placed DEF ran in CI for release 1.0
and is not repeated, because the ECO keeps that placement. In a fresh clone
with an empty HOME it passed in 17.0 minutes at eight threads (commit
`fdc98a8`).

`make signoff` builds the layout and views from the checkout, then runs the
sign-off command with the release bars and every own check. It took 40
minutes for R10 and 44 for R11, and runs outside CI.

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
- Sign-off's DRC deck checks a draw of 113 of the die's 561 windows. Seven
  more draws (seeds 11 to 17) passed on the release 1.0 layout only, and were
  not repeated on release 1.1. The windows that no draw took were not
  checked.
- The four surviving mutants are equivalent at the ports, as
  `runs/mutants.rst` gives for each. No bench run can detect them. The
  default draw took no mutant in the new logic. Three further draws took
  three there, and the `prescale` test caught each.
- The scan shift is simulated without cell delays. Shift-mode timing is
  covered by sign-off's shift mode.
- Five cells of release 1.0 (the old D-input gates of the four queue trigger
  registers and of `m_axis_tdata[33]`) drive nothing after the ECO. They stay
  because the frozen placement allows no removal.
- 14 of the 512 new cells are SLVT: one gate and 13 buffers that the repair on
  routes chose on paths that missed without them.
- The layout holds no spare cells, so a later fix needs base layers.
- The global route's overflow over its adjusted capacity grew from 1,955 to
  3,401 tracks with the ECO's new wires (`runs/congestion.rst`, section 7).
  Detailed routing is clean, but whether every such gcell kept a free
  physical track was not computed.
- The hand-off constraints' reference register differs from the one that
  sign-off picks on its own extraction, so their port slacks equal the
  source's only under the hand-off SPEF.
