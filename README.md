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

Release 2.1 takes power out of 2.0.1's block on the same die, rows and pins, at both grades.
Every SRAM macro's clock is now gated, the lanes' gates hang below one lane gate, staging
registers and apply's issue window no longer toggle in idle cycles, and the clock tree is
rebuilt at its causes (Release 2.1 below, run record
[runs/power_recovery.rst](runs/power_recovery.rst)). All figures come from one `make signoff`
on a clean checkout of commit `3ca6f57`: the flow to GDS and the hand-off views, the whole
sign-off run of each grade on the same layout (`signoff/bjp_1ghz.toml` and
`signoff/bjp.toml`), the project's own checks at both frequencies on the same final netlist
and the hand-off package with the constraints and power of both grades (161 minutes, exit 0).
Both sign-off runs ended **SIGNOFF PASS** with 29 checks each, lock included, every own check
passed at both grades, and the package is complete with its model check and manifest. The
layout is byte for byte that of the first clean run of 2.1 (`f3c1072`), whose model check had
failed at SS. A later build of `94816ec`, which changed only documents and one RTL comment,
gave the same final DEF, netlist and GDS byte for byte, and `make check-power` on it the same
counted figures. On this layout `signoff run signoff/bjp_1ghz.toml --release` ended **SIGNOFF
PASS** with the release bars (30 checks, lock included, record 28 of 28 against the clean run's
figures, 51 minutes), and so did `signoff run signoff/bjp.toml --release` (30 checks, record 28
of 28, 37 minutes): release 2.1 is made. Records: [runs/power_recovery.rst](runs/power_recovery.rst),
[runs/runs.rst](runs/runs.rst), figures in [runs/signoff.csv](runs/signoff.csv). The SRAM
macros have only typical timing and power views, so every figure that touches them is an
estimate. Release 2.0.1 (commit `d379688`) stands beside each figure.

| target | limit | 2.1 at 1 GHz | 2.1 at 850 MHz | 2.0.1 at 1 GHz | state |
|---|---|---|---|---|---|
| whole block at idle (hand-off power report) | at most 6.0 mW at 1 GHz | 3.818 mW | 3.406 mW | 15.509 mW | met |
| whole block at full load | at most 27.0 mW at 1 GHz | 22.515 mW | 19.306 mW | 31.643 mW | met |
| counted in the ratios at idle (`make check-power`) | at most 1.40 mW at 1 GHz | 0.994 mW | 0.850 mW | 1.708 mW | met |
| counted in the ratios at full load | at most 15.0 mW at 1 GHz | 15.310 mW | 13.023 mW | 15.878 mW | **missed** by 0.31 mW |
| idle power | at most 15% of full load | 0.994 mW, 6.5% of 15.310 mW | 0.850 mW, 6.5% of 13.023 mW | 10.8% | met |
| quarter-rate power | at most 40% of full load | 4.842 mW, 31.6% | 4.290 mW, 32.9% | 35.8% | met |
| clock-tree row at idle (hand-off power report) | at most 0.80 mW at 1 GHz | 0.733 mW | 0.625 mW | 1.067 mW | met |
| clock tree, insertion at SS | no later than 2.0.1's 355.6 ps at the registers and 371.1 ps at the macros | 935 buffers; 295.5 to 322.1 ps at the registers, 302.3 to 323.6 ps at the macros (clock-tree stage) | same tree | 1,157 buffers; 332.7 to 355.6 ps, 335.8 to 371.1 ps | met |
| setup at SS 0.63 V 100 C | 1.0 ns / 1.176 ns, 35 ps uncertainty | +45.8 ps | +157.1 ps | +53.3 ps | met |
| hold at FF | 8 ps uncertainty, 0 ps external minimum delay | +10.4 ps | +10.4 ps | +9.4 ps | met |
| register clock, scan shift | 200 MHz, 100 MHz | met in both modes | met in both modes | met | met |
| slew, capacitance | 320 ps, Liberty limits; clock pins 60 ps at TT | 0 pins over at every corner; clock pins 37.3 ps at TT | 0 pins over | 0 pins over; 26.5 ps | met |
| port budgets, drive and load | locked limits of each grade (451/400/549 ps at 1 GHz, 530/470/645 ps at 850 MHz) | sdc, constrained and clocks pass; port skew 20.8 ps (at most 50) | port skew 20.8 ps (at most 58.8) | port skew 26.8 ps | met |
| gating enables ahead of their clock gates | timed at every corner | met | met | met | met |
| static IR drop | at most 3% per rail, fed at the strap ends | 1.81% VDD, 1.86% VSS at 3.53 mW a macro | 1.54%, 1.59% at 3.0 mW | 1.82%, 1.86% | met |
| DRC | the kit's deck | 0 judged markers on the sign-off draw (55 of 273 windows) | same layout | 0 judged markers | met where judged |
| routing, grid, LVS, antenna | no marker; the kit has no antenna rules | pass | pass | pass | met |
| scan | 8 chains, shift at 100 MHz | 8 chains of 1,548 flops, shift simulated through each | same netlist | 8 chains of 1,548 flops | met |
| apply throughput | 64/lanes cycles per 8x8 block | 16 cycles at 4 lanes (32 at 2, 8 at 8 in the lane runs) | 16 | 16 | met |
| inversion | at most 400 cycles per 8x8 block at four lanes | 326 cycles | 326 | 326 | met |
| size | about 50,000 cells | 42,969 synthesized | same | 43,303 | met |
| outline and pins | 465 rows by 3,721 sites (25,228 um2), pins of 1.2 | unchanged; `make check-pins` and `make check-views` pass | same | same | met |
| utilisation | (the floorplan's) | 58.2% final | same | 58.2% | met |
| SLVT share | at most 35% of cells | 0.0%; RVT 39,615, LVT 13,409 cells | same | 0.0% | met |
| equivalence, crossings, gate-level simulation, coverage, mutants, faults | pass | pass; 100% lines, 99.5% branches, 30 of 30 mutants of this run's draw, 8 of 8 planted faults caught | pass, the same figures (bench at 1.176 ns) | pass | met |
| hold buffers | (reported) | 2,197 | same | 1,360 | |
| timing models (own check) | every arc as routed timing, within 1 ps, each edge of the data | SS +0.227 ps (setup of `pass_in_data[78]`, rising), TT +0.240 ps, FF +0.130 ps; clock-to-output arcs within 0.07 ps | same models | +0.769 / +0.659 / +0.482 ps | met |

The floorplan above is of this layout: the inverse store on the core's south edge in the
middle, the working queue split into a pair at the south edge and a pair at the north edge of
the west column, and the pass-through flops fenced at the side edges, with the core one row
inside the die at the north and south edges, all as in 1.2. The drop map at 1 GHz is
[runs/drop_map.png](runs/drop_map.png).


## What is closed and what is open

Release 2.1 meets every power target of the release at 1 GHz but one: the full-load power
counted in the ratios is 15.310 mW against 15.0. Of it the lanes' registers and logic take
9.0 mW and the gated clock branches 2.0 mW, and the lanes are busy in every cycle of the
workload window, so their gates stay open. The tree's changes were the only ones that reach
full load: the 40 ps skew bound took the branches from 2.256 to 2.002 mW, the 55 ps leaf aim
costs the flops' clock pins a little, and a tree without BUFx12f was later and larger and
was not taken. What is left is the lanes' datapath itself (run record, Release 2.1 against
2.0.1). A trial that gave all spare setup slack to sizing down at global route changed no
cell, because the lanes hold the block's worst paths (run record, Sizing for power on the 2.1
layout). The hand-off's model check failed at SS in the first clean run of 2.1: three late
clock-to-output arcs of the models read 1.056 to 1.149 ps later than the routed block. The
model writer's table of `result_data[47]` stood 1.2 ps above the routed block's timing at each
of its points, so the clock-to-output arcs of every model are now timed flat by the sign-off
timer at every point of their tables, and the check passes at every corner within 0.24 ps
(design review P7, run record [runs/handoff.rst](runs/handoff.rst), Package of release 2.1).

The whole block draws 3.818 mW at idle and 22.515 mW at full load at 1 GHz by the hand-off's
power report, against 15.509 and 31.643 mW in 2.0.1, most of it from the inverse store's macros, which now see a clock
edge only when they are read or written. The clock tree draws 0.733 mW at idle against
1.067: the builder's skew bound of 30 ps had left it nothing of the 52 ps that it keeps
back for legalizing and routing, so it had padded the ungated trunk with delay buffers; with
40 ps the trunk has 69 buffers against 87 and the tree comes 30 ps earlier. Each design
change has its case in [doc/design_review.rst](doc/design_review.rst) (Review of the power
recovery, P1 to P7) with the check that fails if the change is wrong: the store macro
model's edge check, the lane runs' lane clock check, and a planted fault for each.

Known weaknesses: the register clock's tree comes 23 to 25 ps later than 2.0.1's (122.4 to
129.5 ps); the hold buffers rose from 1,360 to 2,197, most of them on the pass-through and
CSR inputs, whose flops now see their clock later at FF; hold at the fast corner stays thin
on the pass-through inputs. The tree's size moved by a third from netlist to netlist before
the skew bound was found, so a later netlist change should be judged at the clock-tree stage
again. The models' clock-to-output tables end at 320 ps of clock transition and 23 fF of load,
so a tile beyond either reads an extrapolation, and the model check compares every arc at the
contracted 4 fF alone. The earlier weaknesses stand: the model check does not compare the clocks'
minimum-period and pulse-width arcs or the clock-tree delay arcs; the kit's DRC deck judges
a draw of its windows; equivalence is proved on a copy of the netlist in which every QN-only
flop stores its data as the RTL does; the sign-off mutant check sees only ports and macro
pins, and line 420 of the apply unit survives at every lane count
([runs/mutants.rst](runs/mutants.rst)). The testbench is frozen for this release.

## Release 2.1

What changed, each from a line of 2.0.1's power breakdown (run record, Where the power went in
2.0.1):

* each inverse-store macro's clock through its own gate beside it, opened by the registered
  request that the macro samples, as the working queue's (the store's macros drew 11.28 mW
  at every load);
* one lane gate ahead of the lanes' 36 stage, track and partial-sum gates, open while a
  request is raised or an issue is in flight (those gates were a third of the ungated
  trunk's pins);
* staging registers that loaded in every cycle (the register file's write data and cycle
  count, the store's, the sequencer's and the queue's staged event fields, 67 flops) load
  through a gate on their event;
* apply's issue window stands still while no slot holds a block (it drove 0.254 mW of logic
  at idle);
* the tree's leaves aim at 55 ps at SS in place of the libraries' 38 ps, and its skew bound
  is 40 ps in place of 30;
* the power breakdown by part and unit (`make report-power-breakdown`) and the clock trees'
  figures by part (`make clock-report`, and at the clock-tree stage);
* the GDS merge writes every record with the same zero date, so two builds of one layout give
  equal GDS bytes: the clean run's GDS and an earlier build of the same layout are equal
  byte for byte;
* the timing models' clock-to-output arcs are timed flat by the sign-off timer at every point
  of their tables, five clock transitions by seven loads (`scripts/handoff_output_arcs.tcl`),
  in place of the model writer's, which stood up to 1.15 ps late at SS.

A work gate ahead of the inverter's gates was tried and taken out again: judged at the
clock-tree stage it made the tree 26 ps later than 2.0.1's and no smaller.

Power of both grades (hand-off power reports, TT, mW; 2.0.1's figure in brackets):

| figure | idle, 1 GHz | quarter, 1 GHz | full, 1 GHz | idle, 850 MHz | quarter, 850 MHz | full, 850 MHz |
|---|---|---|---|---|---|---|
| whole block | 3.818 (15.509) | 8.823 (19.977) | 22.515 (31.643) | 3.406 (13.347) | 7.864 (16.942) | 19.306 (27.068) |
| macros | 1.031 (11.791) | 2.220 (12.315) | 5.542 (13.884) | 1.031 (10.181) | 2.077 (10.626) | 4.868 (11.961) |
| clock tree | 0.733 (1.067) | 1.298 (1.656) | 2.819 (3.233) | 0.625 (0.909) | 1.130 (1.379) | 2.399 (2.750) |
| registers | 0.247 (0.367) | 1.734 (1.933) | 5.877 (5.947) | 0.211 (0.313) | 1.542 (1.563) | 4.999 (5.059) |
| logic | 0.015 (0.270) | 1.779 (2.059) | 6.484 (6.565) | 0.015 (0.232) | 1.590 (1.661) | 5.516 (5.584) |
| pass-through | 1.793 (2.014) | 1.793 (2.014) | 1.793 (2.014) | 1.525 (1.713) | 1.525 (1.713) | 1.525 (1.713) |
| counted in the ratios | 0.994 (1.704) | 4.811 (5.648) | 15.180 (15.745) | 0.850 (1.454) | 4.262 (4.603) | 12.913 (13.394) |

Rebuild commands: 2.1 with `git checkout 3ca6f57 && make signoff`; 2.0.1 with
`git checkout d379688 && make signoff`; 2.0 with `git checkout cdd2060 && make signoff`,
which exits 2 at the model check; 1.2, 1.1 and 1.0 as their sections below say (`1aca527`,
`1c0852f`, `82b245b`).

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
1 GHz and at 850 MHz with the breakdown of each run's power by part and unit (`make
report-power-breakdown`), the SLVT share with cells and area by threshold voltage, the utilisation, and the views against the die, the supply contract and the 1.1
pin table (`make check-views`). It ends by building the hand-off package (`make handoff`).
Each step runs even when an earlier one fails, and the target fails if any did. The block is
one flat level, so flat timing across a hierarchy does not apply. `make timing` and
`make timing-final` give the worst setup by path class on the placed and on the final
database, and `make clock-report` the clock trees of the final database by part (ungated
trunk, gated branches, pass-through), with their buffers, capacitance, wire and latency. `make pictures` draws the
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
