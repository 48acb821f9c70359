========================
Dentex-BJP integration
========================

Dentex-BJP is delivered as one hard block, ``bjp``, placed once in each solver tile.
This note is for the tile lead. The ports and registers are specified in the
Dentex-BJP interface document, and the behaviour in the Dentex-BJP specification.

Views
=====

``make backend`` builds every view from the repository, in ``build/``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - view
     - file
   * - layout
     - ``build/final/bjp.gds`` (the two SRAM macros are black boxes taken from the
       kit's LEF, with no layout of their own)
   * - abstract
     - ``build/views/bjp.lef``, 200.934 x 125.55 um, class BLOCK
   * - timing
     - ``build/views/bjp_SS.lib``, ``bjp_TT.lib`` and ``bjp_FF.lib``, each written in a
       session with only its corner loaded and from constraints without the port
       driving cell, so that the tile's own drivers count once
   * - netlist
     - ``build/final/bjp.v`` (functional cells, without fill and taps)
   * - parasitics
     - ``build/views/bjp_SS.spef``, ``bjp_TT.spef`` and ``bjp_FF.spef``; the kit has one
       set of RC rules, so the three differ only in their names
   * - constraints
     - ``constraints/bjp_func.sdc`` and ``constraints/bjp_shift.sdc``, with
       ``build/views/bjp_func.sdc`` as read by the views
   * - power
     - the idle, quarter-rate and workload figures of ``make check-power``

Figures that involve the SRAM macros rest on their typical-only Liberty views and
are estimates at every corner.

Outline and pins
================

The block is 200.934 um wide (west to east) and 125.55 um tall, fixed at RTL
freeze. Signals use M1 to M7 inside the block and its pins sit on M4 and M6 on the
side edges and on M5 on the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - interface
     - edge
     - notes
   * - CSR input
     - north, west part
     - ``csr_*``
   * - residual and result
     - north, east part
     - ``residual_*``, ``result_*``
   * - pass-through in
     - west
     - ``pass_in_*``, 528 pins alternating on M4 and M6 over 60 um
   * - pass-through out
     - east
     - ``pass_out_*``, each bit at the height of its input bit
   * - register port, resets, clocks, scan
     - south
     - ``core_clk`` enters near the middle of the south edge

Clocks, resets and timing budgets
=================================

``core_clk`` runs at 1.176 ns and ``reg_clk`` at 5.0 ns, asynchronous to each
other. The block's budgets count from the mean clock arrival at its port
registers: 530 ps of input delay on the CSR and residual inputs, 470 ps of output
delay on the results, 645 ps each way on the pass-through and 2.0 ns each way on
the register port, with every port driven by ``BUFx2_ASAP7_75t_R`` and loaded with
4 fF. The core clock's insertion delay inside the block is about 330 ps at the
slow corner (311 to 363 ps at the registers), and the register clock's about
110 ps. The tile's tree must allow for these.

Both resets are asynchronous at the pins and enter through synchronisers, with the
minimum lengths that the specification gives (16 core cycles for ``core_rst_n``,
8 register-clock cycles for ``reg_rst_n``).

The pass-through keeps exactly two ``core_clk`` flop stages between
``pass_in_*`` and ``pass_out_*``. They have no reset, are never gated and are
scanned.

Test
====

In shift mode both clocks run at 10 ns from the tester and ``scan_en`` is 1. The
eight chains run from ``scan_in[i]`` to ``scan_out[i]``, 1,548 flops each. Chain 7
ends with the 80 register-clock flops behind a lockup latch, so ``scan_out[7]`` is
timed on ``reg_clk``. Each scan output is gated with ``scan_en`` and is 0 in
functional mode.

Power
=====

The block's supply pins are its M9 straps, 2.0 um wide and 6.0 um apart for each
net, VDD centred at x = 3.5 + 6k um and VSS at x = 6.5 + 6k um, which run north to
south over the whole block. The tile's M9 straps must meet ours at the north and
south edges on the same pitch, width and offsets. The block has no M8, so the
tile's M8 straps meet nothing at the west and east edges. The drop analysis feeds
each net only at those strap ends and assumes no bump or pad over the block, so the
specification's 3% is the block's own share, measured from its edges. The feed
points are written from the final DEF by ``scripts/power_sources.py`` into
``signoff/power_sources.toml``. With that feed the working-queue macros see 8.0% on
VDD and 8.1% on VSS in sign-off, and this is open.

At full load the standard cells of the block draw 13.2 mW at the typical corner,
without the pass-through, and each of the eight SRAM macros is taken at 3 mW.
