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

The layout of the current floorplan (working queue at the south edge, 2.0 um M9 straps,
commit `96af1eb`) was judged by a partial sign-off run, `signoff run --only
drc,grid,routing,ir,slack,electrical` (record [runs/grid_trials.rst](runs/grid_trials.rst)).
The other figures come from the whole sign-off run on the earlier layout of commit `d6b34c6`
(record [runs/first_full_pass.rst](runs/first_full_pass.rst)) and from the project's own
checks on that final netlist; the RTL and the flow after the floorplan are the same, but those
checks have not been repeated on the new layout. The SRAM macros have only typical timing and
power views, so every figure that touches them is an estimate.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 850 MHz (1.176 ns), 35 ps uncertainty | +68.2 ps worst slack, both modes | `96af1eb`, partial | met |
| core clock, hold at FF | 8 ps uncertainty | +2.5 ps worst slack, both modes | `96af1eb`, partial | met |
| register clock | 200 MHz, asynchronous | met in both modes | `96af1eb`, partial | met |
| slew, capacitance | 320 ps, Liberty limits | 6 pins over 320 ps at SS (worst 445 ps) | `96af1eb`, partial | open |
| port budgets, drive and load | as the locked limits give them | sdc and clocks checks pass | `d6b34c6`, whole | met |
| scan | 8 chains, shift at 100 MHz | 8 chains of 1,548 flops, shift simulated through each | `d6b34c6` | met |
| apply throughput | 64/lanes cycles per 8x8 block | 16 cycles at 4 lanes | testbench | met |
| inversion | at most 400 cycles per 8x8 block at four lanes | 326 cycles | testbench | met |
| size | about 50,000 cells, lanes 2 to 8 | 42,179 synthesized, 52,838 placed without fill and taps, 4 lanes | `d6b34c6` | met |
| outline | 1.6:1, 54% at the start | 200.934 x 125.55 um, 54.3% at the floorplan, 58.0% final | `d6b34c6` | met |
| SLVT share | at most 35% of cells | 0.0% | `d6b34c6`, own check | met |
| idle power | at most 15% of full load | 1.594 mW, 12.1% of 13.225 mW | `d6b34c6`, own check | met |
| quarter-rate power | at most 40% of full load | 4.624 mW, 35.0% | `d6b34c6`, own check | met |
| static IR drop | at most 3% per rail, 3 mW per SRAM | 8.0% VDD, 8.1% VSS at the working-queue macros | `96af1eb`, partial | open |
| DRC | no class of error beyond a stock block's | no judged marker (55 of 273 windows) | `96af1eb`, partial | met |
| routing, grid | no marker, every supply pin connected | pass | `96af1eb`, partial | met |
| LVS, equivalence, crossings, gate-level simulation, coverage, mutants | pass | pass | `d6b34c6`, whole | met |


## What is closed and what is open

The design is **not signed off**. The static IR drop at the working-queue macros (8.0% and
8.1% against 3%) and six slew misses on long nets across the store field stand in
[signoff/pending](signoff/pending) with their figures and causes. The grid now feeds only
at the strap ends on the die edges, as the supply contract in
[doc/integration.rst](doc/integration.rst) states; the feed points are generated from the
final DEF (`make power-sources`). Moving the queue to the south edge and widening the M9
straps took the drop from 14.4% to 8.0% and removed the stack DRC markers; M8 bands over the
macros made it worse, because they take the macros' stacks away. The trials and the remaining
directions are in [runs/grid_trials.rst](runs/grid_trials.rst).

The whole sign-off and the project's own checks have not been run on the new layout, and
`make signoff` has not yet been run in one go from a clean checkout. The last whole run
([runs/signoff.csv](runs/signoff.csv)) is that of the layout of commit `d6b34c6`, so the
record check of the next whole run will differ. The proposed grid was not reviewed by a
separate reviewer before it was built.

The RTL is frozen at commit `b0a7d24`: the die and core are fixed at 200.934 x 125.55 um
(465 rows by 3,721 sites).

Known weaknesses: equivalence is proved on a copy of the netlist in which every QN-only flop
is turned to store its data as the RTL does, and the copy's fidelity rests on the cell
functions and that script; hold margin at the fast corner is thin (+2.5 ps), with about
2,000 hold buffers on input-port paths; mutants at seeds 1 to 3 pass (27, 29 and 26 of 30
caught), and the survivors left change only timing that the specification leaves free or
outputs that are undefined, such as ``result_data`` while ``result_valid`` is low; the hand-off package
(`make handoff`, after `make backend`) was built only on a copy of the earlier layout's build and
has not been run from a clean checkout; there its Liberty models matched the routed timing
within 1 ps for setup and hold, but their clock-to-output arcs are 5% optimistic, because the
block's OCV derates are not in the models, so the tile must apply them.


## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the reference model's self-check,
the functional sign-off (lock, design, bench and mutants), the flow through global placement
with its stops on unconstrained endpoints, unmatched constraints, illegal macros and open
supply pins, equivalence of that netlist with the RTL, the early sign-off run on the placed
DEF and the floorplan check.

`make signoff` rebuilds the block from a clean checkout to GDS and the hand-off views
(`make backend`), runs the whole sign-off in both modes at the slow, typical and fast
corners, and then the project's own checks (`make checks`): scan shift through every chain,
the four-state check that no control output is unknown after reset, the idle and quarter-rate
power ratios, the SLVT share and the utilisation. The block is one flat level, so flat timing
across a hierarchy does not apply.

The flow needs these installed tools:

* `signoff`, the project's sign-off command, configured in `signoff/bjp.toml` with the
  locked limits in `signoff/bjp.limits.toml`,
* the synthesis, layout, simulation and equivalence tools named in [tools/](tools/README.rst),
* OpenROAD and OpenSTA (pictures, reports, power), KLayout with its Python module (GDS merge),
  Verilator, Python 3, and the ASAP7 platform of the OpenROAD flow scripts under `$FLOW_HOME`.

The build folder is `build/`. Stages rerun only when the content of their inputs changes.
