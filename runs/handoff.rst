Hand-off package of release 1.0
===============================

The package was built by ``make handoff`` in a clean checkout of commit ``82b245b``
whose ``make signoff`` ran from an empty ``build/`` (its final DEF and netlist are
byte for byte those of the signed-off run of ``3ed1633``, ``runs/signoff_run.rst``).
While that run's checks simulated the power runs, the constraint, model-check and
layout targets of the package were built alongside them with ``make -j4`` on the same
build folder, and ``make signoff`` then built the rest (``power.txt`` and the
manifest). None of the files is committed.

Constraints standing alone
--------------------------

Each of the six constraint files (``func`` and ``shift`` at SS, TT and FF) was written
from the timer's view of the project's constraints on the hand-off netlist and
parasitics, then read alone in a second session, which must time alike::

    check_setup 0 lines
    build/handoff_work/bjp_func_SS.sdc stands alone and times as the constraints it was written from
    build/handoff_work/bjp_shift_FF.sdc stands alone and times as the constraints it was written from

All six passed.

Timing models against the routed database
-----------------------------------------

``liberty_check.txt`` times the final netlist with the corner's SPEF (flat) and the
corner's model in a wrapper, with the same clocks, 4 fF on every port, every port
delay at 0 and no driving cell. The arcs compared are, for each port group, setup
and hold of every input and the latest and earliest clock-to-output of every output,
at SS, TT and FF::

    SS, model as written: largest difference -36.094 ps, clock-to-output late of residual_ready (model 737.509, flat 773.603)
    SS, model derated: largest difference +0.782 ps, clock-to-output late of residual_ready (model 774.385, flat 773.603)
    TT, model as written: largest difference -25.399 ps, clock-to-output late of residual_ready (model 517.694, flat 543.093)
    TT, model derated: largest difference +0.712 ps, clock-to-output late of result_data[33] (model 385.085, flat 384.373)
    FF, model as written: largest difference -18.889 ps, clock-to-output late of residual_ready (model 392.771, flat 411.660)
    FF, model derated: largest difference +0.750 ps, clock-to-output late of residual_ready (model 412.410, flat 411.660)
    Arcs on one side only, beyond the waived holds: none

Setup and hold agree within 0.4 ps at every corner (worst +0.316 ps, setup of
``pass_in_data[338]`` at SS). The clock-to-output arcs as written are up to 36 ps
(5%) optimistic, because the block's 5% timing derates are not in the models; with
the same derate on the model cell's delays, as a top level that uses the block's
derates times it, they agree within 0.8 ps. The tile must therefore time the
models with its own 5% derate. The models are of functional mode, so ``scan_en``
and the scan outputs have no arcs, and ``csr_tag[31:30]`` reach no register.

Power at three loads
--------------------

``power.txt`` computes power at the typical corner on the hand-off netlist with
``bjp_TT.spef`` and ``bjp_func_TT.sdc``, from the activity of the gate-level
``idle``, ``quarter`` and ``workload`` runs of the testbench over each run's
window. Excerpt (mW)::

    == full load (workload run, window 16471.000 to 58276.000 ns of the gate-level run)
    group                         cells    internal mW   switching mW     leakage mW       total mW
    clock tree                     1346         1.4676         1.6264         0.0050         3.0990
    registers                     11329         4.2661         0.7841         0.0035         5.0537
    logic                         38304         1.3401         3.9862         0.0033         5.3297
    macros                            8        10.9301         0.0000         1.0312        11.9613
    block without pass-through    50987        18.0039         6.3968         1.0430        25.4437
    pass-through flops             1056         1.0953         0.0000         0.0003         1.0956
    pass-through clock buffers       49         0.2313         0.2834         0.0002         0.5149
    whole block                   52092        19.3305         6.6802         1.0435        27.0542
    counted in the ratios                       7.0738         6.3968         0.0118        13.4824

    == ratios: standard cells without the pass-through, macros aside, as check-power counts them
    run                    counted mW    ratio    limit  verdict
    idle/full                  1.8018    13.4%      15%  met
    quarter rate/full          4.8665    36.1%      40%  met
    full load                 13.4824

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - idle
     - quarter rate
     - full load
   * - clock tree
     - 1.260
     - 1.724
     - 3.099
   * - registers
     - 0.313
     - 1.562
     - 5.054
   * - logic
     - 0.229
     - 1.581
     - 5.330
   * - macros (typical Liberty only, estimate)
     - 10.181
     - 10.626
     - 11.961
   * - pass-through flops and their clock buffers
     - 1.611
     - 1.611
     - 1.611
   * - whole block
     - 13.593
     - 17.103
     - 27.054
   * - counted in the ratios
     - 1.802 (13.4%)
     - 4.867 (36.1%)
     - 13.482

The project's ``check-power`` on the same netlist and activity, with the flow's own
parasitics and constraints, reads 1.803, 4.894 and 13.587 mW (13.3% and 36.0%). The
macros are counted at their Liberty power only; the static drop analysis adds the
specification's 3 mW to each. Their idle figure is high because the inverse store's
clock is not gated.

Manifest
--------

::

    # commit 82b245b55cd22dd76fbd05559bb6f29650aeedfe (2026-12-23 21:33:48 +0000 ...)
    # the working tree was that commit, unchanged
    # built from:
    #   final database: bjp.odb sha256 a9ad3bb5a0e07a3e9da9307e46582bf306bf4ee89151f27a218e4d76ae451c1a
    #   activity of the workload run: workload.saif sha256 2bb4873e9b42f70731398739f96e0f2fc0c38278c718c4bcc485ead43b41241b
    # check with: grep -v '^#' manifest.txt | sha256sum -c
    ad5cc153fb988f39cf039f5da1a67e42cb19d36ad9aa2bbe14ba92ea4618bddd  bjp.v
    c24227d1fe140a4d91fa2a5ac163989707ad0d16db6a79b6e244f361eb5b94fb  bjp_SS.lib
    257a2633952302670a393ada1640e414f511b836a9c8870164fd69e6524ecffa  power.txt

The manifest lists 18 files; the ``bjp.v`` checksum is the one that
``scan_chains.txt`` names as the netlist it traced.

Package of release 1.1
======================

The clean ``make signoff`` of commit ``1c0852f`` built both packages from an empty
``build/``: release 1.0's in ``build/handoff/`` as above, and release 1.1's in
``build/handoff_1.1/`` from the metal-only ECO's database (``make handoff-eco``, record
``runs/metal_eco.rst``). The run took 131 minutes and ended with exit 0. The 1.1
package has 21 files. Its netlist and ``power.txt`` equal 1.0's, its constraints time
alike, and its LEF and DEF carry the supply pins and blockages of the ECO.

``liberty_check.txt`` now times each corner's late and early model as the tile reads
them, ``read_liberty -max`` and ``-min`` with no derate on the model, against the flat
timing of the ECO's database, and fails on any arc more than 1 ps apart::

    SS, model as written: largest difference +0.782 ps, clock-to-output late of residual_ready (model 774.385, flat 773.603)
    SS, setup: +0.316 ps at pass_in_data[338] (model -64.340, flat -64.656)
    SS, hold: -0.243 ps at pass_in_data[130] (model 218.750, flat 218.993)
    SS, clock-to-output late: +0.782 ps at residual_ready (model 774.385, flat 773.603)
    SS, clock-to-output early: -0.648 ps at residual_ready (model 672.723, flat 673.371)
    TT, model as written: largest difference +0.712 ps, clock-to-output late of result_data[33] (model 385.085, flat 384.373)
    TT, setup: +0.103 ps at csr_value[65] (model -56.740, flat -56.843)
    TT, hold: +0.119 ps at pass_in_data[250] (model 151.020, flat 150.901)
    TT, clock-to-output late: +0.712 ps at result_data[33] (model 385.085, flat 384.373)
    TT, clock-to-output early: -0.372 ps at pass_out_data[71] (model 370.477, flat 370.849)
    FF, model as written: largest difference +0.750 ps, clock-to-output late of residual_ready (model 412.410, flat 411.660)
    FF, setup: -0.117 ps at pass_in_data[338] (model -78.980, flat -78.863)
    FF, hold: +0.525 ps at csr_value[113] (model 156.380, flat 155.855)
    FF, clock-to-output late: +0.750 ps at residual_ready (model 412.410, flat 411.660)
    FF, clock-to-output early: -0.238 ps at pass_out_data[450] (model 270.356, flat 270.594)
    Arcs on one side only, beyond the waived holds: none
    PASS: every arc of the model as written within 1 ps of the flat timing

Setup and hold are the same as in 1.0's models, and the clock-to-output arcs, which
were up to 36 ps optimistic, now agree within 0.8 ps late and 0.7 ps early. A pair
swapped, and the unscaled 1.0 model read as both, each failed the check in a
development run. In the same run, with a global 5% derate applied on top of the pair
(the wrong way to read it), the late arc read 39.5 ps pessimistic at SS, and an instance derate of 1.0 on the block
brings it back, as the integration notes say.

Manifest excerpt::

    # commit 1c0852fa58f8ca75228f11566c5e7aa2e871bc34 (2026-12-24 02:50:43 +0000 ...)
    # the working tree differed from that commit in 1 files when the package was made:
    #   M runs/signoff.csv
    39da00e961734551ccc7b8bc25cd2e7fd70ff2aa81db41493bbc44627cd48f65  bjp_SS_late.lib
    64f81828b6093fb84f6a47e493a1de576189a9f5b6848396cd1d644b352c30dc  bjp.lef

The one file that differed is the figures that the run's own ``--record`` wrote, and
it is committed with the run's records.

Package of release 1.2
======================

The clean ``make signoff`` of commit ``1aca527`` built the package in ``build/handoff/``
from an empty ``build/``, with the flow's own views (late and early models, abstract on
the die). The run took 71 minutes and ended with exit 0. The package has 21 files. All
six constraint files stood alone and timed as the constraints they were written from. The
first development build of this release failed that check on ``bjp_shift_FF.sdc``: the sum
of slacks over 26,457 endpoints came out 0.066 ps apart between the two sessions, with
every worst slack and TNS equal, which is the timer's single-precision rounding of each
slack. The check now allows 0.001 ps an endpoint on the sums and keeps every other figure
exact. The power report's own check, that its groups add up to the timer's total, failed
the same way in the quarter-rate run (1.03e-5 of the total against 1e-5 allowed) and now
allows 1e-4.

``liberty_check.txt``, the model pairs read ``-max`` and ``-min`` with no derate against
the flat timing of the routed database::

    SS, model as written: largest difference +0.797 ps, clock-to-output late of pass_out_data[81] (model 595.704, flat 594.907)
    TT, model as written: largest difference +0.520 ps, clock-to-output late of pass_out_sideband[2] (model 328.801, flat 328.281)
    FF, model as written: largest difference +0.571 ps, hold of csr_tag[2] (model 127.640, flat 127.069)
    Arcs on one side only, beyond the waived holds: none
    PASS: every arc of the model as written within 1 ps of the flat timing

``power.txt`` gives 13.127, 16.667 and 26.710 mW for the whole block at idle, quarter rate
and full load, and ratios of 10.8% and 34.2%. Manifest excerpt::

    # commit 1aca5278e6a40a2544173adad19e301b10e3416d (2026-12-24 08:02:42 +0000 ...)
    # the working tree differed from that commit in 1 files when the package was made:
    #   M runs/signoff.csv
    1ba4b327e511152eef4ad75c41211ded36e44dd6eed29afd3bd0c27d81af32a1  bjp.gds
    491f7bf3f11e8e3b08b40d7256ea4b78852fa74fa10c0551b94fd94b6d62b42d  bjp.lef
    3458c33bbc2d0beea9f0b741624bff28005d5d2a2dd558c2a8500941dbf46ed0  bjp.v
    c8e68792595384f0d7378f4de46ce2075cba21d60d1e36d0ed35766054bdd4fe  bjp_SS_late.lib

The changed file is the record of the run's own figures, which ``--record`` writes.

Package of release 2.0.1
========================

Release 2.0's clean ``make signoff`` of ``cdd2060`` built every file of the package but
the model check's report and the manifest. Its ``liberty_check.txt.new`` ended::

    SS, model as written: largest difference +0.766 ps, clock-to-output late of pass_out_data[2] (model 603.034, flat 602.268)
    TT, model as written: largest difference +1.415 ps, hold of residual_valid (model 169.400, flat 167.985)
    FF, model as written: largest difference +0.763 ps, hold of residual_valid (model 137.470, flat 136.707)
    FAIL: differences beyond 1 ps at 1 of 3 corners, 0 arcs on one side only

Cause of the TT hold arc of ``residual_valid``
----------------------------------------------

The inputs of that run were timed again in sessions of their own: the flat side in the
timer with the hand-off netlist, ``bjp_TT.spef`` and the check's flat constraints, and
the model side in the layout tool from ``final/bjp.odb`` with the corner's copy of the
constraints and the same SPEF, as ``flow/handoff.tcl`` writes the model.

The candidates, with their numbers:

* Slew and load indices. The check times the arc from an ideal port: 0 ps of slew at
  ``residual_valid`` and at ``core_clk``, on both sides. The operating point is the
  table's first entry, so no index is looked up between points. The model's
  ``hold_rising`` table of ``residual_valid``, falling data (rows: clock slew 0, 5 and
  10 ps; columns: data slew 0, 5 and 10 ps)::

      fall_constraint(template_18) {
       values("169.4,167.99,166.58,...",\
       "170.79,169.38,167.97,...",\
       "172.16,170.75,169.34,...",

  and for rising data the first entry is 160.12. The model reads 169.400 at (0, 0),
  which is the figure of the check. Ruled out.
* Interpolation on the apply unit's select with two kept nets. There is none at the
  first entry; the value is the writer's own timing, rounded to 0.01 ps (below).
  Ruled out.
* The TT corner's derate or parasitics. Both sides read the same SPEF and the same 5%
  derates. On the stages that both paths share, the two sessions agree within 0.03 ps a
  stage (``input9358`` 13.253 against 13.233 ps, ``remap12572`` 14.186 against
  14.184 ps) and on the clock path within 0.09 ps (237.848 against 237.761 ps at the
  clock pin of ``u_apply.input_active``). Ruled out.
* The reference. Both sides time from the port with 0 delay against the ideal edge of
  ``core_clk`` at its pin. A model written again in a new session from the same
  database gives 169.40 again. Ruled out.

The model's value comes from another endpoint than the flat side's worst. In the
writer's session the worst hold from falling ``residual_valid`` ends at
``u_apply.input_active`` through the apply unit's ``_74830_`` (AOI321xp33), whose
inputs A2 and B2 carry one signal: ``net11081`` to B2, and its complement through
``rebuffer11366`` to A2. The layout tool times inputs that carry one signal as
switching together, which shortens the gate's early delay; sign-off's timer times
them one by one. The layout tool's early delay calculation of the arc
(B2 rising, Y falling; its lines are in ``tools/README.rst``) looks up 15.377 ps in the
table at 16.84 ps of input slew and 0.7265 fF, then takes 6.274 ps off the delay and
4.588 ps off the slew for the two inputs.

The path in the writer's session (layout tool), falling ``residual_valid``::

     1    3.184   16.821   11.688   61.864 ^ rebuffer11236/Y (INVx2_ASAP7_75t_L)
                  16.840    0.301   62.165 ^ _74830_/B2 (AOI321xp33_ASAP7_75t_L)
     1    0.728   16.733    7.788   69.952 v _74830_/Y (AOI321xp33_ASAP7_75t_L)
                  16.733    0.060   70.013 v u_apply.input_active$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                    70.013   data arrival time
                  12.220    0.893  237.848 ^ u_apply.input_active$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                            1.561  239.408   library hold time
                                  -169.395   slack (VIOLATED)

and the same path in the timer that the check's flat side and sign-off use::

     1    3.184   16.821   11.686   61.827 ^ rebuffer11236/Y (INVx2_ASAP7_75t_L)
                  16.839    0.301   62.128 ^ _74830_/B2 (AOI321xp33_ASAP7_75t_L)
     1    0.728   19.555   13.748   75.875 v _74830_/Y (AOI321xp33_ASAP7_75t_L)
                  19.556    0.060   75.936 v u_apply.input_active$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                    75.936   data arrival time
                  12.167    0.893  237.761 ^ u_apply.input_active$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                            0.694  238.454   library hold time
                                  -162.519   slack (VIOLATED)

The gate's delay differs by 5.96 ps (6.27 ps less 5% derate) and its slew moves the
register's hold time by 0.87 ps, so the writer reads 169.395 ps at ``input_active``
where the flat timing reads 162.519 ps. The flat side's worst is then another register,
``u_apply.beat_valid`` at 167.985 ps, through ``_72337_`` (NOR2x1p5, one input from
the signal). The same reduction is the +0.763 ps of ``residual_valid`` at FF and its
+0.170 ps at SS, where the gap to the next register is smaller. The gate came with
2.0's change to the apply unit, which forms ``residual_ready`` and the input state
from registered state for both values of ``residual_valid``.

The model writer is the side that is wrong for the hand-off: the models stand for the
block in the tile's timing, which uses the sign-off timer and counts no inputs as
switching together. The check's flat side times as sign-off does and stays.

Fix
---

The sessions that write the views now set the layout tool to time the inputs of a
gate that carry one signal one by one before the model is written
(``tools/view_hooks.tcl``, sourced by ``flow/handoff.tcl``); the back-end stages keep
the tool's default. Nothing else in the flow changed, and the layout, netlist, SPEF and
LEF are the same: the views session only extracts, abstracts and times.

The package of the clean run's layout was built again with the fix in a scratch build
folder that held a copy of that run's stages (``make handoff``, about 35 minutes). Its
LEF and the three SPEF files were byte for byte those of the clean run. The check's
largest difference per corner, before and after::

    corner   before (cdd2060)                                    after
    SS       +0.766 ps  clock-to-output late, pass_out_data[2]   +0.766 ps  clock-to-output late, pass_out_data[2]
    TT       +1.415 ps  hold, residual_valid                     +0.653 ps  clock-to-output late, pass_out_sideband[9]
    FF       +0.763 ps  hold, residual_valid                     +0.459 ps  clock-to-output late, pass_out_data[2]

and the hold arcs alone: SS -0.213 ps (``scan_in[5]``), TT +0.191 ps
(``pass_in_data[50]``), FF +0.106 ps (``pass_in_data[84]``). ``residual_valid``'s hold
now reads 224.110/224.280 ps at SS, and at TT and FF it is no longer the group's
largest difference. The check's report ends ``PASS: every arc of the model as written
within 1 ps of the flat timing``, and the manifest was written (28 files).

The check per edge of the data
------------------------------

The check compared each port's worst path only, so for an input it judged whichever of
the rising and falling data was worse, while a model holds a table for each. A table
compare of 2.0's models against the rebuilt ones showed 7 (SS), 9 (TT) and 14 (FF) of
the 9,410 tables of each model changed by more than rounding (0.011 ps), all of them
setup, hold or minimum-period tables: the falling-data hold of ``result_ready`` by up
to 8.75 ps at SS, ``residual_valid``'s hold by up to 2.64 ps, the ``core_clk`` minimum
period by 0.30 to 0.52 ps, and the rest by 0.41 ps or less. The delay tables (clock to
output) were unchanged. ``result_ready``'s falling-data hold had never been judged: its
rising-data arc is the port's worst.

``scripts/handoff_arcs.tcl`` now times every port for a rising and for a falling edge
of the data, and the compare judges each (about 9 minutes for the three corners at
four threads, against about 5). The flat sides of the scratch build timed per edge,
against 2.0's models and against 2.0.1's::

    corner  2.0's models                                       2.0.1's models
    SS      +8.779 ps  hold, result_ready falling              +0.769 ps  clock-to-output late, residual_ready falling
            (model 214.440, flat 205.661)
    TT      +6.322 ps  hold, result_ready falling              +0.659 ps  clock-to-output late, pass_out_data[54] falling
            (model 166.970, flat 160.648)
    FF      +2.651 ps  hold, residual_valid rising             +0.482 ps  clock-to-output late, pass_out_data[2] falling
            (model 131.960, flat 129.309)
    verdict FAIL at 3 of 3 corners                             PASS

So 2.0's models missed the bar at every corner, by up to 7.8 ps, not at TT by 0.4 ps
alone, and the check that shipped with 2.0 could not see it. The hold arcs of 2.0.1's
models agree within 0.34 ps (SS -0.340 ps at ``pass_in_data[269]`` rising, TT
+0.191 ps, FF +0.106 ps). The report now also says which arcs it does not compare: the
clocks' minimum-period and pulse-width arcs and the clock-tree delay arcs.

The check seen to fail
----------------------

Every hand-off run now proves that the check can fail. ``handoff_liberty_check.py move``
writes a copy of the TT early model with the hold arc of ``residual_valid`` moved by
+2 ps (both tables, 128 entries), the copy is timed like the real pair, and the compare
must fail on that arc by 1.5 to 2.5 ps, or the package's report is not written. The
report names the probe's verdict. In the scratch build::

    Probe of the check: the TT pair with the hold arc of residual_valid moved by +2 ps in the early model failed the check: TT, model as written: largest difference +2.055 ps, hold of residual_valid (model 170.040, flat 167.985)

and, with the check per edge of the data (above),
``+2.061 ps, hold of residual_valid rising (model 161.970, flat 159.909)``.

Hold at the pass-through inputs with the contracted driver
----------------------------------------------------------

The integration notes of 2.0 gave the tile -4.71 ps of hold at FF on the pass-through
inputs without the port driver. That figure is the views session's own worst hold
slack, and that session takes the reference register of the port delays from its own
timer: at FF it picked ``u_apply.g_slot[1].pending_high[108]``, whose clock arrives at
158.490 ps, where the hand-off constraints, timed on the package's SPEF, take
``u_invert.read_meta_stage[15]`` (163.479 ps early). The 5.0 ps between the two
registers is most of the gap. Sign-off, on its own extraction, takes a third register at
FF, ``u_invert.u_reciprocal.result[28]`` (its ``timing/func/FF/sta.tsv`` of the clean
run). Each timer takes the register nearest the mean clock arrival by its own timing.

``scripts/handoff_port_hold.tcl`` now gives the figure that the tile reads: the
hand-off's functional constraints of each corner, each pass-through input's minimum
delay of 0 counted from that reference register's early clock arrival, the clock port
ideal (the tile's tree drives it), and the input either ideal or driven by the
contracted ``BUFx2_ASAP7_75t_R`` with 4 fF on the port. It times the flat block and the
models (the pair in the check's wrapper, the minimum input delay set to the flat
side's reference arrival). The scratch build's ``build/handoff_work/port_hold.txt``
(worst hold slack, ps)::

    corner  side   ideal source                  BUFx2_ASAP7_75t_R
    SS      flat   +26.694 pass_in_data[419]     +58.346 pass_in_data[112]
    SS      model  +26.769 pass_in_data[419]     +58.978 pass_in_data[112]
    TT      flat    +9.376 pass_in_data[419]     +30.516 pass_in_data[419]
    TT      model   +9.301 pass_in_data[419]     +31.017 pass_in_data[419]
    FF      flat    +0.345 pass_in_data[261]     +15.030 pass_in_data[199]
    FF      model   +0.279 pass_in_data[261]     +15.372 pass_in_data[199]

The models agree with the flat block within 0.08 ps from an ideal source and within
0.64 ps with the driver. Sign-off's own +9.4 ps at FF differs in two ways that were
not split further: its constraints drive the clock port with the same cell, which in the
hand-off's flat timing costs 2.7 ps (17.9 ps through the driver on the late capture
clock, 15.2 ps on the early reference), and it reads its own extraction.

Shared bench-period check
-------------------------

``scripts/power_ratios.tcl`` and ``scripts/handoff_power.tcl`` each held the same
nine-line check that the power runs were simulated at the period of the constraints.
It is now ``check_bench_period`` in ``scripts/bench_period.tcl``, used by both. With
the quarter-rate run's log edited to 1.176 ns and read against the 1 GHz constraints,
``power_ratios.tcl`` stopped with ``quarter.gate.log: the testbench's core period is
not the 1000 ps of grade 1ghz``; with the run's own logs it went on (``grade 1ghz, core
period 1000 ps``).

Clean ``make signoff`` of ``d379688``
-------------------------------------

One ``make signoff`` on a clean checkout of ``d379688`` with an empty ``build/`` took 172
minutes and ended with exit 0. Both sign-off runs ended ``SIGNOFF PASS`` with 28 checks
each (``lock`` did not apply: the checkout had no locked copy of the limits beside it),
every own check passed at both grades with 2.0's figures, and the package was written
whole (28 files, manifest included). The figures that the run recorded with
``--record`` in ``runs/signoff.csv`` are 2.0's, figure for figure, and the manifest
states that the working tree was the commit, unchanged.

SHA-256 against the clean run of ``cdd2060``::

    file            cdd2060                                                            d379688
    final/bjp.def   39b6d2c60ae66911634434f168bff426837aa3ad2d48a80ccbfbf8c2348aca05   equal
    bjp.v           684c49f891f4521d5ea80bb335390f58f6bfbce687a737233b73abfc49a3c64f   equal
    bjp.lef         491f7bf3f11e8e3b08b40d7256ea4b78852fa74fa10c0551b94fd94b6d62b42d   equal
    bjp_SS.spef     7f6b9a8efee208bedf670a4e9c4a358378f410689b9da07af30213f1a7a824e3   equal
    bjp_TT.spef     dc1dc705f633ba73500453394846103921cdaea793a056a00b0d4d731dc0c22e   equal
    bjp_FF.spef     a30c327eed0cec72e1ffea8116d706772bc877189ed971eda0c03947e9fac623   equal
    bjp.gds         78cf42eecde2196852e5be136a5dbb9f00fea25b1542e1de47dd8fd8b30d5370   da9c85949da124545d56d07e9f551df1175426bb7b20ed81c39ddc6172d133b8

The final database, the twelve constraint files, both power reports and
``scan_chains.txt`` are equal too. The two GDS files are the same length and differ in
1,932 bytes, three at each of 644 places: the hour, minute and second of the
modification and access dates that the library header and each cell header carry
(17:40 against 23:34). KLayout's ``LayoutDiff`` of the two files finds them identical
(323 cells, 44 layers). The six models, ``liberty_check.txt`` and the manifest differ,
as they should.

``liberty_check.txt`` ends::

    SS, model as written: largest difference +0.769 ps, clock-to-output late of residual_ready falling (model 607.774, flat 607.005)
    TT, model as written: largest difference +0.659 ps, clock-to-output late of pass_out_data[54] falling (model 369.917, flat 369.258)
    FF, model as written: largest difference +0.482 ps, clock-to-output late of pass_out_data[2] falling (model 318.515, flat 318.033)
    Arcs on one side only, beyond the waived holds: none
    Probe of the check: the TT pair with the hold arc of residual_valid moved by +2 ps in the early model failed the check: TT, model as written: largest difference +2.061 ps, hold of residual_valid rising (model 161.970, flat 159.909)
    PASS: every arc of the model as written within 1 ps of the flat timing

and ``build/handoff_work/port_hold.txt`` holds the figures of the scratch build above,
to the last digit. Manifest excerpt::

    # commit d3796884c8b117a97ef7efc4be2491dbbfda7b02 (2026-12-24 23:30:24 +0000 ...)
    # the working tree was that commit, unchanged
    da9c85949da124545d56d07e9f551df1175426bb7b20ed81c39ddc6172d133b8  bjp.gds
    491f7bf3f11e8e3b08b40d7256ea4b78852fa74fa10c0551b94fd94b6d62b42d  bjp.lef
    684c49f891f4521d5ea80bb335390f58f6bfbce687a737233b73abfc49a3c64f  bjp.v

Because the GDS file is not byte for byte 2.0's, the release runs of both
configurations were made again on this run's layout, in the same checkout with a locked
copy of the limits beside it, one after the other and after the clean run's own
sign-off runs:

* ``signoff run signoff/bjp_1ghz.toml --release``: ``SIGNOFF PASS bjp_1ghz: 30 passed;
  not applicable: frozen, antenna, rebuilt, levels``, lock passed, record 28 of 28 against
  the clean run's figures, 62 minutes;
* ``signoff run signoff/bjp.toml --release``: ``SIGNOFF PASS bjp: 30 passed; not
  applicable: frozen, antenna, rebuilt, levels``, record 28 of 28, 49 minutes.

``.ci/run`` on a clean clone of ``a8dc597`` with an empty home folder: exit 0 in 22
minutes.

Package of release 2.1
----------------------

The clean ``make signoff`` of ``f3c1072`` (133 minutes) wrote every file of the package
but ``liberty_check.txt`` and the manifest: the model check failed at SS, where three
late clock-to-output arcs of the models read later than the routed block, over the bar
of 1 ps::

    SS  +1.149 ps  clock-to-output late, result_data[47] falling     (model 570.412, flat 569.263)
        +1.101 ps  clock-to-output late, residual_ready rising
        +1.056 ps  clock-to-output late, pass_out_data[391] falling
    TT  +0.662 ps  clock-to-output late, residual_ready rising
    FF  +0.575 ps  clock-to-output late, residual_ready rising

Every setup and hold arc agreed within 0.24 ps, and every early clock-to-output arc
within 0.38 ps.

Cause
~~~~~

``result_data[47]`` at SS, falling data, timed flat on the package's netlist and SPEF
with the check's flat constraints, one session for each external load on the port
(``sta``), against the late model's table at the same total net capacitance (the load
plus the pin's 0.154 fF of wire, as the timer counts it)::

    total capacitance (fF)    0.154      2.880      5.760     11.520
    flat (ps)               534.644    559.406    581.678    625.762
    late model (ps)         535.857    560.627       -      626.990
    difference (ps)          +1.213     +1.222       -       +1.228

The table has five loads (0.154, 0.72, 2.88, 11.52 and 23.04 fF), and it is offset by
1.2 ps at each point that was timed: the difference is not one of interpolation. The layout tool's own timing of that path in a session like the view
session's read 569.471 ps, 0.21 ps above the sign-off timer's 569.263, and a view written
without the derates in its constraints gave the same table for this arc, so the writer
takes the arcs without derates and the rest of the offset comes from how it builds the
load axis from the output's driver. It is not a plain double count of the pin's wire:
``pass_out_data[391]`` has 1.62 fF of wire and was 1.06 ps over. The early tables of the
same arc were 0.16 to 0.21 ps over. The arcs go through the output flops' clock, and the
2.1 tree's slower leaves are the change that brought these three past 1 ps (2.0.1's
largest was +0.769 ps).

Fix
~~~

The clock-to-output arcs of each corner's pair are timed flat instead, by the timer that
the tile reads the models with (``scripts/handoff_output_arcs.tcl``): the package's
netlist and the corner's SPEF, the hand-off's functional constraints of the 1 GHz grade
with their derates and without the input driving cells, as when the models are written,
each external load on every output at once (0, 1.5, 3, 5, 8, 12 and 23 fF) and each
transition on the clock ports (0, 40, 80, 160 and 320 ps). For each output and the clock
that launches its paths it takes the latest and earliest arrival for a rising and a
falling edge of the data, and the port's transitions. ``scripts/handoff_models.py``
writes these tables in place of the writer's clock-to-output groups, the latest
arrivals into the late model and the earliest into the early one, with the load axis
counting the pin's capacitance; the clock-tree delay arcs are still scaled by the
derates, and the setup and hold arcs stay as written. The contracted load of 4 fF lies
between two points, so the model check reads an interpolation.

A load that is set after the SPEF is read does not reach the driver's reduced load model
in this timer: in one session with the SPEF read once, ``result_data[47]`` read
569.263 ps at every load from 0.154 to 4 fF. Read again after each load, it read
560.605, 626.940 and 534.644 ps at 2.88, 11.52 and 0 fF, equal to fresh sessions; the
script reads the SPEF again after each load. The models script stopped on a table with
one point taken out (``result_data[47] from core_clk, max fall: 3 points, not 2 x 2``)
and on timing with one output's rows taken out (``output residual_ready: the model has
arcs from ['core_clk'], the timing from no clock``).

The package of ``f3c1072``'s layout was built again with the fix from a copy of that
run's package, its views unchanged (the output timing about 6.5 minutes a corner, three
at once, and 9 minutes in all to the check). Largest difference per corner::

    corner  before                                                after
    SS      +1.149 ps  clock-to-output late, result_data[47]     +0.227 ps  setup, pass_in_data[78] rising
    TT      +0.662 ps  clock-to-output late, residual_ready      +0.240 ps  hold, scan_in[6] falling
    FF      +0.575 ps  clock-to-output late, residual_ready      +0.130 ps  hold, pass_in_data[119] falling

The clock-to-output arcs now agree within 0.07 ps (SS late -0.067 ps at
``pass_out_data[447]``, rising; TT -0.056 ps; FF -0.026 ps), and the setup and hold
arcs are unchanged. The probe still fails the check (+2.071 ps on the hold of
``residual_valid``, rising), and the report ends ``PASS: every arc of the model as
written within 1 ps of the flat timing``.

Limits of the fix: the tables end at 320 ps of clock transition and 23 fF of load, so a
tile beyond either reads an extrapolation; each output has one timing group in each model
where the writer gave two; and the transitions are the port's worst of all paths at each
point.

Clean ``make signoff`` of ``3ca6f57``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One ``make signoff`` on a clean checkout of ``3ca6f57`` with an empty ``build/`` and the
locked limits beside it took 161 minutes (CI ran beside it for 22 of them) and ended with
exit 0. Both sign-off runs ended ``SIGNOFF PASS`` with 29 checks each, lock included,
every own check passed at both grades, and the package was written whole (28 files,
manifest included). The final DEF, netlist and GDS are byte for byte those of the clean
run of ``f3c1072`` (``bdbf5608…``, ``903177f6…``, ``4e793440…``), and ``runs/signoff.csv``
as the run recorded it is unchanged. The six models, ``liberty_check.txt`` and the LEF,
SPEF and power reports are byte for byte those of the scratch build above, so the check's
figures are those given there; ``build/handoff_work/port_hold.txt`` gives 3.490 ps flat
and 3.416 ps from the models at FF with an ideal source (``pass_in_data[360]``), and
15.975 and 16.307 ps with the contracted driver. Manifest excerpt::

    # commit 3ca6f577bec8ddaeb589d5bd117a0e8d079ded07 (2026-12-25 10:27:47 +0000 ...)
    # the working tree was that commit, unchanged
    4e793440589ffc440036cdd68ac8e05422685f7a05ad0affcd3ee99153988d00  bjp.gds
    491f7bf3f11e8e3b08b40d7256ea4b78852fa74fa10c0551b94fd94b6d62b42d  bjp.lef
    903177f6bb335cba705deb0ce1424629114ffa8321f7dd2180b501456cce1a9c  bjp.v
    dcb808b2bd75ee1b27383dc740d3baa69ed0e721e2b525838d7daebc6e047844  bjp_SS_late.lib
    2a9fffb43fa329196b642fbf6fc56d0902daeb357826b2f04a3a8fab38096e13  liberty_check.txt

The release runs of both configurations were made on this run's layout, in the same
checkout with the locked limits beside it, one after the other and after the clean run:

* ``signoff run signoff/bjp_1ghz.toml --release``: ``SIGNOFF PASS bjp_1ghz: 30 passed;
  not applicable: frozen, antenna, rebuilt, levels``, lock passed (3 of 3), record 28 of
  28 against the clean run's figures, 51 minutes;
* ``signoff run signoff/bjp.toml --release``: ``SIGNOFF PASS bjp: 30 passed; not
  applicable: frozen, antenna, rebuilt, levels``, lock passed (3 of 3), record 28 of 28,
  37 minutes.

``.ci/run`` on a clean clone of ``6f0470d`` with an empty home folder, beside the clean
run: exit 0 in 22 minutes.
