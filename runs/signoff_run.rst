Clean sign-off run of commit 3ed1633
====================================

``make signoff NUM_THREADS=8`` ran in one go on a fresh clone of commit ``3ed1633``,
with ``build/`` linked to an empty folder. It synthesised the RTL, laid the block
out to GDS (about 4 minutes), wrote the hand-off views, generated the feed points,
ran the whole sign-off with ``--record`` (46 minutes at ``-j 8``), then our own
checks and the hand-off package. The routed DEF is byte for byte the one of the
trial layout t11 (``runs/grid_trials.rst``), which was laid out from the same
scripts in another folder. ``runs/signoff.csv`` holds the figures of this run.

Verdict
-------

::

    PASS  slack        36 of 36 items passed, 1041 s
    PASS  electrical   13 of 13 items passed, 1037 s
    PASS  drc          3 of 3 items passed, 1754 s
    PASS  ir           2 of 2 items passed, 1854 s
    PASS  mutants      2 of 2 items passed, 1864 s
    PASS  clocks       16 of 16 items passed, 2491 s
    PASS  sdc          21 of 21 items passed, 2494 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 262 s
    N/A   record       26 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bjp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``signoff/pending`` is empty. Every other check (lock, design, bench, coverage,
rtl, size, structure, placement, macros, grid, routing, crossings, equiv, lvs,
gatesim, parasitics, corners, power, constrained, exceptions) passed too.

Static drop and DRC
-------------------

::

    pass drop/VDD : 1.5256 % (at most 3), 10.7 mV at u_work_queue.u_ram.g_macro[0].u_macro (27.428, 111.456)
    pass drop/VSS : 1.5654 % (at most 3), 11 mV at u_work_queue.u_ram.g_macro[1].u_macro (41.812, 111.456)
    note: static, with ideal supplies: VDD at the 66 points of power.sources; VSS at the 66 points of power.sources

    pass gds/wires : 0 wires, vias or pins of the database are missing from the GDS
    pass gds/cells : 0 cells differ between the GDS and the database
    pass deck : ran 258 rules
    note: the deck ran on 55 of the die's 273 windows; --seed draws others
    note: 39896 markers lie in 15 rules that stock blocks break too, and are not judged

The worst point of both nets is at the north queue pair, with each queue macro
counted at 3.56 to 3.58 mW (its Liberty power at the workload's activity, with its
clocks gated, plus the specification's 3 mW). The drop map is
``runs/drop_map.png``. The deck judged 55 of the 273 windows that this run drew. A
second draw on the same layout (``signoff run --only drc --seed 2``) judged another
55 windows and passed as well; together the two draws cover at most 110 of the 273
windows, and the others were not run.

Timing
------

::

    pass setup/func/SS : 0.075769 ns, u_lanes.lanes[0].u_fma.product_carry[3]$_DFF_P_/QN to u_lanes.lanes[0].u_fma.sum_magnitude[74]$_DFF_P_/D
    pass hold/func/FF : 0.00514 ns, pass_in_data[144] to u_pass.west_stage[144]$_DFF_P_/D
    pass hold/func/SS : 0.02717 ns, scan_in[2] to u_apply.g_slot[1].g_column[0].column[7]$_DFF_P_/SI
    pass slew/func/SS : 0 pins over; worst u_invert.g_entry[3].stored[123]$_DFF_P_/SE 0.2807 ns (at most 0.32)
    pass capacitance/func/SS : 0 pins over; worst _45175_/Y 9.847 fF (at most 23.04)
    pass port_skew/func/SS/core_clk : 0.01058 ns (at most 0.0588); 0 of 1862 port registers over
    pass slew/func/TT : 26.124 ps (at most 60) at the clock pins

.. list-table::
   :header-rows: 1

   * - figure
     - func, SS
     - func, TT
     - func, FF
     - shift, SS
   * - setup slack
     - +75.8 ps
     - +249.8 ps
     - +322.6 ps
     - +661.2 ps
   * - hold slack
     - +27.2 ps
     - +16.1 ps
     - +5.1 ps
     - +27.2 ps
   * - mean core clock arrival at the port registers
     - 354.0 ps
     - 260.2 ps
     - 207.9 ps
     - 354.0 ps

The hold margin at the fast corner is +5.1 ps, on a pass-through input. The flow
closes hold with 8 ps in hand on its own extraction (+12.1 ps after the ECO), and
sign-off reads about 7 ps less. The netlist has 1,151 hold buffers (cells named
``hold*``), 86.2 um2 or 1.1% of the 7,905 um2 of standard cells, of which 1,018
(77.9 um2) sit on paths from input ports. At full load they draw 0.006 mW, 0.04%
of the standard cells' 14.87 mW, those on input paths 0.004 mW (from
``scripts/hold_buffers.py`` on the final netlist with sign-off's per-instance
power).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis, placed cells without fill and taps
     - 42,460; 52,084
   * - standard-cell area, utilisation
     - 7,904.6 um2; 57.8%
   * - wire length, vias
     - 580,701 um; 596,099
   * - power at full load, TT (sign-off), standard cells and macros
     - 50.96 mW, of which 36.09 mW macros (each at its Liberty power plus 3 mW)
   * - mutants, coverage
     - 30 of 30 caught; 100% of lines, 99.5% of branches
   * - apply and inversion cycles
     - 16 cycles per 8x8 block at 4 lanes (64 / lanes); 326 cycles per inversion

Every figure that touches the SRAM macros rests on their typical-only Liberty views
and is an estimate.

Own checks
----------

``make checks`` ran after the sign-off run on the same final netlist and DEF::

    chain 7: 1548 flops, not inverting, 1 lockup latches
    12384 scan flops, 12384 on chains
    chain 0: 1548 flops expected, marker after 1548 shifts, 0 mismatches
    ...
    SCAN SHIFT PASS
    final netlist build/final/bjp.v
    csr_ready 1 residual_ready 0 result_valid 0 reg_ack 0 scan_out 00000000
    RESET X CHECK PASS
    left out: 1056 pass-through flops and 49 of their clock buffers
    counted: 50979 standard cells
    run          power (mW)    ratio    limit
    idle              1.803    13.3%      15%
    quarter           4.894    36.0%      40%
    workload         13.587
    POWER RATIOS PASS
    build/final/bjp.def: 52084 standard cells without taps, fill and decaps
      R 47606, L 4478, SL 0, SRAM 0
    SLVT share 0.0% (limit 35%)
    SLVT SHARE PASS
    utilisation              56.6% (detailed placement), 57.8% (final)

All eight chains shift a marker through every flop, no control output is unknown
after reset on the synthesized and the final netlist, and both power ratios and the
SLVT share are inside their limits. The power figures count the standard cells at
the typical corner from gate-level runs without cell delays, so glitch power is not
counted.

What went wrong in this run
---------------------------

While the checks ran, ``make pictures`` was started in the same build folder with
another thread count. The detailed-route stage records its thread count among its
inputs, so that call routed the block again with two threads; the ECO result was
the same database, and the final stage, whose inputs are the database's content,
did not run again, so the sign-off run and the checks judged the layout above. The
hand-off step then found the route stage's inputs changed once more and started to
route again, and it was stopped. The hand-off package was therefore built by the
second clean run (``runs/handoff.rst``), whose final DEF and netlist are identical
to this run's.

Repeated with release 1.1
-------------------------

The clean ``make signoff`` of commit ``1c0852f`` (record ``runs/metal_eco.rst``) built
release 1.0 again from an empty ``build/`` and gave the same final DEF
(sha256 ``85293394``) and netlist (``ad5cc153``). Its whole run of
``signoff/bjp.toml`` ended ``SIGNOFF PASS bjp: 29 passed``, now with two planted
faults caught (the queue clock gate held open besides the register port's reset), and
left the ``bjp`` rows of ``runs/signoff.csv`` unchanged. The drop read 1.5256% on VDD
and 1.5654% on VSS, against 1.53% and 1.57% above.
