Release 1.2: the core inset by one row
======================================

Releases 1.0 and 1.1 had the core equal to the die, so the rails of the first and
last rows were centred on the south and north edges, and so were the 45 via stacks
that join the M9 straps to them and the kit cells' shapes over those rows. They
reached up to 40 nm past the die, which a metal-only change could not mend. Release
1.2 keeps the die (200.934 x 125.55 um), the ports, the signal pins, the supply
contract, the RTL, the constraints and the limits, and moves the core one row inside
the die at the north and south edges: 463 rows from y 0.27 to 125.28 um, with the west
and east edges of the core on the die edges as before. A strip of 0.27 um along each of
the two edges now holds no row.

The flow writes every view itself (``flow/floorplan.tcl``):

* the core is made one row (``CORE_INSET``) inside the die, and every row is then
  flipped, so that each rail keeps the net that it had at the same height in 1.1 (VDD at
  y 0.27, VSS at 125.28, and the same nets at the rail ends on the west and east edges),
* the macros that stood flush with the north or south edge stand on the core edge, moved
  onto their pins' M4 tracks (the store and the south queue pair 18 nm above it, the north
  queue pair 32 nm below the core top),
* the M9 straps run from die edge to die edge, and the supply pins are rebuilt from the
  straps alone, 33 a net,
* the signal pins are placed from ``flow/pins.tsv``, a table of every pin shape generated
  from the 1.1 DEF by ``scripts/check_views.py pin-table``, so that they keep their names,
  layers, shapes, places and order.

The metal-only ECO of 1.1 (``eco/``) and its sign-off configuration are gone from the
head. Release 1.1 rebuilds from commit ``1c0852f`` and release 1.0 from ``82b245b``.

Review before the first run
---------------------------

The change to the floorplan script was reviewed before the first layout run by working
the strip's edge cases through the script and the floorplan DEF (cases E1 to E14 of the
design review). It showed that the first row came out unflipped, so every rail had
swapped its net against 1.1 (fixed as above), that the documents still described the die
as the core (rewritten here, in the integration notes and in the specification), that the
floorplan check's test of pins against the grid's stacks could no longer fail across the
strip (now a band along the edge, holding pin centres, failing on a pin moved under the
stack at x 12.5 um), and that the pin table's source is no longer built at the head (the
table names the commit and command it came from). The ten other cases held.

Views
-----

The project's own checks of the views (``make check-views``) on the 1.2 layout, strict
with no allowance::

    PASS outline (strict): def, lef, gds inside the die
    PASS supply pins: def and lef carry exactly 33 M9 straps per net as contracted
    def build/final/bjp.def: 1736 pin shapes of 1672 pins, 0 missing, 0 extra
    lef build/views/bjp.lef: 1736 pin shapes of 1672 pins, 0 missing, 0 extra
    PASS pins: die and 1672 pins (1736 shapes) as in flow/pins.tsv

The same strict outline check on the 1.1 views fails, as it should::

    gds build/metal_eco/bjp.gds (a) supply rails on the die's south or north edge and the via stacks on them: 8852 outside, worst 0.0400 um (fault)
    gds build/metal_eco/bjp.gds (b) shapes of kit cells in the edge rows: 11340 outside, worst 0.0330 um (fault)
    FAIL outline (strict): 21455 faults in def, lef, gds

The pin check passes on the 1.1 DEF and LEF, fails on the 1.0 LEF (its supply pins held
the rail-end squares on M1 and M2: 1,930 shapes not in the table) and fails on a copy of
the 1.1 DEF with ``csr_column[0]`` moved by one M5 track::

    def /tmp/moved.def: missing csr_column[0] INPUT SIGNAL M5 18720 125466 18744 125550 PLACED
    def /tmp/moved.def: not in the table csr_column[0] INPUT SIGNAL M5 18768 125466 18792 125550 PLACED
    FAIL pins: 2 deviations from flow/pins.tsv

The abstract's ``SIZE`` is 200.934 by 125.55 um, equal to the DEF's ``DIEAREA``, and its
blockages are one rectangle a layer over the die, since no shape reaches past it. The
timing models are a late and an early model for each corner with the block's derates
(``scripts/handoff_models.py``), and ``liberty_check.txt`` of the package finds every arc
within 0.8 ps of the routed timing at SS, TT and FF (PASS at 1 ps).

Layout
------

The flow ran from synthesis to the views in 3.5 minutes on eight threads, with no
overflow left after global routing's repair passes (632 tracks of congestion before them,
against 800 in 1.0) and no router violation. It reported +50.4 ps of setup and +12.1 ps
of hold on its own extraction. The layout picture is ``runs/floorplan.png``.

Sign-off
--------

The figures come from one ``make signoff`` on a clean checkout of commit ``1aca527``
(71 minutes, exit 0), whose sign-off run ended **SIGNOFF PASS** with 29 checks, with every
own check passing and the package built. A development build of ``32a763d`` with the same
RTL had given the same final DEF and netlist byte for byte and, in its own sign-off run (59
minutes, **SIGNOFF PASS**), the same figures but for the simulator's run time. The release
run on the clean layout is in ``runs/runs.rst``. 1.0's figures are those of the clean run of
``3ed1633`` (1.1 shares them but for the drop).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.0
     - 1.2
   * - setup at SS, worst (both modes)
     - +75.8 ps (FMA lane 0, product to sum)
     - +53.0 ps (``residual_valid`` to ``u_apply.residual_ready``)
   * - setup at SS, worst inside the lanes
     - +75.8 ps
     - +72.5 ps
   * - hold at FF, worst
     - +5.1 ps (``pass_in_data[144]``)
     - +10.3 ps (a scan path into lane 0)
   * - hold at FF, worst at an input port
     - +5.1 ps
     - +12.0 ps (``csr_tag[20]``)
   * - worst hold slack of the FF model session, without the port driver
     - +0.6 ps
     - +2.5 ps
   * - the same at SS and TT
     - +16.4 ps, +9.7 ps
     - +24.1 ps, +11.3 ps
   * - static drop, VDD and VSS (3% allowed)
     - 1.53%, 1.57% (1.1: 1.52%, 1.57%)
     - 1.55%, 1.59% (11.1 mV)
   * - idle and quarter-rate power ratios (15% and 40% allowed)
     - 13.3%, 36.0% of 13.587 mW
     - 10.7%, 34.1% of 13.345 mW
   * - SLVT share
     - 0.0%
     - 0.0%
   * - cells placed (without fill and taps), cell area
     - 52,084, 7,905 um2
     - 52,375, 7,935 um2
   * - utilisation at the floorplan, final
     - 54.4%, 57.8%
     - 54.7%, 58.2%
   * - scan
     - 8 chains of 1,548
     - 8 chains of 1,548
   * - deck markers, routing, LVS
     - 0, pass, pass
     - 0, pass, pass

The setup loss is one port path. The worst path of 1.0 lay inside lane 0, and the lanes
read much as before (+72.5 ps). The worst path of 1.2 starts at ``residual_valid``, whose
pin sits on the north edge at x 114.8 um, runs down through the apply unit's
block-boundary logic near (37, 54) um and back up to the ready register at (52, 96) um.
Against 1.0 the data path from the pin is 67 ps longer (493.5 against 426.5 ps: the
repair added a pair of inverters, and the OAI211 and AOI31 stages take 86 ps against
44 ps), the port budget's reference register is clocked 49 ps earlier and the ready
register 34 ps earlier, and the setup time is 8 ps shorter. The ports' budgets are set
against the mean clock arrival, so the earlier tree moves both ends; the net loss of
43 ps in this session (95.9 to 52.5 ps) comes from the longer data path. The path keeps
53 ps of slack, so we left it.

The drop rose by 0.02 points on each rail. Its worst node moved from the north queue
pair (x 41.8, y 111.5 um in 1.0) to the south pair (x 41.8, y 14.2 um), whose macros now
stand 0.29 um further from the strap ends that feed them, across the strip.

The release run (``signoff run signoff/bjp.toml --release -j 8``) on the clean run's layout
ended **SIGNOFF PASS** with 30 checks, the record check of all 28 figures among them, in
50 minutes.

Deck draws
----------

The deck judges 55 of the die's 273 windows a draw, and the windows along the north and
south edges (21 each, numbered from the west) are those that the change touches.
``scripts/drc_windows.py`` finds each judged window from the draw's clips. Besides the
draw of the sign-off run we ran draws with ``--seed`` 1 to 12 on the same layout, four at
a time on two threads each (``signoff run signoff/bjp.toml --only drc --seed N -j 2 --out
OUT_N``, 27 to 32 minutes each). Every draw passed with no judged marker (34,638 to
40,094 stock markers)::

    build/signoff/bjp12: 55 windows, 0 on the south edge, 5 on the north edge
    OUT_1: 55 windows, 5 on the south edge, 6 on the north edge
    OUT_2: 55 windows, 5 on the south edge, 4 on the north edge
    OUT_3: 55 windows, 3 on the south edge, 3 on the north edge
    OUT_4: 55 windows, 1 on the south edge, 4 on the north edge
    OUT_5: 55 windows, 5 on the south edge, 7 on the north edge
    OUT_6: 55 windows, 2 on the south edge, 3 on the north edge
    OUT_7: 55 windows, 3 on the south edge, 3 on the north edge
    OUT_8: 55 windows, 2 on the south edge, 3 on the north edge
    OUT_9: 55 windows, 2 on the south edge, 4 on the north edge
    OUT_10: 55 windows, 2 on the south edge, 7 on the north edge
    OUT_11: 55 windows, 1 on the south edge, 4 on the north edge
    OUT_12: 55 windows, 2 on the south edge, 4 on the north edge
    all draws: 220 of 273 windows, south edge 14 of 21, north edge 18 of 21
    south edge windows not judged (column from the west): 6, 10, 14, 15, 17, 18, 19
    north edge windows not judged (column from the west): 2, 3, 4

Ten edge windows were not judged. South windows 6, 10, 14 and 15 lie over the inverse
store's macros, 17 to 19 over the south end of the east column, where few cells stand,
and north windows 2 to 4 over the north queue pair. None of them was drawn in the 14
draws on 1.1's layout either, and the last four draws here added only north windows 6 and
17, so we stopped. Those windows, and 43 others away from the edges, were not judged by
the deck on this layout. The strip itself holds only M9 straps, pins and signal wires,
which the router's own checks and sign-off's routing check passed everywhere.

Region densities
----------------

Densities of the floorplan's regions (``make report-region-density``), 1.0 then 1.2:

.. list-table::
   :header-rows: 1

   * - region
     - placed, 1.0
     - placed, 1.2
     - final, 1.0
     - final, 1.2
   * - north row
     - 53.4%
     - 52.9%
     - 55.4%
     - 55.2%
   * - macro field
     - 58.0%
     - 57.9%
     - 61.9%
     - 61.3%
   * - west column
     - 43.3%
     - 44.2%
     - 46.4%
     - 47.5%
   * - east column
     - 31.8%
     - 33.5%
     - 31.3%
     - 33.2%

The north row lost 111 um2 of rows to the strip (7,310 um2 left).
