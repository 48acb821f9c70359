# Dentex-BJP

Dentex-BJP is the block-Jacobi preconditioner of one tile of a batched sparse-solver
accelerator. It takes a sparse matrix as a CSR stream, keeps the diagonal blocks of 1 to 8
rows, inverts each block by Gauss-Jordan elimination with partial pivoting on four shared
FP32 FMA lanes, and multiplies every inverse by the residual on each solver iteration. It is
one flat block on ASAP7 at 850 MHz with fine-grained clock gating, about 50,000 cells and
eight SRAM macros, and it carries the tile's 528-bit memory return bus across its outline on
two flop stages.

![floorplan](runs/floorplan.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/design_review.rst](doc/design_review.rst)
keeps the review table. The run records are in [runs/](runs/).

## Targets and results

All figures come from one `make signoff` on a clean checkout of commit `1aca527` (release
1.2): the flow to GDS and the hand-off views, the whole sign-off run, which ended **SIGNOFF
PASS** (29 checks), the project's own checks on the same final netlist and the hand-off
package (71 minutes, exit 0). `signoff run signoff/bjp.toml --release` on that layout then
ended **SIGNOFF PASS** with the release bars, 30 checks (records [runs/core_inset.rst](runs/core_inset.rst),
[runs/handoff.rst](runs/handoff.rst) and [runs/runs.rst](runs/runs.rst), figures in
[runs/signoff.csv](runs/signoff.csv)). The SRAM macros have only typical timing and power
views, so every figure that touches them is an estimate. Release 1.0's figure stands beside
each where it differs.

| target | specification | measured | state |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 850 MHz (1.176 ns), 35 ps uncertainty | +53.0 ps worst slack, both modes (1.0: +75.8 ps) | met |
| hold at FF | 8 ps uncertainty, 0 ps external minimum delay | +10.3 ps worst slack, both modes; +12.0 ps at an input port (1.0: +5.1 ps) | met |
| register clock | 200 MHz, asynchronous | met in both modes | met |
| slew, capacitance | 320 ps, Liberty limits | 0 pins over at every corner | met |
| port budgets, drive and load | as the locked limits give them | sdc, constrained and clocks checks pass; port skew 15.3 ps | met |
| static IR drop | at most 3% per rail, 3 mW per SRAM, fed at the strap ends | 1.55% VDD (10.9 mV), 1.59% VSS (11.1 mV) (1.0: 1.53%, 1.57%) | met |
| DRC | the kit's deck | 0 judged markers on each of 13 draws, which judged 220 of 273 windows, 32 of the 42 along the north and south edges ([runs/core_inset.rst](runs/core_inset.rst)) | met where judged |
| routing, grid, LVS | no marker, every supply pin connected | pass | met |
| scan | 8 chains, shift at 100 MHz | 8 chains of 1,548 flops, shift simulated through each | met |
| apply throughput | 64/lanes cycles per 8x8 block | 16 cycles at 4 lanes (32 at 2 lanes, 8 at 8 lanes in the lane runs) | met |
| inversion | at most 400 cycles per 8x8 block at four lanes | 326 cycles | met |
| size | about 50,000 cells | 42,460 synthesized, 52,375 placed without fill and taps | met |
| outline | frozen at 465 rows by 3,721 sites (25,228 um2) | die 200.934 x 125.55 um, core 463 rows inside it; 54.7% at the floorplan, 58.2% final | met |
| SLVT share | at most 35% of cells | 0.0% | met |
| idle power | at most 15% of full load | 1.434 mW, 10.7% of 13.345 mW (1.0: 13.3%) | met |
| quarter-rate power | at most 40% of full load | 4.557 mW, 34.1% (1.0: 36.0%) | met |
| equivalence, crossings, gate-level simulation, coverage, mutants, faults | pass | pass; 100% lines, 99.5% branches, 30 of 30 mutants of this run's draw, 6 of 6 planted faults caught | met |
| views inside the die (own check) | every shape, pin and blockage inside the die | DEF, LEF and GDS: no shape outside, strict | met |
| supply pins (own check) | exactly the contract's straps | 33 M9 straps per net in DEF and LEF, y 0 to 125.55 um | met |
| pins as in 1.1 (own check) | die, ports, signal pins and order, supply pins | all 1,672 pins (1,736 shapes) equal to the table of the 1.1 DEF, in DEF and LEF | met |
| timing models | every arc as routed timing, within about 1 ps | within 0.8 ps at SS, TT and FF, read as a late and early pair with no further derate | met |

The floorplan above is of this layout: the inverse store on the core's south edge in the
middle, the working queue split into a pair at the south edge and a pair at the north edge of
the west column, and the pass-through flops fenced at the side edges. The core stands one row
inside the die at the north and south edges. The drop map is
[runs/drop_map.png](runs/drop_map.png).


## What is closed and what is open

Release 1.2 is signed off: the whole sign-off run passed, the release run passed, and the
project's own checks passed, the strict outline check of the views among them.
[signoff/pending](signoff/pending) is empty. The setup loss against 1.0 (+53.0 against
+75.8 ps) is one port path, from `residual_valid` on the north edge through the apply unit's
block-boundary logic to its ready register, whose data path came out 67 ps longer on the new
placement; the lanes read +72.5 ps as before (see [runs/core_inset.rst](runs/core_inset.rst)).
A queue macro's clock gate held open, which changes only power, fails the testbench, since the
macro model judges every clock edge against its enable. The lane stages, the queue's read-data
gates and every gated clock edge are held by checks bound into the RTL in the testbench runs at
2, 4 and 8 lanes (`make test-lanes`, in CI), and sign-off plants six faults, each of which
must be caught ([runs/mutants.rst](runs/mutants.rst)). The static drop was closed at its cause
in release 1.0 ([runs/grid_trials.rst](runs/grid_trials.rst)): the queue pairs stand at opposite
edges, so no strap carries two macros' current, and the queue macros' clocks are gated by their
requests.

The RTL is frozen except for the queue clock gates of commit `21c63d1` and the lane-count
define of commit `1aca527`, which changes nothing at four lanes; the die is fixed at
200.934 x 125.55 um (465 rows by 3,721 sites), and the core is 463 rows inside it.

Known weaknesses: hold at the fast corner is thin (+10.3 ps in sign-off), with 1,322 hold
buffers. The kit's DRC deck judges a draw of 55 of the 273 windows; 13 draws on this layout judged
220, and 10 of the 42 windows along the north and south edges were never drawn (over the
store and north queue macros and the sparse south end of the east column), as on 1.1's layout
([runs/core_inset.rst](runs/core_inset.rst)).
Equivalence is proved on a copy of the netlist in which every QN-only flop is turned to store
its data as the RTL does, and the copy's fidelity rests on the cell functions and that script.
At seeds 1 to 3 the sign-off's mutant check still leaves 13 survivors, because it simulates a
flattened netlist and sees only ports and macro pins; the lane runs catch five of them, and the
other eight change power, timing that the specification leaves free, or outputs that it leaves
undefined ([runs/mutants.rst](runs/mutants.rst)). Line 420 of the apply unit survives at every
lane count, since its group index never exceeds the last group.

## Release 1.2

Release 1.2 moves the core one row inside the unchanged die at the north and south edges, so
that every shape, pin and blockage of the block lies inside its die and no rail is shared
across an edge, which the tile asked for. The rails of 1.1's first and last rows, the 45 via
stacks on them and the kit cells of those rows reached up to 40 nm past the edges, and no
metal-only change could move them. The die, ports, signal pins, supply contract, RTL,
constraints and limits are unchanged, so the tile keeps its placement of the block and its
routes to it. The flow now writes everything that 1.1 needed an ECO for: M9 straps from die
edge to die edge, supply pins that are the straps alone, an abstract whose size is the die, and
a late and early timing model per corner with the block's derates. The signal pins come from a
table generated from the 1.1 DEF (`flow/pins.tsv`). The change was reviewed before its first
run (cases E1 to E14 in [doc/design_review.rst](doc/design_review.rst)), which found that the
rows had to be flipped to keep every rail's net.

One `make signoff` on a clean checkout of commit `1aca527` ended **SIGNOFF PASS** (29 checks)
with every own check passing and the package built, and `signoff run signoff/bjp.toml
--release` on that layout ended **SIGNOFF PASS** with the release bars (30 checks passed,
including the record check of all 28 figures against [runs/signoff.csv](runs/signoff.csv), 50
minutes). The package comes from that clean run:

| file in `build/handoff/` | made from |
|---|---|
| `bjp.gds` | the final DEF merged with the kit's cell layouts (`scripts/merge_gds.py`) |
| `bjp.lef` | the final database, written in the slow corner's view session (`flow/handoff.tcl`), size and blockages on the die |
| `bjp.v`, `scan_chains.txt` | the final netlist, and its chains traced and checked against the stitching log |
| `bjp_SS_late.lib`, `bjp_SS_early.lib`, and the same for TT and FF | each corner's view session on the final database, with the block's derates put into the delay arcs (`scripts/handoff_models.py`) |
| `bjp_SS.spef`, `bjp_TT.spef`, `bjp_FF.spef` | the same sessions' extraction of the routed database |
| `bjp_func_*.sdc`, `bjp_shift_*.sdc` | the constraints as the timer read them, written out and re-read alone (`scripts/handoff_sdc.tcl`) |
| `power.txt` | the idle, quarter-rate and workload runs' activity on the final netlist (`scripts/handoff_power.tcl`) |
| `liberty_check.txt` | the model pairs, read as the tile reads them, against flat timing of the routed database, failing on any arc more than 1 ps apart (`scripts/handoff_liberty_check.py`) |
| `manifest.txt` | checksums and the commit (`scripts/handoff_manifest.py`) |

The integration notes say how the north and south edges now meet a neighbour and how the tile
moves from 1.1 to 1.2 views ([doc/integration.rst](doc/integration.rst)).

## Release 1.1

Release 1.1 is the layout of release 1.0 after a metal-only ECO, so a tile that has placed
1.0 keeps its placement (record [runs/metal_eco.rst](runs/metal_eco.rst)). It rebuilds from
its own commit: `git checkout 1c0852f && make signoff` builds 1.0, applies the ECO, signs off
both and leaves the 1.1 package in `build/handoff_1.1/`. The ECO's files named below exist at
that commit; the head builds release 1.2 alone. Its figures stay in
[runs/signoff.csv](runs/signoff.csv) under the name `bjp-eco`. It mends three
faults of the 1.0 hand-off views. The M9 supply straps reached up to 40 nm past the north and
south edges, and now end on them. The supply pins of the DEF and LEF also held 18 nm squares
on M1 and M2 at the row-rail ends, and are now the 66 contracted M9 straps alone. The timing
models left the block's derates out of their clock-to-output arcs (up to 36 ps optimistic),
and are now a late and an early model for each corner with the derates inside, which agree
with the routed timing within 0.8 ps on every arc when read with `-max` and `-min` and not
derated again. The ECO is `eco/metal_eco.tcl`, applied by make to a copy of the 1.0 final
database in `build/metal_eco/`. Its sign-off configuration, `signoff/bjp_eco.toml`, holds the
cells, places, netlist, clock tree, pins, outline and every wire and via from M1 to M8 to the
1.0 database (24 items, no cell added, removed, resized or moved, two nets rerouted: VDD and
VSS).

One `make signoff` on a clean checkout of commit `1c0852f` built 1.0 again (the same final
DEF and netlist), applied the ECO, and ended **SIGNOFF PASS** for both configurations
(`bjp`, 29 checks; `bjp-eco`, 30 checks with the frozen layout), with the own checks passed and
both hand-off packages built (131 minutes, exit 0). `signoff run signoff/bjp_eco.toml
--release` on that ECO layout then ended **SIGNOFF PASS** with the release bars (31 checks
passed, including the record check of all 28 figures against
[runs/signoff.csv](runs/signoff.csv)). The package of 1.1 comes from that clean run (records
[runs/metal_eco.rst](runs/metal_eco.rst) and [runs/handoff.rst](runs/handoff.rst)):

| file in `build/handoff_1.1/` | made from |
|---|---|
| `bjp.gds` | the ECO's DEF merged with the kit's cell layouts (`scripts/merge_gds.py`) |
| `bjp.lef` | the ECO's database, written in the slow corner's view session, with each layer's blockage cut back to the die and that layer's own shapes (`eco/abstract_blockages.py`) |
| `bjp.v`, `scan_chains.txt` | the ECO's netlist, equal to 1.0's, and its chains |
| `bjp_SS_late.lib`, `bjp_SS_early.lib`, and the same for TT and FF | each corner's view session on the ECO's database, with the block's derates put into the delay arcs (`scripts/handoff_models.py`) |
| `bjp_SS.spef`, `bjp_TT.spef`, `bjp_FF.spef` | the same sessions' extraction |
| `bjp_func_*.sdc`, `bjp_shift_*.sdc` | the constraints as the timer read them, written out and re-read alone |
| `power.txt` | the idle, quarter-rate and workload runs' activity on the netlist |
| `liberty_check.txt` | the model pairs, read as the tile reads them, against flat timing of the ECO's database, failing on any arc more than 1 ps apart |
| `manifest.txt` | checksums and the commit |

What the ECO could not change (and release 1.2 does): the die equals the core, so the supply rails of the first and
last rows are centred on the south and north edges, and so are the 45 via stacks that join
the M9 straps to them and are those rails' only feed. They reach 9 nm (M1, M2) to 40 nm (the
M9 landing of the top via) past the edges, and the edge rows' kit cells reach 33 nm past them
on base layers. The own outline check allows exactly these two classes and counts them;
`make check-outline-strict` failed on them and stood open in the pending list of that
release. The integration notes say how the tile moves from 1.0 to 1.1 views
([doc/integration.rst](doc/integration.rst)).

## Release 1.0

Release 1.0 is the layout built from commit `3ed1633`: the RTL of the frozen block with the
queue clock gates, the split working queue and the thinned store stacks. `signoff run
signoff/bjp.toml --release` on that layout ended **SIGNOFF PASS** with the release bars (30
checks passed, including the record check of all 28 figures against
[runs/signoff.csv](runs/signoff.csv)), and a second `make signoff` from a clean checkout of
`82b245b` gave the same final DEF and netlist, the same sign-off verdict and the same figures.
It rebuilds with `git checkout 82b245b && make signoff`. The hand-off package comes from that
second run (record [runs/handoff.rst](runs/handoff.rst)):

| file in `build/handoff/` | made from |
|---|---|
| `bjp.gds` | the final DEF merged with the kit's cell layouts (`scripts/merge_gds.py`) |
| `bjp.lef` | the final database, written in the slow corner's view session (`flow/handoff.tcl`) |
| `bjp.v`, `scan_chains.txt` | the final netlist, and its chains traced and checked against the stitching log |
| `bjp_SS.lib`, `bjp_TT.lib`, `bjp_FF.lib` | one view session for each corner on the final database (`flow/handoff.tcl`) |
| `bjp_SS.spef`, `bjp_TT.spef`, `bjp_FF.spef` | the same sessions' extraction of the routed database |
| `bjp_func_*.sdc`, `bjp_shift_*.sdc` | the constraints as the timer read them, written out and re-read alone (`scripts/handoff_sdc.tcl`) |
| `power.txt` | the idle, quarter-rate and workload runs' activity on the final netlist (`scripts/handoff_power.tcl`) |
| `liberty_check.txt` | the models against flat timing of the routed database (`scripts/handoff_liberty_check.py`) |
| `manifest.txt` | checksums and the commit (`scripts/handoff_manifest.py`) |

The integration notes for the tile are [doc/integration.rst](doc/integration.rst).


## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the reference model's self-check,
the functional sign-off (lock, design, bench and mutants), the testbench runs at 2, 4 and 8
lanes with the clock-gating checks (`make test-lanes`), the flow through global placement with
its stops on unconstrained endpoints, unmatched constraints, illegal macros and open supply
pins, equivalence of that netlist with the RTL, the early sign-off run on the placed DEF and
the floorplan check.

`make signoff` rebuilds the block from a clean checkout to GDS and the timing views
(`make backend`), writes the feed points of the drop analysis from the final DEF (`make
power-sources`), runs the whole sign-off (`signoff/bjp.toml`) in both modes at the slow,
typical and fast corners and records its figures in `runs/signoff.csv`. Beside it it runs the
project's own checks (`make checks`): scan shift through every chain, the four-state check
that no control output is unknown after reset, the idle and quarter-rate power ratios, the
SLVT share, the utilisation, and the views against the die, the supply contract and the 1.1
pin table (`make check-views`). It ends by building the hand-off package (`make handoff`).
Each step runs even when an earlier one fails, and the target fails if any did. The block is
one flat level, so flat timing across a hierarchy does not apply. `make pictures` draws the
floorplan and the drop map of `runs/`, `make report-region-density` the densities of the
floorplan's regions, and `scripts/drc_windows.py` lists the windows that the deck's draws
judged.

The flow needs these installed tools:

* `signoff`, the project's sign-off command, configured in `signoff/bjp.toml` with
  `signoff/bjp_common.toml` and the locked limits in `signoff/bjp.limits.toml`,
* the synthesis, layout, simulation and equivalence tools named in [tools/](tools/README.rst),
* OpenROAD and OpenSTA (pictures, reports, power), KLayout with its Python module (GDS merge),
  Verilator, Python 3, and the ASAP7 platform of the OpenROAD flow scripts under `$FLOW_HOME`.

The build folder is `build/`. Stages rerun only when the content of their inputs changes.
