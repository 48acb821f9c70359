Release 2.0: the 1 GHz grade
============================

Release 2.0 is one layout of the block, closed at 1 GHz at SS 0.63 V 100 C with hold
at FF and signed off at both 1 GHz and 850 MHz. It keeps 1.2's die, core inset, signal
pins, supply contract, pass-through stages and every cycle count at the ports. The
grade is one setting of the constraints (``constraints/bjp_grade.sdc``): 1,000 ps and
451/400/549 ps of external delay at 1 GHz, 1,176 ps and 530/470/645 ps at 850 MHz.
``signoff/bjp_1ghz.toml`` and ``signoff/bjp.toml`` judge the same ``build/final``.

The runs below decided the grade, in order. Setup is at SS and hold at FF, with 5% OCV
and the specification's uncertainty; "flow" is the flow's own extraction after the ECO
stage, "sign-off" is ``signoff run signoff/bjp_1ghz.toml --only slack,electrical`` on
that layout. Placed timing has ideal clocks.

Trial at placement (commit ``3c9b4dc``)
---------------------------------------

Synthesis at 1,000 ps with RVT and LVT, as 1.2: 43,157 cells, 12,384 registers, the
estimate met with 6 ps. After detailed placement (``make timing``), worst setup by path
class (``flow/path_classes.tcl``)::

    class        worst ps endpoints  missing   <50 ps  worst path
    lanes           -23.7      4502        2       51  u_lanes.lanes[3].u_fma.operand_a[28] -> u_lanes.lanes[3].u_fma.product_sum[30]
    pivot           123.9      5352        0        0  u_work_queue.u_ram.g_macro[0].read_word_held[3] -> u_invert.best_row[2]
    reciprocal       16.3       296        0       14  u_invert.u_reciprocal.triple[0] -> u_invert.u_reciprocal.remainder[14]
    gating          232.2       127        0        0  u_inverse_store.u_ram.bank_read[2] -> u_inverse_store.u_ram.u_read_gate.u_icg/ENA
    ports            34.9       792        0        3  residual_valid -> u_apply.iterations_open[3]
    pass            164.6      2640        0        0  u_pass.east_stage[97] -> pass_out_data[97]
    crossings       271.4       350        0        0  u_reg_port.access_address[6] -> u_reg_port.read_hold[1]

The plan for each class:

* lanes: FMA stage 1, operand to partial-product sum (seven full adders after the
  partial-product select). Two endpoints miss by 24 ps with ideal clocks; repair
  after the tree sizes them. No RTL change unless repair fails.
* pivot, reciprocal: no action; the reciprocal's remainder step is watched.
* gating: ideal clocks hide that a gate sees its clock early; read after the tree.
* ports: ``residual_valid`` reaches the apply unit's state through the whole
  input-parse cone. It is fixed at its cause in the RTL (below).
* pass, crossings: no action.

The same trial carried to GDS: router 0 violations, flow +28.6 ps setup and +11.7 ps
hold after the ECO stage, sign-off slack and electrical PASS with +39.4 ps setup (lanes, stage 1) and
+10.7 ps hold. The worst port path was ``residual_valid`` into the apply unit's beat
gate, +49.9 ps: the gate is clocked 196 ps before the reference register. The
``residual_valid`` path to the ready flop had 329.5 ps of data path from the pin
(493.5 ps in 1.2), eight cells after the port buffer, with +113 ps.

Threshold voltages
------------------

A second trial allowed SLVT in synthesis and repair. Synthesis gave 9.3% SLVT cells and
the routed layout 6.8% (3,527 cells). Global route read +22.3 ps setup against +22.4 ps
without SLVT, and the routed layout +44.9 ps against +28.6 ps (flow's extraction, before
the ECO stage). Its ECO stage did not end: each incremental route left 10 to 20 router
violations, and it was stopped after 55 minutes. RVT and LVT alone close 1 GHz, so SLVT
is not used: the flow prints the cells of each flavour after every stage
that can change flavours and stops above 35% SLVT. Every stage of release 2.0 prints
0 SLVT cells.

Runs of release 2.0
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - commit
     - change
     - result
   * - ``11ee57b``
     - ``residual_ready``'s next value formed from registered state for both values
       of ``residual_valid``, which only selects
     - sign-off setup +47.9 ps; hold FAIL at FF, 11 pass-through inputs, worst
       -0.6 ps (``pass_in_data[142]``), where the flow read +12.0 ps
   * - ``845b2f6``
     - flow repairs input hold against sign-off's fast-corner reference
     - sign-off PASS, setup +47.1 ps, hold +9.3 ps; synthesis had folded the two arms
       of the select back into one cone behind the take (11 cells, 275.8 ps)
   * - ``a00c19c``
     - both arms kept nets
     - sign-off PASS, setup +53.3 ps, hold +9.4 ps; ``residual_valid`` to the ready
       flop 209.0 ps from the pin (+226.8 ps); 1,360 hold buffers

The hold miss of ``11ee57b``. Sign-off loads one corner a session and counts the port
delays from the register nearest that corner's mean clock arrival. At FF that was
``u_invert.g_scaled[1].stored[82]``, 164.2 ps (early). The flow loads both corners
and takes one register for both, nearest the two means together; at FF its register,
``u_apply.g_slot[0].g_column[1].column[178]``, stood at 175.0 ps, 10.8 ps later, so
every input's hold read 10 to 12 ps better in the flow. The pass-through inputs,
whose west stage is clocked up to 13 ps after the mean, had only the input buffer
and one hold cell (42 ps of data path at FF) and missed. The fix
(``align_fast_port_reference`` in ``flow/checks.tcl``) measures the gap between the
flow's reference and the fast mean before each hold repair and moves the minimum
input delays on ``core_clk`` earlier by it (6.5, 4.2 and 6.2 ps at the tree,
global-route and ECO stages of ``a00c19c``). On the layout of ``11ee57b`` the flow
then read +0.2 ps where sign-off read -0.6 ps.

The ``residual_valid`` path. In 1.2 it ran from the north pin through eight cells of
the input-parse next state (take, segment end, the slot compare and the free test) to
the ready flop. ``11ee57b`` writes the ready flop's next value as
``residual_valid ? ready_after(residual_ready) : ready_after(0)``, both arms from
registered state. Synthesis proved the two forms equal and built the shorter cone of
the old form again; ``a00c19c`` keeps both arms as nets, so the port reaches only
the select and the synchronous reset. Placed, the port class then reads
``residual_valid`` to ``iterations_open``; after the ECO stage the worst port path is
``result_ready`` to ``iterations_open`` at +96.6 ps (flow).

Threshold voltages at 2.0 beside 1.2
------------------------------------

Cells and cell area from ``scripts/slvt_share.py`` on each final DEF (taps, fill and
decaps aside), leakage of the standard cells from the idle run of ``make check-power``
(TT, the run's states):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - flavour
     - cells, 1.2
     - cells, 2.0
     - area, 1.2 (um2)
     - area, 2.0 (um2)
     - leakage at idle, 1.2 (uW)
     - leakage at idle, 2.0 (uW)
   * - RVT
     - 49,348
     - 40,434
     - 7,539.2
     - 6,741.3
     - 6.6
     - 5.8
   * - LVT
     - 3,027
     - 12,343
     - 396.1
     - 1,209.0
     - 6.7
     - 14.9
   * - SLVT
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - all
     - 52,375
     - 52,777
     - 7,935.3
     - 7,950.4
     - 13.3
     - 20.7

LVT doubles the cells' leakage, but at TT it is some 21 uW of a 1.7 mW idle figure, so
it moves the idle ratio by about a tenth of a point; the idle power is the clock tree's
and the registers'. No SLVT cell is used, so SLVT adds nothing to the idle ratio.

Clean ``make signoff`` of ``cdd2060``
-------------------------------------

From an empty build folder on a clean checkout: the flow gave the same final DEF and
netlist as the development build of ``a00c19c``; then the whole sign-off run of each
grade on that layout, the own checks beside them and the package. Excerpts of the 1 GHz
run (``signoff/bjp_1ghz.toml``)::

    pass setup/func/SS : 0.053294 ns, u_lanes.lanes[1].u_fma.operand_a[11]$_DFF_P_/QN to u_lanes.lanes[1].u_fma.product_sum[19]$_DFF_P_/D
    pass hold/func/FF : 0.009425 ns, pass_in_data[199] to u_pass.west_stage[199]$_DFF_P_/D
    pass output_hold/func/FF : 0.052567 ns, u_pass.east_stage[58]$_DFF_P_/QN to pass_out_data[58]
    pass port_skew/func/SS/core_clk : 0.0268 ns (at most 0.05), u_inverse_store.u_ram.read_data[130]$_DFF_P_/CLK at 0.3732, mean 0.3464
    pass slew/func/TT : 26.499 ps (at most 60); 0 of 12385 pins over
    pass drop/VDD : 1.8166 % (at most 3), 12.7 mV at u_work_queue.u_ram.g_macro[2].u_macro
    pass drop/VSS : 1.8556 % (at most 3), 13 mV at u_work_queue.u_ram.g_macro[3].u_macro
    pass power/period/core_clk : the workload test=workload,seed=1 runs core_clk at 1 ns, and the mode func signs it off at 1 ns
    pass goals : apply_cycles_times_lanes 64 (at most 64), bench_invert_block_cycles 326 (at most 400), die_area_um2 25227 (at most 25228)
    pass mutants : 30 of 30 caught; faults 6 of 6
    SIGNOFF PASS bjp_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The own checks' power at both grades on the same netlist (``make check-power``, final
SPEF, standard cells without the pass-through flops and their 71 clock buffers)::

    grade    run        power (mW)   ratio   limit
    1ghz     idle            1.708   10.8%     15%
    1ghz     quarter         5.686   35.8%     40%
    1ghz     workload       15.878
    850mhz   idle            1.457   10.8%     15%
    850mhz   quarter         4.634   34.3%     40%
    850mhz   workload       13.507

1.2 read 1.434, 4.557 and 13.345 mW at 850 MHz (10.7% and 34.1%). The 1,360 hold buffers
(97.6 um2, 1,039 of them on input-port paths; ``scripts/hold_buffers.py``) compare with
1.2's 1,322.

The clean run took 156 minutes. Both sign-off runs ended SIGNOFF PASS (29 checks each;
the 850 MHz run read +162.6 ps of setup, +9.4 ps of hold, 1.55% and 1.59% of drop at
3.0 mW a macro and the same port skew). Every own check passed at both grades. The
hand-off package was built but for its last step: the check of the timing models
(``scripts/handoff_liberty_check.py``, 1 ps bar) failed on one arc, so ``make signoff``
exited 2 and ``liberty_check.txt`` and ``manifest.txt`` were not written::

    SS, model as written: largest difference +0.766 ps, clock-to-output late of pass_out_data[2] (model 603.034, flat 602.268)
    TT, model as written: largest difference +1.415 ps, hold of residual_valid (model 169.400, flat 167.985)
    FF, model as written: largest difference +0.763 ps, hold of residual_valid (model 137.470, flat 136.707)
    FAIL: differences beyond 1 ps at 1 of 3 corners, 0 arcs on one side only

The model asks 1.4 ps more hold at ``residual_valid`` than the routed block needs, so it
errs on the safe side; the cause was not found in this release and the miss stands. The
hand-off's power reports read 10.8% and 35.9% at 1 GHz and 10.9% and 34.4% at 850 MHz
(TT parasitics and the package's own constraints). The sessions that write the models,
without the port driver, read hold at FF of -4.71 ps on pass-through inputs
(``pass_in_data[261]``; 1.2: +2.5 ps), which the integration notes give to the tile.

Deck draws
----------

The sign-off draw of the clean run and ``--seed`` draws 1 to 12 on the same layout
(``signoff run signoff/bjp_1ghz.toml --only drc --seed N``) all had 0 judged markers.
``scripts/drc_windows.py`` over the thirteen: 221 of 273 windows, 14 of 21 on the south
edge and 19 of 21 on the north edge (after ten draws: 210, 14 and 18; draws 10 to 12 added
eleven windows, north 6 among them). Never judged along the edges: south 6, 10, 14, 15, 17,
18 and 19, north 2 and 4 (over the store and north queue macros and the sparse south end
of the east column).

Release runs
------------

On the clean run's layout, after it: ``signoff run signoff/bjp_1ghz.toml --release``::

    PASS  faults       6 of 6 items passed, 502 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS bjp_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

(65 minutes). Then ``signoff run signoff/bjp.toml --release``::

    PASS  faults       6 of 6 items passed, 366 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS bjp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

(60 minutes).
