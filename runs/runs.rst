Runs
====

Each row is a run that decided something. Setup slack is at the slow corner (SS,
0.63 V, 100 C) and hold at the fast one (FF), with 5% OCV, 10% on the SRAM macros
and the specification's uncertainty. Before the clock tree, hold is read with ideal
clocks and means little. Area is the standard-cell area without taps and fill, and
the utilisation counts cells, taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area, utilisation
   * - lane count (``lane_count.rst``)
     - ``ef70260``
     - synthesis at 2, 4, 8 lanes
     - estimate met
     - n/a
     - n/a
     - n/a
     - n/a
     - 31,104 / 42,187 / 66,255 cells
   * - trial placement (``trial_placement.rst``)
     - ``1953764``
     - detailed placement
     - +33.1 ps
     - 0
     - +36.2 ps (ideal clocks)
     - n/a
     - n/a
     - 7,619 um2, 56.7%
   * - scan outputs gated (``trial_placement.rst``)
     - ``cfc3923``
     - detailed placement
     - +33.1 ps
     - 0
     - +35.0 ps (ideal clocks)
     - n/a
     - n/a
     - 7,619 um2, 56.7%
   * - back-end trial (``first_full_pass.rst``)
     - ``bcdb900``
     - GDS, with two floorplan fixes not yet in the flow
     - +59.1 ps
     - 0
     - +1.8 ps
     - none
     - 0
     - 58%
   * - first full pass (``first_full_pass.rst``)
     - ``d6b34c6``
     - GDS, whole sign-off run
     - +36.0 ps (sign-off)
     - 0
     - +5.0 ps (sign-off)
     - none
     - 0 router markers
     - 58%
   * - whole sign-off with record (``first_full_pass.rst``)
     - ``d6b34c6`` layout, ``528f7d3`` configuration
     - GDS, whole sign-off run
     - +36.0 ps (sign-off)
     - 0
     - +5.0 ps (sign-off)
     - none
     - 28 M5.W.3, 136 M7.W.2
     - 7,964 um2, 58.0%
   * - grid trial for the drop (``ir_mesh_trial.rst``)
     - ``db24cf9`` with a changed grid, not committed
     - GDS, power and drop checks
     - +41.5 ps (flow)
     - 0
     - +3.5 ps (flow)
     - none
     - 0 router markers, deck not run
     - drop 4.14% VDD, 3.59% VSS; 20 slew violations
   * - grid trials t0 to t2 (``grid_trials.rst``)
     - this floorplan's parent
     - detailed placement, own drop analysis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - drop 13.8%, 10.5%, 18.5% (estimates)
   * - queue south, 2.0 um M9 (``grid_trials.rst``)
     - floorplan of this record's commit
     - GDS, sign-off drc, grid, routing, ir, slack, electrical
     - +68.2 ps
     - 0
     - +2.5 ps
     - none
     - 0 judged markers; 6 slew misses; drop 8.0% / 8.1%
     - not judged
   * - grid trials t3 to t5 (``grid_trials.rst``)
     - ``8d9e78a`` with the queue moved, not committed
     - detailed placement, own drop analysis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - drop 5.1%, 5.7%, 5.5%; 2.3% with the queue clocks gated (estimates)
   * - repair margins, t6 and t7 (``grid_trials.rst``)
     - ``21c63d1`` with 20% / 10% and 10% / 5% slew and load margins
     - global route
     - -31.2 ps, -66.4 ps
     - -84.5 ps (t6)
     - +5.4 ps
     - 6,261 tracks (t6)
     - n/a
     - stopped at the global-route floor; margins dropped
   * - queue split and gated, t8 (``grid_trials.rst``)
     - ``21c63d1``, CSR pins east of the north pair
     - GDS, sign-off drc, grid, routing, ir, slack, electrical
     - +51.3 ps
     - 0
     - +2.7 ps
     - 6,072 tracks
     - 0 judged markers
     - drop 1.53% / 1.56%; 50 slew misses at SS
   * - CSR pins back, t9 (``grid_trials.rst``)
     - ``21c63d1``
     - GDS
     - +41.3 ps (flow)
     - 0
     - +2.1 ps (flow)
     - 5,286 tracks
     - 0 router violations
     - 19 slew misses after routing, 8 at the queue gates
   * - thinned store stacks, t10 (``grid_trials.rst``)
     - ``c613cde`` without the ECO's hold floor
     - GDS, whole sign-off
     - +58.7 ps (flow)
     - 0
     - -2.9 ps (sign-off, 5 scan-input endpoints)
     - 800 tracks
     - 0 judged markers
     - drop 1.53% / 1.57%; no slew miss; hold the only failure
   * - clean ``make signoff`` (``signoff_run.rst``)
     - ``3ed1633``
     - GDS, whole sign-off, own checks
     - +75.8 ps
     - 0
     - +5.1 ps
     - 800 tracks
     - 0 judged markers (two draws of 55 windows)
     - SIGNOFF PASS; drop 1.53% / 1.57%; 7,905 um2, 57.8%
   * - release run and second clean ``make signoff`` (``handoff.rst``)
     - ``3ed1633`` layout; ``82b245b``
     - ``--release``; GDS, whole sign-off, own checks, hand-off
     - +75.8 ps
     - 0
     - +5.1 ps
     - 800 tracks
     - 0 judged markers
     - SIGNOFF PASS with the release bars, record 28 of 28; same DEF, netlist and figures
   * - metal-only ECO, layout checks and 14 deck draws (``metal_eco.rst``)
     - ``1c0852f`` working tree
     - ECO on the 1.0 database; ``--only`` layout, timing, frozen, drc ``--seed`` 1 to 14
     - +75.8 ps
     - 0
     - +5.1 ps
     - n/a (no routing)
     - 0 judged markers on every draw
     - frozen 24 of 24, drop 1.52% / 1.57%, supply pins and outline checks pass
   * - clean ``make signoff`` of both releases (``metal_eco.rst``, ``signoff_run.rst``)
     - ``1c0852f``
     - GDS, ECO, both whole sign-off runs, own checks, both hand-off packages
     - +75.8 ps
     - 0
     - +5.1 ps
     - 800 tracks
     - 0 judged markers
     - SIGNOFF PASS for bjp (29) and bjp-eco (30, frozen 24 of 24); drop 1.52% / 1.57% on 1.1; own checks and both packages built; 131 minutes
   * - release run of 1.1 (``metal_eco.rst``)
     - ``1c0852f`` ECO layout
     - ``signoff run signoff/bjp_eco.toml --release``
     - +75.8 ps
     - 0
     - +5.1 ps
     - 800 tracks
     - 0 judged markers
     - SIGNOFF PASS with the release bars, 31 checks, record 28 of 28
   * - core inset, first layout (``core_inset.rst``)
     - ``32a763d``
     - GDS, views, whole sign-off run of the development build
     - +53.0 ps
     - 0
     - +10.3 ps
     - 632 tracks
     - 0 judged markers
     - 7,935 um2, 58.2%; SIGNOFF PASS (29); hand-off checks failed twice on single-precision sums, fixed in ``67089d7``
   * - clean ``make signoff`` of 1.2 (``core_inset.rst``)
     - ``1aca527``
     - GDS, views, whole sign-off run, own checks, hand-off package
     - +53.0 ps
     - 0
     - +10.3 ps
     - 632 tracks
     - 0 judged markers
     - 7,935 um2, 58.2%; SIGNOFF PASS (29); own checks with the strict outline passed; 71 minutes
   * - release run of 1.2 (``core_inset.rst``)
     - ``1aca527``
     - ``signoff run signoff/bjp.toml --release``
     - +53.0 ps
     - 0
     - +10.3 ps
     - 632 tracks
     - 0 judged markers
     - SIGNOFF PASS with the release bars, 30 checks, record 28 of 28; 50 minutes
   * - 1 GHz trial, RVT and LVT (``grade_1ghz.rst``)
     - ``3c9b4dc``
     - placement, then GDS; sign-off slack and electrical at 1 GHz
     - -23.7 ps placed, +39.4 ps sign-off
     - -26.0 ps placed, 0
     - +10.7 ps
     - 570 tracks
     - 0 router violations
     - 52,514 cells; RVT 38,770, LVT 13,744
   * - 1 GHz trial with SLVT allowed (``grade_1ghz.rst``)
     - ``3c9b4dc``
     - detailed route; ECO stage stopped after 55 minutes
     - +44.9 ps (flow, routed)
     - n/a
     - +6.9 ps (flow)
     - 47,537 tracks first, 5,197 after repair
     - 10 to 20 router violations in each ECO round
     - 6.8% SLVT (3,527 cells); not kept
   * - ready select in the RTL (``grade_1ghz.rst``)
     - ``11ee57b``
     - GDS; sign-off slack and electrical at 1 GHz
     - +47.9 ps
     - 0
     - -0.6 ps, 11 pass-through inputs
     - not kept (build overwritten)
     - 0 router violations
     - the flow read +12.0 ps hold; cause: its fast-corner port reference
   * - flow's hold against sign-off's reference (``grade_1ghz.rst``)
     - ``845b2f6``
     - GDS; sign-off slack and electrical at 1 GHz
     - +47.1 ps
     - 0
     - +9.3 ps
     - not kept (build overwritten)
     - 0 router violations
     - the ready select folded back by synthesis (275.8 ps from the pin)
   * - ready select kept (``grade_1ghz.rst``)
     - ``a00c19c``
     - GDS; sign-off slack and electrical, then every group but the bench's, at 1 GHz
     - +53.3 ps
     - 0
     - +9.4 ps
     - 648 tracks
     - 0 judged markers
     - 7,950 um2, 58.2%; RVT 40,434, LVT 12,343, SLVT 0; 1,360 hold buffers; drop 1.82% / 1.86%
   * - clean ``make signoff`` of 2.0 (``grade_1ghz.rst``)
     - ``cdd2060``
     - GDS, views, whole sign-off run of each grade, own checks at both grades, hand-off package
     - +53.3 ps at 1 GHz, +162.6 ps at 850 MHz
     - 0
     - +9.4 ps
     - 648 tracks
     - 0 judged markers; 13 draws judged 221 of 273 windows
     - 7,950 um2, 58.2%; SIGNOFF PASS for bjp_1ghz (29) and bjp (29); drop 1.82% / 1.86% at 1 GHz, 1.55% / 1.59% at 850 MHz; power ratios 10.8% / 35.8% at 1 GHz, 10.8% / 34.3% at 850 MHz
   * - release run of 2.0 at 1 GHz (``grade_1ghz.rst``)
     - ``cdd2060``
     - ``signoff run signoff/bjp_1ghz.toml --release``
     - +53.3 ps
     - 0
     - +9.4 ps
     - 648 tracks
     - 0 judged markers
     - SIGNOFF PASS with the release bars, 30 checks, record 28 of 28; 65 minutes
   * - release run of 2.0 at 850 MHz (``grade_1ghz.rst``)
     - ``cdd2060``
     - ``signoff run signoff/bjp.toml --release``
     - +162.6 ps
     - 0
     - +9.4 ps
     - 648 tracks
     - 0 judged markers
     - SIGNOFF PASS with the release bars, 30 checks, record 28 of 28; 60 minutes
   * - clean ``make signoff`` of 2.0.1 (``handoff.rst``)
     - ``d379688``
     - GDS, views, whole sign-off run of each grade, own checks at both grades, hand-off package with its model check and manifest
     - +53.3 ps at 1 GHz, +162.6 ps at 850 MHz
     - 0
     - +9.4 ps
     - 648 tracks
     - 0 judged markers
     - 2.0's layout (DEF, netlist, LEF, SPEF equal; GDS equal but for its write dates); SIGNOFF PASS for bjp_1ghz (28) and bjp (28), lock not applicable; model check PASS, largest differences +0.769 / +0.659 / +0.482 ps at SS / TT / FF; 172 minutes, exit 0
   * - release run of 2.0.1 at 1 GHz (``handoff.rst``)
     - ``d379688``
     - ``signoff run signoff/bjp_1ghz.toml --release``
     - +53.3 ps
     - 0
     - +9.4 ps
     - 648 tracks
     - 0 judged markers
     - SIGNOFF PASS with the release bars, 30 checks, record 28 of 28; 62 minutes
   * - release run of 2.0.1 at 850 MHz (``handoff.rst``)
     - ``d379688``
     - ``signoff run signoff/bjp.toml --release``
     - +162.6 ps
     - 0
     - +9.4 ps
     - 648 tracks
     - 0 judged markers
     - SIGNOFF PASS with the release bars, 30 checks, record 28 of 28; 49 minutes
   * - clean ``make signoff`` of the first 2.1 netlist (``power_recovery.rst``)
     - ``ddf2050``
     - GDS, views, whole sign-off run at 1 GHz; stopped in the 850 MHz run
     - +55.8 ps at 1 GHz
     - 0
     - +9.4 ps
     - n/a
     - 0 judged markers
     - SIGNOFF FAIL for bjp_1ghz (28 passed; faults: the lane runs printed the new lane clock check's lines first and hid the stage check's message that ``lane_stage_without_operand`` asks for); power at 1 GHz counted 1.125 / 5.027 / 15.649 mW, clock tree 0.854 mW at idle; stopped when the skew bound was found
   * - clean ``make signoff`` of 2.1 (``power_recovery.rst``)
     - ``f3c1072``
     - GDS, views, whole sign-off run of each grade, own checks at both grades, hand-off package
     - +45.8 ps at 1 GHz, +157.1 ps at 850 MHz
     - 0
     - +10.4 ps
     - 431 tracks
     - 0 judged markers
     - byte-equal to an earlier build of the same commit, GDS included; SIGNOFF PASS for bjp_1ghz (29, lock included) and bjp (29); own checks pass at both grades; power at 1 GHz counted 0.994 / 4.842 / 15.310 mW, clock tree 0.733 mW at idle (hand-off report); model check FAIL at SS (+1.149 ps, late clock-to-output of ``result_data[47]``), TT +0.662, FF +0.575 ps, so no ``liberty_check.txt`` or manifest; 133 minutes, exit 2
   * - clean ``make signoff`` of 2.1 with the timed clock-to-output arcs (``handoff.rst``)
     - ``3ca6f57``
     - GDS, views, whole sign-off run of each grade, own checks at both grades, hand-off package
     - +45.8 ps at 1 GHz, +157.1 ps at 850 MHz
     - 0
     - +10.4 ps
     - 431 tracks
     - 0 judged markers
     - byte-equal to the clean run of ``f3c1072``, GDS included, and the same recorded figures; SIGNOFF PASS for bjp_1ghz (29, lock included) and bjp (29); own checks pass at both grades; model check PASS (SS +0.227, TT +0.240, FF +0.130 ps; clock-to-output within 0.07 ps), package whole with its manifest; 161 minutes, exit 0
   * - release run of 2.1 at 1 GHz (``handoff.rst``)
     - ``3ca6f57``
     - ``signoff run signoff/bjp_1ghz.toml --release``
     - +45.8 ps
     - 0
     - +10.4 ps
     - 431 tracks
     - 0 judged markers
     - SIGNOFF PASS with the release bars, 30 checks, lock included, record 28 of 28; 51 minutes
   * - release run of 2.1 at 850 MHz (``handoff.rst``)
     - ``3ca6f57``
     - ``signoff run signoff/bjp.toml --release``
     - +157.1 ps
     - 0
     - +10.4 ps
     - 431 tracks
     - 0 judged markers
     - SIGNOFF PASS with the release bars, 30 checks, lock included, record 28 of 28; 37 minutes
   * - power recovery by sizing at global route (``power_recovery.rst``)
     - ``94816ec`` with the recovery added to a copy of the global-route stage
     - global route
     - +22.74 ps (+22.74 without the recovery)
     - 0
     - +3.61 ps (+2.45)
     - 1,061 tracks before the reroute passes (1,065)
     - n/a
     - 14,606 um2 (14,610), 58%; no cell sized, counted full load unchanged; not taken
