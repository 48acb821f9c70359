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

All figures come from one `make signoff` on a clean checkout of commit `1c0852f`: the flow
to GDS and the metal-only ECO of release 1.1, the whole sign-off run of each release, which
both ended **SIGNOFF PASS**, and the project's own checks on the same final netlist (records
[runs/metal_eco.rst](runs/metal_eco.rst) and [runs/signoff_run.rst](runs/signoff_run.rst),
figures in [runs/signoff.csv](runs/signoff.csv)). The ECO changes no cell and no wire below
M9, so both releases read the same figures but for the static drop. The SRAM macros have only typical timing and
power views, so every figure that touches them is an estimate.

| target | specification | measured | state |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 850 MHz (1.176 ns), 35 ps uncertainty | +75.8 ps worst slack, both modes | met |
| hold at FF | 8 ps uncertainty, 0 ps external minimum delay | +5.1 ps worst slack, both modes | met |
| register clock | 200 MHz, asynchronous | met in both modes | met |
| slew, capacitance | 320 ps, Liberty limits | 0 pins over at every corner (worst 281 ps at SS) | met |
| port budgets, drive and load | as the locked limits give them | sdc, constrained and clocks checks pass; port skew 10.6 ps of 58.8 | met |
| static IR drop | at most 3% per rail, 3 mW per SRAM, fed at the strap ends | 1.0: 1.53% VDD (10.7 mV), 1.57% VSS (11.0 mV); 1.1: 1.52%, 1.57% | met |
| DRC | the kit's deck | 0 judged markers on every draw; on 1.1, 14 draws judged 218 of 273 windows, 30 of the 42 on the changed edges | met where judged |
| routing, grid, LVS | no marker, every supply pin connected | pass | met |
| scan | 8 chains, shift at 100 MHz | 8 chains of 1,548 flops, shift simulated through each | met |
| apply throughput | 64/lanes cycles per 8x8 block | 16 cycles at 4 lanes | met |
| inversion | at most 400 cycles per 8x8 block at four lanes | 326 cycles | met |
| size | about 50,000 cells | 42,460 synthesized, 52,084 placed without fill and taps | met |
| outline | frozen at 465 rows by 3,721 sites (25,228 um2) | 200.934 x 125.55 um, 54.4% at the floorplan, 57.8% final | met |
| SLVT share | at most 35% of cells | 0.0% | met |
| idle power | at most 15% of full load | 1.803 mW, 13.3% of 13.587 mW | met |
| quarter-rate power | at most 40% of full load | 4.894 mW, 36.0% | met |
| equivalence, crossings, gate-level simulation, coverage, mutants | pass | pass; 100% lines, 99.5% branches, 30 of 30 mutants | met |
| 1.1 supply pins and outline (own checks) | every shape, pin and blockage inside the die; pins exactly the contract's straps | pins: 33 M9 straps per net in DEF and LEF; no signal shape, pin or strap wire outside; row-edge rails, their 45 via stacks and edge-row cells reach up to 40 nm past the north and south edges | pins met; outline open at the row edges |
| 1.1 timing models | every arc as routed timing, within about 1 ps | within 0.8 ps at SS, TT and FF, read as a late and early pair with no further derate | met |
| 1.1 frozen layout | only M9 and the supply pins change | 24 of 24 items; 0 cells added, removed, resized or moved; 2 nets rerouted (VDD, VSS) | met |

The floorplan above is of this layout: the inverse store flush with the south edge in the
middle, the working queue split into a pair at the south edge and a pair at the north edge of
the west column, and the pass-through flops fenced at the side edges. The drop map is
[runs/drop_map.png](runs/drop_map.png).


## What is closed and what is open

Both releases are signed off: each whole sign-off run passed, and the project's own checks
passed. The one row of [signoff/pending](signoff/pending) is the project's own strict outline
check of the 1.1 views, which stays open at the row edges (see Release 1.1). A queue
macro's clock gate held open, which changes only power, now fails the testbench: the macro
model judges every clock edge against its enable, and sign-off plants that fault
(`tests/faults/queue_gate_open.patch`) and sees the bench fail on it. The static drop
was closed at its cause. The queue's current reached it only along the M9 straps from the
die edges, so the queue pairs now stand at opposite edges and no strap carries two macros'
current, and the queue macros' read and write clocks are gated by their requests, since the
macro model draws its clock-pin energy on every edge (8.0% to 1.5%). The slew misses came
from wires sent round global-route overflow over the store field, where the stacks of the
macro grid took a large share of M6: each store M4 supply pin now keeps one stack, which
took the overflow from 5,286 to 800 tracks and left no slew miss after routing. The trials
are in [runs/grid_trials.rst](runs/grid_trials.rst), and the review of the grid plan, with
its cases and fixes, in [doc/design_review.rst](doc/design_review.rst).

The RTL is frozen except for the queue clock gates of commit `21c63d1`; the die and core are
fixed at 200.934 x 125.55 um (465 rows by 3,721 sites).

Known weaknesses: hold at the fast corner is thin (+5.1 ps in sign-off; the flow keeps 8 ps
on its own extraction, which reads about 7 ps more than sign-off), with 1,151 hold buffers,
1,018 of them on input-port paths (1.1% of the cell area, under 0.1% of the power). The kit's
DRC deck judges a draw of 55 of the 273 windows; on the 1.1 layout 14 draws judged 218, and 12
of the 42 windows along the north and south edges, where the ECO changed the straps, were
never drawn (listed in [runs/metal_eco.rst](runs/metal_eco.rst)). Equivalence is proved on a
copy of the netlist in which every QN-only flop is turned to store its data as the RTL does,
and the copy's fidelity rests on the cell functions and that script. The mutants of this run
were all caught; the 13 survivors at seeds 1 to 3 change power, timing that the specification
leaves free, or outputs that it leaves undefined, and none changes a defined value at a port
([runs/mutants.rst](runs/mutants.rst)); two of them show only in builds with other lane
counts, which the bench cannot build. The frozen-layout check of sign-off compares signal
pins only and reported no change for the supply pins, which the ECO did change, so the own
supply-pin check holds them. The rails, via stacks and edge-row cells that straddle the north
and south edges are described under Release 1.1.

## Release 1.1

Release 1.1 is the layout of release 1.0 after a metal-only ECO, so a tile that has placed
1.0 keeps its placement (record [runs/metal_eco.rst](runs/metal_eco.rst)). It mends three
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

What the ECO could not change: the die equals the core, so the supply rails of the first and
last rows are centred on the south and north edges, and so are the 45 via stacks that join
the M9 straps to them and are those rails' only feed. They reach 9 nm (M1, M2) to 40 nm (the
M9 landing of the top via) past the edges, and the edge rows' kit cells reach 33 nm past them
on base layers. The own outline check allows exactly these two classes and counts them;
`make check-outline-strict` fails on them and stands open in [signoff/pending](signoff/pending).
Only a die margin of at least 0.04 um at both edges, a new outline, would bring them inside.
The integration notes say how an abutting block must meet those edges, and how the tile moves
from 1.0 to 1.1 views ([doc/integration.rst](doc/integration.rst)).

## Release 1.0

Release 1.0 is the layout built from commit `3ed1633`: the RTL of the frozen block with the
queue clock gates, the split working queue and the thinned store stacks. `signoff run
signoff/bjp.toml --release` on that layout ended **SIGNOFF PASS** with the release bars (30
checks passed, including the record check of all 28 figures against
[runs/signoff.csv](runs/signoff.csv)), and a second `make signoff` from a clean checkout of
`82b245b` gave the same final DEF and netlist, the same sign-off verdict and the same figures.
The hand-off package comes from that second run (record [runs/handoff.rst](runs/handoff.rst)):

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
the functional sign-off (lock, design, bench and mutants), the flow through global placement
with its stops on unconstrained endpoints, unmatched constraints, illegal macros and open
supply pins, equivalence of that netlist with the RTL, the early sign-off run on the placed
DEF and the floorplan check.

`make signoff` rebuilds the block from a clean checkout to GDS and the timing views
(`make backend`), applies the metal-only ECO of release 1.1 to a copy of the final database
(`make metal_eco metal_eco_views`), writes the feed points of the drop analysis from each
release's DEF (`make power-sources power-sources-eco`), runs the whole sign-off of release
1.0 (`signoff/bjp.toml`) and then of release 1.1 (`signoff/bjp_eco.toml`) in both modes at
the slow, typical and fast corners and records their figures in `runs/signoff.csv`. Beside
them it runs the project's own checks (`make checks`): scan shift through every chain, the
four-state check that no control output is unknown after reset, the idle and quarter-rate
power ratios, the SLVT share, the utilisation, and the 1.1 views against the die and the
supply contract (`make check-views`). It ends by building both hand-off packages (`make
handoff` for 1.0, `make handoff-eco` for 1.1). Each step runs even when an earlier one fails,
and the target fails if any did. The block is one flat level, so flat timing across a
hierarchy does not apply. `make pictures` draws the floorplan and the drop map of `runs/`,
`make report-region-density` the densities of the floorplan's regions, and
`scripts/drc_windows.py` lists the windows that the deck's draws judged.

The flow needs these installed tools:

* `signoff`, the project's sign-off command, configured in `signoff/bjp.toml` (release 1.0)
  and `signoff/bjp_eco.toml` (release 1.1), which share `signoff/bjp_common.toml` and the
  locked limits in `signoff/bjp.limits.toml`,
* the synthesis, layout, simulation and equivalence tools named in [tools/](tools/README.rst),
* OpenROAD and OpenSTA (pictures, reports, power), KLayout with its Python module (GDS merge),
  Verilator, Python 3, and the ASAP7 platform of the OpenROAD flow scripts under `$FLOW_HOME`.

The build folder is `build/`. Stages rerun only when the content of their inputs changes.
