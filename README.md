# Dentex-BJP

Dentex-BJP is the block-Jacobi preconditioner of one tile of a batched sparse-solver
accelerator. It takes a sparse matrix as a CSR stream, keeps the diagonal blocks of 1 to 8
rows, inverts each block by Gauss-Jordan elimination with partial pivoting on four shared
FP32 FMA lanes, and multiplies every inverse by the residual on each solver iteration. It is
one flat block on ASAP7, closed at 1 GHz and signed off at both 1 GHz and 850 MHz on one layout,
with fine-grained clock gating, about 50,000 cells and
eight SRAM macros, and it carries the tile's 528-bit memory return bus across its outline on
two flop stages.

![floorplan](runs/floorplan.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/design_review.rst](doc/design_review.rst)
keeps the review table. The run records are in [runs/](runs/).

## Targets and results

Release 2.0.1 is the layout of 2.0 with its hand-off completed: the timing models are written
again and pass the package's own model check at every corner, and `make signoff` ends without
error. The RTL, the constraints, the floorplan and the layout flow are those of 2.0. All figures
come from one `make signoff` on a clean checkout of commit `d379688`: the flow to GDS and
the hand-off views, the whole sign-off run of each grade on the same layout
(`signoff/bjp_1ghz.toml` and `signoff/bjp.toml`), the project's own checks at both frequencies
on the same final netlist and the hand-off package with the constraints and power of both
grades (172 minutes, exit 0). Both sign-off runs ended **SIGNOFF PASS**
(28 checks each: the lock check found no locked copy of the limits beside the clean
checkout and did not apply), every own check
passed at both grades, and the package is complete with its
model check and manifest (28 files). The layout is 2.0's (checksums below). The release runs of both configurations on this layout then ended **SIGNOFF PASS** with the release bars (30 checks each, record 28 of 28). Records:
[runs/handoff.rst](runs/handoff.rst) (Package of release 2.0.1),
[runs/grade_1ghz.rst](runs/grade_1ghz.rst), [runs/runs.rst](runs/runs.rst), figures in
[runs/signoff.csv](runs/signoff.csv). The SRAM macros have only typical timing and power
views, so every figure that touches them is an estimate. Release 1.2 (850 MHz, commit
`1aca527`) stands beside each figure; the layout figures of 2.0.1 are those of 2.0.

| target | limit | 2.0.1 at 1 GHz | 2.0.1 at 850 MHz | 1.2 at 850 MHz | state |
|---|---|---|---|---|---|
| setup at SS 0.63 V 100 C | 1.0 ns / 1.176 ns, 35 ps uncertainty | +53.3 ps (FMA stage 1) | +162.6 ps (a pass-through input) | +53.0 ps | met |
| hold at FF | 8 ps uncertainty, 0 ps external minimum delay | +9.4 ps (a pass-through input) | +9.4 ps | +10.3 ps | met |
| register clock, scan shift | 200 MHz, 100 MHz | met in both modes | met in both modes | met | met |
| slew, capacitance | 320 ps, Liberty limits | 0 pins over at every corner | 0 pins over | 0 pins over | met |
| port budgets, drive and load | locked limits of each grade (451/400/549 ps at 1 GHz, 530/470/645 ps at 850 MHz) | sdc, constrained and clocks pass; port skew 26.8 ps (at most 50) | port skew 26.8 ps (at most 58.8) | port skew 15.3 ps | met |
| gating enables ahead of their clock gates | timed at every corner | met; worst port-driven enable +114 ps (flow) | met | met | met |
| static IR drop | at most 3% per rail, fed at the strap ends | 1.82% VDD, 1.86% VSS at 3.53 mW a macro | 1.55%, 1.59% at 3.0 mW | 1.55%, 1.59% | met |
| DRC | the kit's deck | 0 judged markers on the sign-off draw and twelve seed draws (221 of 273 windows judged in all, 14 of 21 on the south edge and 19 of 21 on the north edge) | same layout | 0 judged, 220 of 273 windows | met where judged |
| routing, grid, LVS, antenna | no marker; the kit has no antenna rules | pass | pass | pass | met |
| scan | 8 chains, shift at 100 MHz | 8 chains of 1,548 flops, shift simulated through each | same netlist | same | met |
| apply throughput | 64/lanes cycles per 8x8 block | 16 cycles at 4 lanes (32 at 2, 8 at 8 in the lane runs) | 16 | 16 | met |
| inversion | at most 400 cycles per 8x8 block at four lanes | 326 cycles | 326 | 326 | met |
| size | about 50,000 cells | 43,303 synthesized, 52,777 placed without fill and taps | same | 42,460, 52,375 | met |
| outline and pins | 465 rows by 3,721 sites (25,228 um2), pins of 1.2 | unchanged; `make check-pins` and `make check-views` pass | same | same | met |
| utilisation | (the floorplan's) | 58.2% final | same | 58.2% | met |
| SLVT share | at most 35% of cells | 0.0%; RVT 40,434, LVT 12,343 cells | same | 0.0%; RVT 49,348, LVT 3,027 | met |
| idle power | at most 15% of full load | 1.708 mW, 10.8% of 15.878 mW | 1.457 mW, 10.8% of 13.507 mW | 10.7% | met |
| quarter-rate power | at most 40% of full load | 5.686 mW, 35.8% | 4.634 mW, 34.3% | 34.1% | met |
| equivalence, crossings, gate-level simulation, coverage, mutants, faults | pass | pass; 100% lines, 99.5% branches, 30 of 30 mutants of this run's draw, 6 of 6 planted faults caught | pass, the same figures (bench at 1.176 ns) | pass | met |
| hold buffers | (reported) | 1,360 | same | 1,322 | |
| timing models (own check) | every arc as routed timing, within 1 ps, each edge of the data | 2.0.1: +0.769 ps at SS, +0.659 ps at TT, +0.482 ps at FF (pass); 2.0's models, judged per edge: +8.779, +6.322 and +2.651 ps (as 2.0's check judged them: +0.766, +1.415 and +0.763 ps) | same models | within 0.8 ps (each port's worse edge only) | met |

The floorplan above is of this layout: the inverse store on the core's south edge in the
middle, the working queue split into a pair at the south edge and a pair at the north edge of
the west column, and the pass-through flops fenced at the side edges, with the core one row
inside the die at the north and south edges, all as in 1.2. The drop map at 1 GHz is
[runs/drop_map.png](runs/drop_map.png).


## What is closed and what is open

Release 2.0.1 is signed off at both grades: both whole sign-off runs ended SIGNOFF PASS, every
own check passed at both frequencies, and the hand-off package is complete. The hand-off's own
check of the timing models, which failed in 2.0 on the TT hold arc of `residual_valid`
(1.415 ps over the routed block against a 1 ps bar), now passes at every corner. The cause was
the layout tool that writes the models: it times the inputs of a gate that carry one signal as
switching together and shortens the gate's early delay (6.27 ps on the apply unit's AOI321 into
`input_active`), where sign-off's timer times them one by one. The models are now
written the way sign-off times. The check now also judges the rising and the falling edge of
every port apart: judged so, 2.0's models were off at every corner, by up to 8.8 ps on the
falling-data hold of `result_ready` at SS, on the safe side, which the old check, taking each
port's worse edge only, could not see. It is seen to fail on every run, on a copy of the TT
model with one hold arc moved by 2 ps ([runs/handoff.rst](runs/handoff.rst), Package of release
2.0.1). The clean run rebuilt 2.0's layout: its DEF, netlist, LEF and SPEF are byte for byte 2.0's, and its GDS differs only in the write dates that each GDS record carries. [signoff/pending](signoff/pending) is empty.

2.0 closed 1 GHz with RVT and LVT cells and no SLVT: the first trial, with the 1.2
floorplan and RTL, already passed sign-off's timing at 1 GHz (+39.4 ps), and a trial with
SLVT allowed gained about 16 ps for 7% SLVT cells, so SLVT was left out; the flow prints the
cells of each flavour after every stage and stops above 35% SLVT. Two changes followed, each
from a report:

* `residual_valid` reached the apply unit's ready flop through eight cells of the input-parse
  next state (493.5 ps of data path in 1.2). The ready flop's next value is now formed from
  registered state for both values of the port, which only selects between them; the two arms
  are kept nets, since synthesis folded them back. The path is now 209 ps from the pin.
* With both corners loaded the flow took the port delays' reference register from a compromise
  between the corners, 10 to 12 ps later at FF than sign-off's, so a layout passed hold in the
  flow and missed by 0.6 ps at sign-off on 11 pass-through inputs. The flow now moves the
  minimum input delays by that gap before each hold repair.

The review of the grade ([doc/design_review.rst](doc/design_review.rst), F1 to F9) found the
port-driven and cross-unit clock-gate enables missing from the specification's list of
same-cycle enables (they keep about 250 ps from the pin at 1 GHz and close at both grades),
the port reference above, and stale text; each is fixed in the specification, the integration
notes or the flow. F10 is the model check's miss above, with its fix.

Known weaknesses: hold at the fast corner is thin (+9.4 ps), on the pass-through inputs; with
the models, an ideal source and the hand-off constraints it is +0.28 ps at FF, and +15.37 ps with
the contracted driver (integration notes, Open items). 2.0's notes gave -4.71 ps there, the
model-writing session's own figure against another reference register; each timer takes the
register nearest the mean clock arrival by its own timing, and three timings took three
registers at FF. The model check does not compare the clocks' minimum-period and pulse-width
arcs or the clock-tree delay arcs. The
clock insertion delay is about 35 ps longer than 1.2's, so a tile balanced to 1.2 balances
again. The kit's DRC deck judges a draw of 55 of the 273 windows; thirteen draws on this layout judged 221, and 9 of the 42 windows along the north and south edges were never drawn (south 6, 10, 14, 15, 17, 18, 19 and north 2, 4: over the store and north queue macros and the sparse south end of the east column), as on 1.2's layout.
Equivalence is proved on a copy of the netlist in which every QN-only flop is turned to store
its data as the RTL does, and the copy's fidelity rests on the cell functions and that script.
The sign-off mutant check simulates a flattened netlist and sees only ports and macro pins; at
seeds 1 to 3 on 1.2 it left 13 survivors, of which the lane runs catch five, and line 420 of
the apply unit survives at every lane count ([runs/mutants.rst](runs/mutants.rst)); the mutants
were not drawn again for 2.0 beyond the sign-off run's own draw. The testbench is frozen for
this release; no new weakness of it showed in this release's runs, and the survivors above
stand.

## Release 2.0.1

Release 2.0.1 completes 2.0's hand-off on the same layout, with no change to the RTL, the
constraints, the floorplan or the layout stages, and the locked limits and testbench unchanged.
The tile takes the six timing models, `liberty_check.txt` and `manifest.txt`, and nothing else
([doc/integration.rst](doc/integration.rst), Moving from 2.0 to 2.0.1). What changed:

* the sessions that write the views time the inputs of a gate that carry one signal one by
  one (`tools/view_hooks.tcl`), as sign-off's timer does;
* the model check times and judges each port for a rising and a falling edge of the data
  apart, names the arcs it does not compare, and fails the package unless its probe, a copy
  of the TT model with the hold arc of `residual_valid` moved by 2 ps, fails it by 1.5 to
  2.5 ps;
* the hand-off measures the hold at the pass-through inputs from the models and flat, with an
  ideal source and with the contracted driver (`build/handoff_work/port_hold.txt`);
* the bench-period check of the power runs is written once (`scripts/bench_period.tcl`).

The model check's largest difference per corner (model minus flat, ps):

| corner | 2.0, as its check judged (worse edge) | 2.0's models, each edge | 2.0.1, each edge |
|---|---|---|---|
| SS | +0.766 (clock-to-output of `pass_out_data[2]`) | +8.779 (hold of `result_ready`, falling) | +0.769 (clock-to-output of `residual_ready`, falling) |
| TT | +1.415 (hold of `residual_valid`) | +6.322 (hold of `result_ready`, falling) | +0.659 (clock-to-output of `pass_out_data[54]`, falling) |
| FF | +0.763 (hold of `residual_valid`) | +2.651 (hold of `residual_valid`, rising) | +0.482 (clock-to-output of `pass_out_data[2]`, falling) |

SHA-256 of the clean run's files beside those of 2.0's clean run of `cdd2060` (first 16 digits):

| file | 2.0 (`cdd2060`) | 2.0.1 (`d379688`) | |
|---|---|---|---|
| final DEF | `39b6d2c60ae66911` | `39b6d2c60ae66911` | equal |
| netlist `bjp.v` | `684c49f891f4521d` | `684c49f891f4521d` | equal |
| `bjp.lef` | `491f7bf3f11e8e3b` | `491f7bf3f11e8e3b` | equal |
| `bjp_SS.spef` | `7f6b9a8efee208be` | `7f6b9a8efee208be` | equal |
| `bjp_TT.spef` | `dc1dc705f633ba73` | `dc1dc705f633ba73` | equal |
| `bjp_FF.spef` | `a30c327eed0cec72` | `a30c327eed0cec72` | equal |
| `bjp.gds` | `78cf42eecde21968` | `da9c85949da12454` | differs in 1,932 bytes: the hour, minute and second of 644 write dates in the library and cell headers; KLayout's layout compare finds the two identical |

The constraints, power reports and scan chains of the package are equal too, and the
sign-off figures that the clean run recorded in `runs/signoff.csv` are 2.0's, figure for
figure. Because the GDS file differs, the release runs of both configurations are made again
on this run's layout, beside a locked copy of the limits: `signoff run signoff/bjp_1ghz.toml
--release` ended **SIGNOFF PASS** (30 checks, lock included, record 28 of 28 against the clean
run's figures, 62 minutes), and `signoff run signoff/bjp.toml --release` ended **SIGNOFF PASS**
(30 checks, record 28 of 28, 49 minutes).

Rebuild commands: 2.0.1 with `git checkout d379688 && make signoff`; 2.0 with
`git checkout cdd2060 && make signoff`, which exits 2 at the model check; 1.2, 1.1 and 1.0 as
their sections below say (`1aca527`, `1c0852f`, `82b245b`).

## Release 2.0

The tile's next part runs at 1 GHz. Release 2.0 is a drop-in for 1.2: the die, the core inset,
the signal pins (`flow/pins.tsv`), the supply contract, the pass-through's two stages and every
cycle count at the ports are unchanged, and the tile takes a new netlist, GDS, LEF, timing
models, parasitics, constraints and power reports
([doc/integration.rst](doc/integration.rst), Moving from 1.2 to 2.0). The grade is one
setting of the constraints (`constraints/bjp_grade.sdc`): the 1 GHz budgets keep each
core-clock port's 850 MHz share of the period (451, 400 and 549 ps). The flow builds at
1 GHz; `signoff/bjp_1ghz.toml` (limits `signoff/bjp_1ghz.limits.toml`, bench at 1.0 ns from
`design_1ghz.json`, generated by `make design-grades`) and `signoff/bjp.toml` judge the same
`build/final`. The package in `build/handoff/` holds, besides 1.2's files, the constraints of
both modes of both grades at each corner (`bjp_MODE_GRADE_CORNER.sdc`) and a power report of
each grade (`power_1ghz.txt`, `power_850mhz.txt`); the timing models do not depend on the
period and are checked under the 1 GHz constraints.

Release runs on the layout of the clean run: `signoff run signoff/bjp_1ghz.toml --release`
ended **SIGNOFF PASS** (30 checks, record 28 of 28 against the clean run's figures, 65
minutes).`signoff run signoff/bjp.toml --release` ended **SIGNOFF PASS** (30 checks, record 28 of 28,
60 minutes).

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

It rebuilds with `git checkout 1aca527 && make signoff`. One `make signoff` on a clean
checkout of that commit ended **SIGNOFF PASS** (29 checks)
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
that commit; the head builds release 2.0 alone. Its figures stay in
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
a check that `design_1ghz.json` is what `design.json` gives at 1 GHz, the functional sign-off
of the 1 GHz grade (lock, design, bench at 1.0 ns, coverage and mutants), the testbench runs
at 2, 4 and 8 lanes with the clock-gating checks (`make test-lanes`), the flow through global
placement at 1 GHz with its stops on unconstrained endpoints, unmatched constraints, illegal
macros and open supply pins, equivalence of that netlist with the RTL, the early sign-off runs
of both grades on the placed DEF and the floorplan check.

`make signoff` rebuilds the block from a clean checkout to GDS and the timing views
(`make backend`), writes the feed points of the drop analysis from the final DEF (`make
power-sources`), runs the whole sign-off of each grade (`signoff/bjp_1ghz.toml`, then
`signoff/bjp.toml`) in both modes at the slow, typical and fast corners and records its
figures in `runs/signoff.csv`. Beside it it runs the
project's own checks (`make checks`): scan shift through every chain, the four-state check
that no control output is unknown after reset, the idle and quarter-rate power ratios at
1 GHz and at 850 MHz, the SLVT share with cells and area by threshold voltage, the utilisation, and the views against the die, the supply contract and the 1.1
pin table (`make check-views`). It ends by building the hand-off package (`make handoff`).
Each step runs even when an earlier one fails, and the target fails if any did. The block is
one flat level, so flat timing across a hierarchy does not apply. `make timing` and
`make timing-final` give the worst setup by path class on the placed and on the final
database. `make pictures` draws the
floorplan and the drop map of `runs/`, `make report-region-density` the densities of the
floorplan's regions, and `scripts/drc_windows.py` lists the windows that the deck's draws
judged.

The flow needs these installed tools:

* `signoff`, the project's sign-off command, configured in `signoff/bjp_1ghz.toml` and
  `signoff/bjp.toml` with `signoff/bjp_common.toml` and the locked limits in
  `signoff/bjp_1ghz.limits.toml` and `signoff/bjp.limits.toml`,
* the synthesis, layout, simulation and equivalence tools named in [tools/](tools/README.rst),
* OpenROAD and OpenSTA (pictures, reports, power), KLayout with its Python module (GDS merge),
  Verilator, Python 3, and the ASAP7 platform of the OpenROAD flow scripts under `$FLOW_HOME`.

The build folder is `build/`. Stages rerun only when the content of their inputs changes.
