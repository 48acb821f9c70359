Metal-only ECO of release 1.1
=============================

This is the record of release 1.1, built at commit ``1c0852f``. Release 1.2 replaced the
ECO by a new floorplan (``runs/core_inset.rst``), and the ECO's files named here exist only
at that commit and before.

Release 1.0 left three faults in its hand-off views. The M9 supply straps reached
past the north and south edges (VDD from y -0.009 to 125.590 um, VSS from -0.040 to
125.559 um), the supply pins of the DEF and LEF held 18 nm squares on M1 and M2 at
the ends of every row rail besides the straps, and the Liberty models' clock-to-output
arcs left out the block's derates. Release 1.1 mends them without touching what the
tile has placed. ``eco/metal_eco.tcl`` runs on a copy of the 1.0 final database in its
own build folder (``build/metal_eco/``) and writes its own DEF, GDS, netlist,
parasitics and views (``eco/eco.mk``). It replaces each strap that crosses an edge by
one that ends on it, and rebuilds each supply pin from the net's 66 M9 straps alone.
The netlist it writes must equal the 1.0 netlist byte for byte, or the stage fails.
The timing models are treated in the hand-off package (``scripts/handoff_models.py``).

The sign-off figures come from one ``make signoff`` on a clean checkout of commit
``1c0852f``, which built release 1.0 again (the same final DEF and netlist byte for
byte as before), applied the ECO and signed off both releases (see Sign-off below).
The deck's extra draws and the outline check's first failing run come from a
development build of the same commit, whose DEF and LEF equal the clean run's.

What changed
------------

Shape counts of the supply nets before and after, from the DEF and the LEF
(``scripts/check_views.py``, ``make check-views``):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - 1.0
     - 1.1
   * - DEF pin shapes per supply net
     - 466 on M1, 466 on M2, 33 on M9
     - 33 on M9
   * - LEF pin shapes per supply net
     - 466 on M1, 466 on M2, 33 on M9
     - 33 on M9
   * - M9 strap wires, y extent (um)
     - VDD -0.009 to 125.590, VSS -0.040 to 125.559
     - 0 to 125.55
   * - LEF blockages
     - 13 layers, each y -0.04 to 125.59
     - implant layers on the die, each metal layer to its own reach (M1, M2 -0.009; M3 -0.019; M4 -0.012; M5, M6 -0.027; M7 -0.035; M8 -0.020; M9 -0.040)
   * - shapes outside the die that are not row-edge supply or kit cell shapes
     - 140 in the DEF, 86 in the LEF, 132 in the GDS
     - none

The outline check on the 1.0 views, as the check's first failing run::

    def build/final/bjp.def (c) other shapes: 140 outside, worst 0.0400 um (fault)
    def build/final/bjp.def (c) by source: pin 74, special wire 66
    lef build/views/bjp.lef (c) other shapes: 86 outside, worst 0.0400 um (fault)
    gds build/final/bjp.gds (c) other shapes: 132 outside, worst 0.0400 um (fault)
    FAIL outline (allowing the row edges): 358 faults in def, lef, gds
    FAIL supply pins: 3864 deviations from the contract in def and lef

and on the ECO's views::

    def build/metal_eco/bjp.def (a) supply rails on the die's south or north edge and the via stacks on them: 1254 outside, worst 0.0400 um (allowed with --allow-row-edge)
    gds build/metal_eco/bjp.gds (b) shapes of kit cells in the edge rows: 11340 outside, worst 0.0330 um (allowed with --allow-row-edge)
    PASS outline (allowing the row edges): def, lef, gds inside the die but for the row edges
    PASS supply pins: def and lef carry exactly 33 M9 straps per net as contracted

What could not change
---------------------

The straps were not the only shapes past the edges. Because the die equals the core,
the supply rails of the first and last rows are centred on the south and north edges,
and so are the via stacks that join the M9 straps to them (30 on VDD at the north
edge, 15 on VSS at the south edge, where no macro stands under the strap end). Their
cuts and landings reach past the edge by 9 nm on M1 and M2 and by 12 to 40 nm from M3
to M9, the largest being the 80 nm M9 landing of the top via. These stacks are the
edge rails' only feed, so they cannot be removed, and no via on a rail centred on the
edge can stay inside it. The kit cells of the edge rows also reach 33 nm past the edge
on base layers. A metal-only change keeps all of them, and the M9 extent of the
layout is therefore still -0.040 to 125.590 um, now from via landings only. The
outline check allows these two classes by name and counts them, and fails on
anything else. ``make check-outline-strict`` allows nothing and fails, and stands in
``signoff/pending`` as ``views_outline_strict``. Only a die margin of at least 0.04 um
at the north and south edges, which is a new outline, would bring them inside.

Frozen layout
-------------

``signoff/bjp_eco.toml`` holds the ECO's layout to the 1.0 final database (read from
its DEF, because the checks' layout tool reads an older database format) with
``keep`` = logic, netlist, placement, base layers, clock tree, ports, pins, pin order
and outline, and every layer and via from M1 to M8::

    PASS  frozen       24 of 24 items passed, 308 s
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2

The two rerouted nets are VDD and VSS. The ``pins`` item compares the signal pins
only, and reported no change for the supply pins, whose shapes did change: a trial
with ``except = ["VDD", "VSS"]`` failed with "2 frozen.except names that match no
change". So the configuration has no ``except``, and the supply pins are held to the
contract by our own ``check-supply-pins``.

Drop and deck
-------------

The static drop, fed at the 132 strap ends of ``signoff/power_sources_eco.toml``
(generated from the ECO's DEF, and the same points as 1.0's), moved by under 0.01
point from 1.0's 1.5256% and 1.5654% in the same clean run::

    drop/VDD: 1.5239 % (at most 3), 10.7 mV at u_work_queue.u_ram.g_macro[0].u_macro (27.428, 111.456)
    drop/VSS: 1.5716 % (at most 3), 11 mV at u_work_queue.u_ram.g_macro[1].u_macro (41.812, 111.456)

The deck judges 55 of the die's 273 windows on each draw. The change lies in the
windows along the north and south edges (21 each). Draws with ``--seed`` 1 to 14 on
the ECO's layout (``signoff run signoff/bjp_eco.toml --only drc --seed N``) all passed
with no judged marker. ``scripts/drc_windows.py`` finds each judged window from the
clips that the draw left (the grid cell whose 0.7 um margin all of the clip's via cuts
touch; the grid is taken as 21 by 13 equal cells, which fits every clip)::

    draw s1: 55 windows, 0 on the south edge, 4 on the north edge
    draw s2: 55 windows, 5 on the south edge, 4 on the north edge
    draw s3: 55 windows, 2 on the south edge, 2 on the north edge
    draw s4: 55 windows, 1 on the south edge, 5 on the north edge
    draw s5: 55 windows, 5 on the south edge, 8 on the north edge
    draw s6: 55 windows, 1 on the south edge, 4 on the north edge
    draw s7: 55 windows, 3 on the south edge, 4 on the north edge
    draw s8: 55 windows, 2 on the south edge, 3 on the north edge
    draw s9: 55 windows, 2 on the south edge, 4 on the north edge
    draw s10: 55 windows, 2 on the south edge, 8 on the north edge
    draw s11: 55 windows, 1 on the south edge, 3 on the north edge
    draw s12: 55 windows, 2 on the south edge, 3 on the north edge
    draw s13: 55 windows, 2 on the south edge, 5 on the north edge
    draw s14: 55 windows, 1 on the south edge, 4 on the north edge
    all draws: 218 of 273 windows, south edge 13 of 21, north edge 17 of 21
    south edge windows not judged (column from the west): 6, 9, 10, 14, 15, 17, 18, 19
    north edge windows not judged (column from the west): 2, 3, 4, 6

After 14 draws the deck had judged 218 of the 273 windows, 13 of the 21 on the south edge
and 17 of the 21 on the north edge. The last three draws judged no edge window that the
first eleven had not, so we stopped. The south-edge windows 6, 9, 10, 14 and 15 lie over
the inverse store's macros, 17 to 19 over the east column, and the north-edge windows 2,
3, 4 and 6 over and beside the north pair of the working queue. These twelve edge
windows, and 43 others, were not judged by the deck on this layout. The GDS of the development build on
which the draws ran differs from the clean run's only in the time stamps of its library
and cell records (308 records, all BGNLIB or BGNSTR); its DEF and LEF are the same byte
for byte.

Timing models
-------------

The models of 1.0 agreed with the routed timing on setup and hold, but their
clock-to-output arcs were up to 36 ps optimistic as written. Release 1.1 gives each
corner a late and an early model, read with ``-max`` and ``-min``, whose delay arcs
carry the block's derates (``liberty_check.txt`` of each package)::

    1.0  SS, model as written: largest difference -36.094 ps, clock-to-output late of residual_ready (model 737.509, flat 773.603)
    1.0  TT, model as written: largest difference -25.399 ps, clock-to-output late of residual_ready (model 517.694, flat 543.093)
    1.0  FF, model as written: largest difference -18.889 ps, clock-to-output late of residual_ready (model 392.771, flat 411.660)
    1.1  SS, setup: +0.316 ps at pass_in_data[338] (model -64.340, flat -64.656)
    1.1  SS, hold: -0.243 ps at pass_in_data[130] (model 218.750, flat 218.993)
    1.1  SS, clock-to-output late: +0.782 ps at residual_ready (model 774.385, flat 773.603)
    1.1  SS, clock-to-output early: -0.648 ps at residual_ready (model 672.723, flat 673.371)
    1.1  TT, setup: +0.103 ps at csr_value[65] (model -56.740, flat -56.843)
    1.1  TT, hold: +0.119 ps at pass_in_data[250] (model 151.020, flat 150.901)
    1.1  TT, clock-to-output late: +0.712 ps at result_data[33] (model 385.085, flat 384.373)
    1.1  TT, clock-to-output early: -0.372 ps at pass_out_data[71] (model 370.477, flat 370.849)
    1.1  FF, setup: -0.117 ps at pass_in_data[338] (model -78.980, flat -78.863)
    1.1  FF, hold: +0.525 ps at csr_value[113] (model 156.380, flat 155.855)
    1.1  FF, clock-to-output late: +0.750 ps at residual_ready (model 412.410, flat 411.660)
    1.1  FF, clock-to-output early: -0.238 ps at pass_out_data[450] (model 270.356, flat 270.594)
    Arcs on one side only, beyond the waived holds: none

No clock-to-output path crosses an SRAM macro, so the macros' 10% derate does not
enter the models. A pair swapped, and the unscaled 1.0 model used as both, each failed
the check (``SS, clock-to-output late: -72.969 ps`` and ``-36.094 ps``).

Sign-off
--------

``make signoff`` on a clean checkout of ``1c0852f`` (build from empty): the flow, the
ECO, then ``signoff run signoff/bjp.toml --record`` and ``signoff run
signoff/bjp_eco.toml --record`` one after the other, with the own checks beside them::

    SIGNOFF PASS bjp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS bjp-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    PASS  frozen       24 of 24 items passed, 373 s
    PASS  faults       2 of 2 items passed, 274 s
    faults queue_gate_open: caught by bench:run/test=workload,seed=1: %Error: fakeregfile_64x64.v:44: Assertion failed in bjp_tb.dut.u_work_queue.u_ram.g_macro[0].u_macro: rclk rose with ren_in low
    mutants all: 30 of 30 caught; control: 20 of 20 caught
    setup/func/SS: 0.075769 ns; hold/func/FF: 0.00514 ns (pass_in_data[144])
    drop/VDD 1.5239 %, drop/VSS 1.5716 %; deck: 0 judged markers, 55 of 273 windows

Both runs recorded the same figures, which ``runs/signoff.csv`` now holds for ``bjp``
(unchanged from release 1.0) and ``bjp-eco``. The own checks passed on the same build:
scan shift through all eight chains, the reset X check on both netlists, power ratios
13.3% and 36.0% (1.803, 4.894 and 13.587 mW), SLVT share 0.0%, utilisation 56.6% and
57.8%, and ``check-views`` (outline, allowing the row edges, and supply pins) on the
ECO's views.

Release run on the same ECO layout, in the same checkout::

    signoff run signoff/bjp_eco.toml --release -j 6
    PASS  frozen       24 of 24 items passed, 340 s
    PASS  slack        36 of 36 items passed, 1848 s
    PASS  ir           2 of 2 items passed, 1859 s
    PASS  drc          3 of 3 items passed, 2460 s
    PASS  faults       2 of 2 items passed, 684 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS bjp-eco: 31 passed; not applicable: antenna, rebuilt, levels

It took 71 minutes beside the hand-off builds. The project's own row
``views_outline_strict`` stays in ``signoff/pending``, since the strict outline check
fails at the row edges as described above.
