========================
Dentex-BJP integration
========================

Dentex-BJP is delivered as one hard block, ``bjp``, placed once in each solver tile.
These notes give the tile what it needs to place, supply, clock and test the block.
The ports and registers are specified in the Dentex-BJP interface, and the behaviour
in the Dentex-BJP specification. Every position below was measured on the final
routed DEF, and the abstract LEF carries the same pin shapes.


Hand-off views
==============

The current release is 2.1: 2.0.1's block with its power recovered on the same die, rows
and pins (see Moving from 2.0.1 to 2.1), closed at 1 GHz and signed off at both 1 GHz and
850 MHz, so the tile takes the same views in either part, and the package is complete
with its model check and manifest. The die, the core inset, the ports, the signal pins and the supply
contract are those of 1.2 (see Moving from 1.2 to 2.0), and the flow writes every view
of the package itself.

``make handoff`` builds the package in ``build/handoff/`` from the final database, its
views and the power runs of the testbench, and ``make signoff`` ends with it, after the
flow, the sign-off run and our own checks. The corners are SS, TT and FF.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``bjp.gds``
     - layout, the final DEF merged with the kit's cell layouts, fill and taps
       included (the SRAM macros are black boxes, because the kit has no layout of
       them)
   * - ``bjp.lef``
     - abstract, CLASS BLOCK, with ``SIZE`` equal to the die, the pins, and one blockage a
       layer over the die
   * - ``bjp.v``
     - final netlist with the scan chains stitched (functional cells, without fill
       and taps)
   * - ``scan_chains.txt``
     - the eight chains with their ports, lengths, lockup latch and register order,
       checked against the stitching log
   * - ``bjp_SS_late.lib``, ``bjp_SS_early.lib``, and the same for TT and FF
     - timing models of the functional mode, a late and an early model for each
       corner (see Timing models), each pair made from a model written in a session
       with only its corner's libraries and without the port driving cell, so that the
       tile's own drivers count once, and with the inputs of a gate that carry one
       signal timed one by one, as sign-off's timer times them; the clock-to-output
       arcs are timed flat by sign-off's timer at every point of their tables
   * - ``bjp_SS.spef``, ``bjp_TT.spef``, ``bjp_FF.spef``
     - parasitics of the routed database (the kit has one set of RC rules, so the
       three differ only in their names)
   * - ``bjp_func_1ghz_SS.sdc``, ``bjp_shift_1ghz_SS.sdc``, the same for TT and FF,
       and the same for ``850mhz``
     - constraints of both modes of each grade at each corner as the timer read them,
       standing alone, with the port delays written as numbers against that corner's
       reference register (each file is read back alone and must time alike)
   * - ``power_1ghz.txt``, ``power_850mhz.txt``
     - power of each grade at idle, quarter rate and full load, by component and
       group, with the pass-through apart and the two ratios
   * - ``liberty_check.txt``
     - the timing models, read as the tile reads them, against the routed database's
       timing, port group by port group and corner, with a pass line for 1 ps and the
       verdict of the check's probe (a copy of the TT model with one hold arc moved by
       2 ps, which the check must fail)
   * - ``manifest.txt``
     - what each file is, its SHA-256 checksum, the commit of the tree that built it
       and the inputs it was built from

A copy of the package can be checked with ``grep -v '^#' manifest.txt | sha256sum -c``.


Outline and pins
================

The block is 200.934 um wide (west to east) and 125.55 um tall, which is 465 rows of
0.27 um by 3,721 sites of 0.054 um. The outline was fixed at RTL freeze. The core is one
row smaller at the north and south edges: its 463 rows run from y 0.27 to 125.28 um,
and its west and east edges are those of the die. Every shape, pin and blockage of the
block lies inside the die. Signals route on M1 to M7 only, the supply pins are the M9
straps (see Supply), and the LEF blocks M1 to M9 over the whole die.

The strips of 0.27 um along the north and south edges hold no row, cell, fill or tap.
Only the M9 straps cross them, with the signal pins on M5 and their wires. The rails
nearest those edges are VDD at y 0.27 um and VSS at 125.28 um, and no rail or via stack
reaches the edge. A block that abuts our north or south edge therefore shares no rail
net with us and may carry any net on its own edge row. It keeps to its own side of the
edge and to the usual spacing from our pins and M9 straps, which end on the edge. On the
west and east edges the row rails end on the die edge, as in 1.0 and 1.1, with VDD and
VSS alternating from VDD at y 0.27 um; these ends are not pins.

The signal pins sit on M5 on the north and south edges (24 nm wide, 84 nm deep) and
on M4 and M6 on the west and east edges. The table gives pin centres, x along the
north and south edges and y along the west and east edges.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 34 16

   * - pins
     - edge
     - layer
     - range (um)
     - pins
   * - ``csr_*``
     - north
     - M5
     - x 0.780 to 85.644
     - 258
   * - ``result_*``
     - north
     - M5
     - x 114.924 to 146.124
     - 130
   * - ``residual_valid``, ``residual_ready``
     - north
     - M5
     - x 114.732 to 114.828
     - 2
   * - ``residual_data``
     - north
     - M5
     - x 160.428 to 197.388
     - 128
   * - ``pass_in_*``
     - west
     - M4, M6
     - y 4.956 to 64.848
     - 528
   * - ``pass_out_*``
     - east
     - M4, M6
     - y 4.956 to 64.848
     - 528
   * - ``reg_*`` (without ``reg_clk`` and ``reg_rst_n``)
     - south
     - M5
     - x 7.596 to 21.228
     - 75
   * - ``reg_rst_n``
     - south
     - M5
     - x 14.700
     - 1
   * - ``reg_clk``
     - south
     - M5
     - x 15.852
     - 1
   * - ``core_rst_n``
     - south
     - M5
     - x 17.772
     - 1
   * - ``core_clk``
     - south
     - M5
     - x 100.428
     - 1
   * - ``scan_en``, ``scan_in[2:0]``, ``scan_out[7:0]``
     - south
     - M5
     - x 152.940 to 155.148
     - 12
   * - ``scan_in[7:3]``
     - south
     - M5
     - x 199.404 to 199.788
     - 5
   * - ``VDD``, ``VSS``
     - north and south
     - M9
     - 33 straps each (see Supply)
     -

That makes 1,670 signal pins.

Pass-through
------------

Bit k of ``pass_out_*`` stands at the same height and on the same layer as bit k of
``pass_in_*``, which we checked for all 528 bits. The lowest pin is bit 511 of the
data and the order rises from there, so ``pass_*_data[0]`` is the highest data bit,
and the sideband follows above it from bit 15 up to bit 0. Odd bits (data and
sideband) are on M4 and even bits on M6, so neighbouring bits alternate layers.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - bit
     - layer
     - y (um)
   * - ``pass_*_data[511]``, the lowest pin
     - M4
     - 4.956
   * - ``pass_*_data[510]``
     - M6
     - 5.072
   * - ``pass_*_data[1]``
     - M4
     - 62.940
   * - ``pass_*_data[0]``
     - M6
     - 63.056
   * - ``pass_*_sideband[15]``
     - M4
     - 63.180
   * - ``pass_*_sideband[0]``, the highest pin
     - M6
     - 64.848

The pitch is not uniform. The 527 steps between neighbouring bits average
113.6 nm and range from 52 to 172 nm. Along one layer the M4 pins are 192 or 240 nm
apart (4 or 5 tracks of 48 nm) and the M6 pins 192 or 256 nm (3 or 4 tracks of
64 nm). The M4 pins are 84 nm deep and 24 nm tall, the M6 pins 70 nm by 32 nm. The
exact height of every bit is in the LEF.

The bus keeps exactly two ``core_clk`` flop stages inside the block. The first stands
at the west edge (x 0.1 to 6.6 um) and the second at the east edge (x 192.9 to
199.5 um), both over y 5.1 to 64.5 um. The flops have no reset, are never gated and
are scanned.


Supply
======

The block's supply pins are its M9 straps, 2.0 um wide, which run north to south
over the whole block. Each net has 33 straps on a 6.0 um pitch, with VDD centred at
x = 3.5 + 6k um (3.5 to 195.5) and VSS at x = 6.5 + 6k um (6.5 to 198.5), for
k = 0 to 32. The grid has no M8 straps (M8 appears only as the landing pads inside
the via stacks), so the tile's M8 meets nothing at the west and east edges. The
tile's M9 straps must meet ours at the north and south edges on the same pitch,
width and offsets.

The supply pins of the DEF and LEF are exactly these 66 straps, each from y 0 to
125.55 um. The feed points of the drop analysis are the strap ends, one at each end of each
strap on its centre line, 0.5 um inside the edge (66 a net). They are generated from the final DEF
by ``scripts/power_sources.py`` into ``signoff/power_sources.toml``. No bump or pad
is assumed over the block, so the specification's 3% static drop per rail is the
block's own share, measured from its edges, with 3 mW for each SRAM macro. The
tile's drop up to our strap ends adds to it. Sign-off reads 1.55% (10.9 mV) on VDD and 1.59%
(11.1 mV) on VSS, both at the south pair of the working queue (run record
``runs/core_inset.rst``).

Every SRAM macro has its clocks gated, each through its own gate beside the macro,
so a macro sees a clock edge only in a cycle in which it reads or writes. The tile
sees this as lower macro power. At full load it takes the clock power of each queue
macro from about 4.6 mW to about 0.5 mW by the macro's typical model, and that of the
inverse-store macros from about 2.8 mW each to about 1.3 mW for the pair that apply
reads and 0.15 mW for the pair that the inverter writes.


Clocks, resets and timing budgets
=================================

Both clocks enter on the south edge and are asynchronous to each other. In shift
mode both run at 10 ns from the tester. The insertion delays below are those of the
clock-tree stage at the slow corner, measured from our clock pin to the
clock pins of the registers and macros, and the tile's tree must allow for them.

.. list-table::
   :header-rows: 1
   :widths: 14 18 34 34

   * - clock
     - period
     - insertion delay at the registers, SS
     - at the SRAM clock pins, SS
   * - ``core_clk``
     - 1.0 ns (1 GHz) or 1.176 ns (850 MHz)
     - 295.5 to 322.1 ps (skew 26.6 ps)
     - 302.3 to 311.8 ps (inverse store), 314.9 to 323.6 ps (working queue)
   * - ``reg_clk``
     - 5.0 ns
     - 122.4 to 129.5 ps (skew 7.2 ps)
     - none

The clock uncertainty is 35 ps for setup and 8 ps for hold. Both resets are active
low and asynchronous at the pins, and each enters its domains through a three-flop
synchroniser. Only the wire from a reset pin to its first stage is timed, to one
core period, and hold is not checked there. A reset must be held low for at least
the lengths that the specification gives in its section Minimum reset lengths.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - reset
     - minimum ``core_clk`` cycles
     - minimum ``reg_clk`` cycles
   * - ``core_rst_n``
     - 16
     - none
   * - ``reg_rst_n``
     - 16
     - 8

At the functional clocks the eight ``reg_clk`` cycles (40 ns) are the longer and
cover both.

Port budgets
------------

The external delays are those of the specification's limits for each grade. They
count from the mean clock arrival at the block's registers, taken at each corner as the
register nearest that mean, and the hand-off constraints write them as numbers against
that reference register. Sign-off also holds every port register to within 5% of the
period of the mean; on release 2.0 they lie within 26.8 ps of it at SS, 22.3 ps at TT
and 19.0 ps at FF, against 50 ps at 1 GHz (the inverse store's read-data registers
are the farthest). The inside budget is what is left in the block after the external delay, the
setup uncertainty and the flop's own setup or clock-to-output. Every input is driven
by ``BUFx2_ASAP7_75t_R`` and every output is loaded with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 12 22 18 18

   * - ports
     - clock
     - external delay (ps)
     - inside, inputs (ps)
     - inside, outputs (ps)
   * - ``csr_*``, ``residual_*``, ``result_*``, 1 GHz
     - ``core_clk``
     - 451 in, 400 out
     - 479
     - 485
   * - ``csr_*``, ``residual_*``, ``result_*``, 850 MHz
     - ``core_clk``
     - 530 in, 470 out
     - 576
     - 591
   * - ``pass_in_*``, ``pass_out_*``, 1 GHz
     - ``core_clk``
     - 549 each way
     - 381
     - 336
   * - ``pass_in_*``, ``pass_out_*``, 850 MHz
     - ``core_clk``
     - 645 each way
     - 461
     - 416
   * - ``reg_*``
     - ``reg_clk``
     - 2,000 each way
     - 2,930
     - 2,885
   * - ``scan_*``, functional mode
     - ``core_clk`` (``scan_out[7]`` on ``reg_clk``)
     - 30% of the period (300 at 1 GHz, 352.8 at 850 MHz, and 1,500 for
       ``scan_out[7]``)
     -
     -
   * - every port, shift mode
     - both at 10 ns
     - 30% of the period (3,000)
     - 6,930
     - 6,885

Every input's minimum external delay is 0 ps, and every output's too. Hold at the
ports is therefore closed inside the block against 0 ps, with the interface
registers beside their pins and hold buffers in front of them. The tile must not
deliver data to our pins earlier than its own clock edge, taken at the mean clock
arrival at our registers. The Liberty models carry this as hold constraints at
the input pins against our clock pins, with our insertion delay included.

``csr_tag[31:30]`` are reserved and have no load inside the block, so they are
unconstrained endpoints.

Timing models
-------------

Each corner has a pair of timing models, ``bjp_<corner>_late.lib`` and
``bjp_<corner>_early.lib``, which already carry the block's on-chip variation derates
(5% on cells and wires, 10% on the SRAM macros, none of which lies on a port arc). In
OpenSTA the tile reads both for the same corner, the late model with
``read_liberty -max`` and the early model with ``read_liberty -min`` (for example
``bjp_SS_late.lib`` and ``bjp_SS_early.lib`` at the slow corner). Any other timer
takes the late model as the corner's library for maximum (setup) analysis and the
early model for minimum (hold) analysis. The block instance must not be derated
again. Where the tile sets a global derate, it also sets a cell delay derate of 1.0,
early and late, on the block instance, which overrides the global value::

    set_timing_derate -early 1.0 -cell_delay [get_cells u_bjp]
    set_timing_derate -late 1.0 -cell_delay [get_cells u_bjp]

The clock-to-output arcs of release 2.1's pair are timed flat on the routed block by
sign-off's timer, with the block's derates, at each point of their tables: the clock
pin's transition at 0, 40, 80, 160 and 320 ps by an external load of 0, 1.5, 3, 5, 8,
12 and 23 fF on the output (the load axis adds the pin's own capacitance, as the timer
does). The late model holds the latest arrivals and the early model the earliest. A
tile that drives our clock slower than 320 ps or loads an output with more than 23 fF
reads an extrapolation. The model writer's own tables, which 2.0.1's pair holds, stood
up to 1.15 ps later than the routed block at SS on the 2.1 layout (run record
``runs/handoff.rst``, Package of release 2.1).

Read this way, the pair of release 2.0.1 agrees with the routed block's own timing
within 1 ps on every setup, hold and clock-to-output arc at every corner, for a rising
and for a falling edge of the data alike: the largest difference is +0.769 ps at SS
(the late clock-to-output of ``residual_ready``, falling), +0.659 ps at TT and
+0.482 ps at FF, and the hold arcs agree within 0.34 ps. 2.1's pair agrees within
0.24 ps: its largest differences are setup and hold arcs (+0.227 ps at SS, +0.240 ps
at TT, +0.130 ps at FF), and its clock-to-output arcs agree within 0.07 ps. Release 2.0's pair asked up
to 8.8 ps more hold than the routed block needs (``result_ready``, falling data, at SS;
6.3 ps at TT, and 2.7 ps at ``residual_valid`` at FF), because the tool that wrote it
timed two inputs of one gate that carry one signal as switching together; 2.0.1's
models are written without that. Only the clock-to-output arcs
differ between the two models, the latest against the earliest arrivals, and the setup
and hold arcs are the same in both, because they were taken from the derated paths
inside the block.


Test
====

In shift mode both clocks run at 10 ns from the tester, ``scan_en`` is 1 and every
clock gate is open through its test pin. The eight chains run from ``scan_in[i]`` to
``scan_out[i]`` and hold 1,548 flops each, 12,384 in all, which is every flop of the
netlist, the 1,056 pass-through flops included. We counted them by tracing each
chain back from its output in the final netlist, and the stitching log gives the
same lengths.

Chain 7 starts with 1,468 ``core_clk`` flops, passes the lockup latch
``scan_lockup`` (``DLLx1_ASAP7_75t_R``, clocked by ``core_clk`` and transparent
while it is low) and ends with the 80 ``reg_clk`` flops. ``scan_out[7]`` is
therefore launched by ``reg_clk``, and the constraints of both modes time it on
that clock. Each scan output leaves through an AND with ``scan_en``, so it is 0 in
functional mode.


Power
=====

Standard-cell power is measured on the final netlist at the typical corner, with
the TT parasitics and the hand-off's functional constraints, from the activity of
three gate-level runs of the testbench. The ``idle`` run keeps a system active with
no stream traffic, the ``quarter`` run is the workload at a quarter of its rate, and
the sustained ``workload`` run is full load. Glitch power is not counted, because the
runs have no cell delays. The ratios count the standard cells without the
pass-through flops and the clock buffers that drive only them, and they leave the
macros aside.

The figures below are those of the hand-off's power reports of release 2.1,
``power_1ghz.txt`` and ``power_850mhz.txt``: the same netlist, with the testbench run at
each grade's period (run record ``runs/power_recovery.rst``).

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - figure (mW)
     - idle, 1 GHz
     - quarter, 1 GHz
     - full, 1 GHz
     - idle, 850 MHz
     - quarter, 850 MHz
     - full, 850 MHz
   * - internal
     - 2.029
     - 5.140
     - 13.691
     - 1.727
     - 4.493
     - 11.645
   * - switching
     - 0.738
     - 2.636
     - 7.777
     - 0.628
     - 2.324
     - 6.614
   * - leakage
     - 1.052
     - 1.048
     - 1.047
     - 1.052
     - 1.048
     - 1.047
   * - clock tree
     - 0.733
     - 1.298
     - 2.819
     - 0.625
     - 1.130
     - 2.399
   * - registers
     - 0.247
     - 1.734
     - 5.877
     - 0.211
     - 1.542
     - 4.999
   * - logic
     - 0.015
     - 1.779
     - 6.484
     - 0.015
     - 1.590
     - 5.516
   * - macros (estimate, Liberty only)
     - 1.031
     - 2.220
     - 5.542
     - 1.031
     - 2.077
     - 4.868
   * - pass-through flops and their clock buffers, apart
     - 1.793
     - 1.793
     - 1.793
     - 1.525
     - 1.525
     - 1.525
   * - whole block
     - 3.818
     - 8.823
     - 22.515
     - 3.406
     - 7.864
     - 19.306
   * - counted in the ratios
     - 0.994
     - 4.811
     - 15.180
     - 0.850
     - 4.262
     - 12.913
   * - ratio to full load (at most 15% idle, 40% quarter rate)
     - 6.5%
     - 31.7%
     -
     - 6.6%
     - 33.0%
     -

The internal, switching and leakage rows are of the whole block. The drop analysis
counts each macro at 3.53 mW at 1 GHz (3 mW at 850 MHz) more than its Liberty power, as
the specification asks; the drop is 1.81% on VDD and 1.86% on VSS at 1 GHz, 1.54% and 1.59% at
850 MHz.

Both SRAM macros have only a typical Liberty view, which serves every corner. Every
macro power figure, in all three runs, is therefore an estimate, and so is every
timing path that starts or ends at a macro, at every corner (these are timed with a
10% derate in place of 5%). Every port is registered beside its pin, so no port arc
of the Liberty models passes through a macro.


Moving from 2.0.1 to 2.1
========================

Nothing changes in placement, pins or supply: the die, the rows, the core inset, every
signal pin and the supply pins are 2.0.1's (``make check-pins`` and ``make check-views``
pass), and so are the supply contract and every cycle count seen at a port. The tile
takes every file of the package again: the GDS, LEF, netlist, parasitics, timing models,
constraints and power reports are new, because the RTL and the clock tree changed.

* Power. Every SRAM macro's clock is now gated, the inverse store's as the working
  queue's, and the tree is smaller. At 1 GHz the whole block draws 3.818 mW at idle
  (15.509 in 2.0.1) and 22.515 mW at full load (31.643), by the typical models of the
  macros (the Power section gives both grades).
* Clock insertion delays. The tree comes earlier: the registers 295.5 to 322.1 ps after
  our clock pin at SS (332.7 to 355.6 ps in 2.0.1) and the macros 302.3 to 323.6 ps
  (335.8 to 371.1 ps), while the register clock's tree comes later, 122.4 to 129.5 ps
  (99.2 to 104.7 ps). A tile that balanced its tree to 2.0.1's balances again to the
  table in Clocks, resets and timing budgets.
* Timing models. The six models are written from the new layout as 2.0.1's were, but
  their clock-to-output arcs are timed flat by sign-off's timer at every table point
  (Timing models above), in place of the model writer's tables, which stood up to
  1.15 ps late at SS. The package's own check compares them with the routed block at
  each corner and edge: within 0.24 ps, and within 0.07 ps on the clock-to-output
  arcs. Each output now has one clock-to-output timing group in each model.
* The IR-drop contract is unchanged: the drop analysis still takes each SRAM at
  3.53 mW at 1 GHz (3 mW at 850 MHz), more than the gated macros draw.

Moving from 2.0 to 2.0.1
========================

The tile takes the six timing models (``bjp_SS_late.lib`` to ``bjp_FF_early.lib``), the
model check ``liberty_check.txt`` and the manifest, which 2.0's package lacked, and
nothing else. The layout, the GDS, the LEF, the netlist, the parasitics, the
constraints and the power reports are those of 2.0 (the manifest lists their
checksums, and the run record compares them with 2.0's). The models differ from 2.0's
in 7 to 14 of the 9,410 tables of each model, all setup, hold or minimum-period tables,
and no delay table changed: the falling-data hold of ``result_ready`` falls by up to
8.75 ps (SS), ``residual_valid``'s hold by up to 2.64 ps (FF; at TT from 169.40 to
168.04 ps for falling data at 0 ps of slew), the minimum period of ``core_clk`` by 0.30
to 0.52 ps, and the rest by 0.41 ps or less. A tile that timed with 2.0's models saw
these holds as larger than they are, the safe side, and needs no change other than
taking the new files.

Moving from 1.2 to 2.0
======================

Nothing changes in placement, pins or supply: the die, the core inset, every signal
pin, the 66 supply pins and the supply contract are those of 1.2, and
``make check-pins`` and ``make check-views`` pass unchanged on the 2.0 layout. Every
cycle count at the ports is unchanged, and the pass-through keeps its two stages. The
block is laid out again inside them, so the tile takes new files: the netlist, the
GDS, the LEF, the timing models and parasitics, the constraints of both grades and
the power reports of both grades. The clock insertion delays are new (Clocks, resets
and timing budgets), about 35 ps longer than 1.2's, and a tile that balanced its tree
to 1.2 balances it again. At 1 GHz the external delays are the 1 GHz grade's (451,
400 and 549 ps); at 850 MHz they are those of 1.2.

Moving from 1.1 to 1.2
======================

A tile that has placed 1.1 keeps its placement and its routes to the block. The die,
the ports, every signal pin (name, layer, shape and place, and so their order), the 66
supply pins and the supply contract are those of 1.1; ``make check-pins`` holds the DEF
and LEF to a table generated from the 1.1 DEF. The block is laid out again inside them,
so the tile takes new files: the GDS, the LEF (whose blockages now lie on the die), the
netlist, the timing models and the parasitics, and the constraints of the package,
whose port delays are written against this layout's reference registers. The RTL and
the committed constraints are unchanged. The first and last rows' rails and stacks no
longer meet the north and south edges, so the rule of 1.1 that an abutting block must
carry our rail net on a shared edge no longer applies.

Moving from 1.0 to 1.1
======================

Release 1.1 is the 1.0 layout after a metal-only ECO, so a tile that has placed 1.0
keeps its placement. The outline, the signal pins, the netlist (byte for byte), every
cell and its place, and every wire and via from M1 to M8 are those of 1.0, and the
sign-off run of 1.1 holds them to the 1.0 database. Only these differ:

* the M9 strap wires end on the north and south edges (y 0 to 125.55 um) instead of
  up to 40 nm past them,
* the supply pins of the DEF and LEF are the 66 M9 straps alone, without the 1.0
  squares on M1 and M2 at the row-rail ends on the west and east edges,
* the LEF's blockages follow each layer's own shapes instead of one box on every
  layer,
* the timing models are a late and early pair for each corner with the block's
  derates inside, read with ``-max`` and ``-min`` and not derated again (see Timing
  models), in place of one model for each corner that the tile had to derate by 5%.

The tile swaps the GDS, LEF, DEF and Liberty files and drops its own derate on the
block instance. The netlist and the constraints are unchanged in content. The SPEF is
extracted again from the ECO's database and differs from 1.0's in 3,604 of its 3.0
million lines, all small coupling capacitances.

Open items
==========

The open items of the release are listed in the README and in the run record. The
points below concern integration.

* The hold margin at the input ports rests on the ``BUFx2_ASAP7_75t_R`` driver of the
  constraints. With it sign-off reads +9.4 ps at FF on release 2.0 (``pass_in_data[199]``;
  1.2 read +12.0 ps at an input port). The hold that the models ask at the pass-through
  inputs, with each input's minimum delay of 0 counted from the hand-off constraints'
  reference register and the clock port ideal, is (worst slack, ps; the flat block in
  brackets):

  .. list-table::
     :header-rows: 1
     :widths: 16 42 42

     * - corner
       - ideal source
       - ``BUFx2_ASAP7_75t_R``, 4 fF
     * - SS
       - +26.77 (+26.69), ``pass_in_data[419]``
       - +58.98 (+58.35), ``pass_in_data[112]``
     * - TT
       - +9.30 (+9.38), ``pass_in_data[419]``
       - +31.02 (+30.52), ``pass_in_data[419]``
     * - FF
       - +0.28 (+0.35), ``pass_in_data[261]``
       - +15.37 (+15.03), ``pass_in_data[199]``

  So a tile that drives ``pass_in_*`` from an ideal source still meets hold at FF with
  the models, by 0.28 ps, and the contracted driver gives 15 ps more; a driver faster
  than that buffer needs no pad unless it also comes earlier than the reference
  register's clock. The -4.71 ps that 2.0's notes gave without the driver was the views
  session's own worst slack, taken against another reference register whose clock
  arrives 5.0 ps earlier; it is not what the models ask. Figures from the package of
  2.0.1's clean run (``build/handoff_work/port_hold.txt``, not part of the package).
