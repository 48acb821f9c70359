========================
Dentex-BJP design review
========================

The architecture plan was reviewed against the requirements before design work
started, by working concrete cases through it by hand. A second review then
worked five more cases through the plan. All cases of these two reviews held for
the plan as written, and the Dentex-BJP specification carries the fix. A third
review worked the grid plan; its table says which cases held. The covering tests
are testbench runs named by ``+test=NAME``, and the other entries name a stage of
the flow or of sign-off. Every testbench run named here passes on the RTL and, in
sign-off's gate-level check, on the synthesized and the final netlist (whole
sign-off run of the clean ``make signoff`` on commit ``3ed1633``; record
``runs/signoff_run.rst``).

First review
============

The cases are those of the Design review of the architecture plan. R5 and R7 were
fixed there and then reopened by the second review, whose fix now stands.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Masked writes never clear a slot, so the ninth block (back in slot 0) or
       the first eight after reset keep old data in the columns they do not write,
       and a different matrix is inverted.
     - high
     - The first beat of each block row writes all eight columns, +0 where it has
       no entry. An empty row is one padding beat.
     - ``slots``, and the four-state simulation with the macros starting unknown
   * - R2
     - Apply fed each row sum back from the lane output on a fixed four-cycle
       ring. One lost grant, late residual beat or ``result_ready`` low shifts the
       ring and rows add onto each other's sums.
     - high
     - Each lane keeps a four-entry partial-sum file, one entry per context, so
       apply can pause in any cycle.
     - ``backpressure``, ``workload``
   * - R3
     - A core reset during a register read cleared the acknowledge and read data
       after the register side had seen the acknowledge, returning 0, and the
       access could run again.
     - high
     - The core-side half of the register port is reset by ``reg_rst_n``, and an
       access waits while the core is in reset and runs once.
     - ``handshake`` (core reset before, during and after a STATUS read, a SCRATCH
       read and a CONTROL.switch write, and a register reset around a SCRATCH
       write), and a planted fault that resets the core side from ``core_rst_n``,
       which the ``handshake`` run catches (sign-off ``faults``).
   * - R4
     - Step 0 compared raw CSR bits, so a column of subnormals was not singular
       and the inverse filled with infinity and NaN.
     - medium
     - The extractor flushes subnormals before the queue write, and a pivot is
       zero when its flushed magnitude is zero.
     - ``directed``
   * - R5
     - With the port flops on the second synchroniser stage and the logic on the
       same stage, a ready port could take a beat while its logic was in reset.
     - medium
     - Superseded by case 1 of the second review.
     - ``resets``, ``handshake``
   * - R6
     - Blocks of different sizes (8, 3, 1, 8) finish out of order, and there was
       no storage to return results in block order.
     - medium
     - Each apply slot has a two-beat result buffer, results leave in block order,
       and a slot holds its next block's last column while its result waits.
     - ``random``, ``directed``
   * - R7
     - A one-in-eight inverter grant slows back-to-back apply to 18.3 cycles per
       8x8 block, and a workload without setup would understate full-load power.
     - medium
     - Superseded by case 2 of the second review.
     - ``workload``, ``idle``, ``quarter``
   * - R8
     - The store macros are 84 um tall, not 50, which left a 37 um north row at
       90% density for the lanes, extractor and apply.
     - high
     - The floorplan was redrawn from the real macro sizes, no region starts above
       60%, and the extractor and queue moved to the west column.
     - trial placement, floorplan check in CI
   * - R9
     - 528 pass-through pins at two-track M4 spacing need 50.7 um, more than the
       50 um given, and the edge budgets left out uncertainty, setup and
       clock-to-output.
     - low
     - Pins alternate on M4 and M6 over 60 um of each side edge, with edge budgets
       of 460 ps in and 415 ps out.
     - ``pass``, floorplan check in CI, placed timing
   * - R10
     - A row permutation alone leaves the columns of the inverse permuted, so
       [[1, 2], [3, 4]] would store [[1, -2], [-0.5, 1.5]].
     - low
     - The write-out maps rows and columns back through the permutation.
     - ``directed``, ``invert``
   * - E1
     - A system of more than 32 blocks. No fault was shown.
     - none
     - Extra blocks are discarded while the stream drains, the overflow flag is
       set, and an end marker keeps the system's end.
     - ``directed``, ``registers``
   * - E2
     - Residual beats before any system is active. No fault was shown.
     - none
     - ``residual_ready`` stays low until the first switch.
     - ``directed``

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 29 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The port flops took their reset from the first synchroniser stage. When
       that stage goes metastable at release, ``csr_ready`` can read it as 1
       while the logic reads 0 and stays in reset a cycle longer, so a beat is
       taken and lost. Simulation never shows it.
     - high
     - Three-flop synchronisers. The port flops take the second stage, the logic
       the third, and the first stage drives nothing else. The minimum reset
       lengths include the extra stage.
     - ``resets``, ``handshake``, and the crossing check of sign-off for the
       structure
   * - 2
     - Back-to-back apply issues in every cycle, and the inverter got lane cycles
       only once a switch was requested. Software that waits for the next setup
       before requesting the switch waits as long as residuals stream, the queue
       fills and ``csr_ready`` stays low.
     - high
     - The inverter gets one issue cycle in eight whenever it has work. Apply
       then takes 18.3 cycles per 8x8 block during setup, so
       ``apply_block_cycles`` is measured in a window without setup and power
       with both running.
     - ``workload``
   * - 3
     - Synchronous reset needs a clock edge, and a unit stalled with its clock
       gates closed (the inverter waiting for lanes, say) got none. After
       release it finished its old block into a slot or store address that now
       belongs to a new system.
     - high
     - All functional clock-gate enables are forced on while ``reset`` is high,
       and the minimum reset lengths include the gate-opening edge.
     - ``resets`` with each unit stalled and gated, ``handshake``
   * - 4
     - "Lowest row" in a pivot tie is ambiguous once rows have been exchanged.
       With rows (1, 3, 5), (2, 3, 7) and (4, 0, 1), step 1 ties, a row-swapping
       model picks the second row and an inverter that moves no data picks the
       first, and their roundings differ.
     - medium
     - The lowest row is the lowest original row index among rows not yet used as
       pivots, in the inverter and the reference model alike.
     - ``directed`` (this block), ``invert``
   * - 5
     - Flushing does not say how a result just below 2^-126 is rounded.
       (1 - 2^-24) x 2^-126 is 0x00000000 when rounded to 24 bits and then
       flushed, but 0x00800000 when rounded on the subnormal grid, and the sign
       of a flushed negative result was open.
     - medium
     - Results are rounded to 24 bits with an unbounded exponent and then
       flushed to a zero of the same sign, in the lanes, the reciprocal and the
       model.
     - ``directed`` (the FMA, reciprocal and apply cases of the specification)

Review of the grid plan
=======================

The floorplan and power-grid plan for the static drop (working queue split between
the south and north edges, queue macro clocks gated, no M8) was reviewed before it
was built, from the requirements, this specification and the floorplan script
alone, by working cases with numbers. The fix column says what was done; where a
finding did not hold, it says what was measured instead. Trials t8 to t10 are in
``runs/grid_trials.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 29 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The queue's drop budget used two currents (5.0 and 6.5 mA a macro) and
       left out the rows' share of the strap, the macro's M4 pins and the true
       stack cuts; at 6.5 mA the hand budget gives 25.6 mV against 21 mV.
     - high
     - One figure, from sign-off's own power: 3.6 mW, 5.1 mA a queue macro.
       Sign-off's solver covers every segment; on trial t8 it reads 10.7 mV
       (1.53%) on VDD and 1.56% on VSS, at the north pair.
     - sign-off ``ir``
   * - G2
     - The 6 um queue channel leaves 1.94 um of rows, which straps 3 um apart
       cannot both reach, so one supply of the clock buffer and gates there
       would float.
     - high
     - Did not hold: the grid lands a VDD stack at x 34.0 um and a VSS stack at
       x 35.5 um in those rows (final DEF of trial t9), the floorplan stage's
       grid check finds no part cut off, and sign-off's grid check passes.
     - ``check_power_grid`` in the floorplan stage, sign-off ``grid``
   * - G3
     - The inverter in the east column is 110 to 190 um from the queue pairs,
       not the 60 and 30 um the text gave, and the pivot loop's cycles could
       need extra registers.
     - high
     - The distance text is corrected. The cycle counts are set by the RTL's
       registers, and the paths meet setup at the slow corner; the inversion
       budget is measured by the bench.
     - sign-off ``slack``; ``invert`` (``invert_block_cycles``)
   * - G4
     - If the registers holding ``ren_in`` and ``wen_in`` were clocked only by
       a request, they could never clear, and the macro gates would stay open.
     - high
     - Did not hold: both are ungated registers with a reset, loaded every cycle.
       The text now says so. The workload's activity at the macro pins has
       ``ren_in`` high 12% and ``wen_in`` 6.5% of the time.
     - bench runs, sign-off ``power`` activity
   * - G5
     - The gate enables of the queue's request registers now travel 110 to
       190 um in the cycle they are used.
     - medium
     - Clock-gating setup of every gate is part of sign-off's slack, which
       passes at the slow corner.
     - sign-off ``slack``
   * - G6
     - The region densities predate the move of the north pair into the north
       row, which then starts near 59%.
     - medium
     - The table is marked as that of the earlier arrangement; the core's placed
       utilisation is measured in the run record. The regions were not
       measured again (open).
     - ``report-utilisation``
   * - G7
     - Two store banks land only two full straps of one net, and the lanes'
       current raises the straps above the field, so the store's drop is above
       the 10 mV stated.
     - medium
     - Measured: the worst point of both nets stays at the queue in sign-off;
       the store's stacks were then thinned (G9), which the sign-off drop on
       trial t10 includes.
     - sign-off ``ir``
   * - G8
     - The pass-through text (columns at x 45 to 57 and 157 to 169) did not
       match the script's edge fences at x 0 to 8 and 192.9 to 200.9.
     - medium
     - Text corrected to the script. Hold cells of the pass inputs stand just
       outside the fences.
     - sign-off ``slack``, ``placement``
   * - G9
     - The M6 budget over the field ignored the stacks' pads: with a pad on every
       M4 supply pin under every strap, M6 over the store loses a large share of
       its tracks, and the pass-through and the store's cross-channel wires
       compete for the rest.
     - medium
     - Confirmed: global routing overflowed over the middle of the field, and
       wires sent round it failed the slew limit once routed (trial t8: 50
       pins). Each M4 supply pin of a store bank keeps one stack, under a
       different strap from pin to pin: overflow fell from 5,286 to 800 tracks.
     - global-route congestion report, sign-off ``electrical``
   * - G10
     - Stack geometry and cuts were assumed, and no DRC result of the grid was
       shown.
     - medium
     - Measured from the DEF: queue stacks have 4 cuts on V4 and V6 to V8 and a
       single V5 cut; the kit's deck in sign-off passes on the grid (sampled
       windows).
     - sign-off ``drc``
   * - G11
     - The gated figure holds only if the drop analysis uses the workload's
       activity at the gates.
     - medium
     - Confirmed: sign-off's drop analysis takes 3.56 to 3.58 mW for each queue
       macro (trial t8), its Liberty power at the workload's activity plus 3 mW.
     - sign-off ``ir``
   * - G12
     - Hold at the queue macros' 568 inputs behind the new gates was not planned.
     - medium
     - The gates stand beside each macro's own clock buffer and are aimed with it
       at the latency of the registers that drive the macro; hold at the fast
       corner is repaired and judged by sign-off.
     - sign-off ``slack`` (hold, FF)
   * - G13
     - The side-edge pass pins get no keep-out from the rail stacks under the
       edge straps.
     - medium
     - The router reports no violation at the pins, and sign-off's routing check
       passes; the kit's deck samples windows and may not include the edges
       (open as a check).
     - sign-off ``routing``, ``drc``
   * - G14
     - The strap offsets in the text and the script seemed 2 um apart.
     - low
     - Did not hold: the DEF has VDD strap centres at 3.5 + 6k um, as the text
       says.
     - floorplan check
   * - G15
     - The 4 um gap between the store pairs is all halo, yet the text put store
       registers there.
     - low
     - Text corrected.
     - none needed

Review of the core inset
========================

Release 1.2 moves the core one row inside the die at the north and south edges
(core y 0.27 to 125.28 um, 463 rows) and keeps the die, ports, pins and supply
contract. The change to the floorplan script was reviewed before the first layout
run, from the requirements, this specification, the integration notes, the script
and the floorplan DEF, by working the edge cases of the new strip with numbers. E1
to E4 are the faults it showed and E5 to E14 the cases that held. The checks named
in the last column run in ``make checks`` or at the floorplan, and the sign-off
items in the sign-off run of release 1.2 (record ``runs/core_inset.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 29 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The core's first row came out unflipped, so every rail swapped its net
       against 1.0 and 1.1 (VSS at y 0.27 and VDD at 0.54), also at the rail ends
       on the west and east edges, where 1.0 offered them as supply pins.
     - medium
     - The floorplan flips every row after the core is made, so each rail keeps
       the net that it had at the same height in 1.1 (VDD at 0.27, VSS at 125.28).
     - row orientations of the floorplan DEF against the 1.1 DEF
   * - E2
     - The integration notes, the specification and the pending list still said
       that the die equals the core and that an abutting block must share the
       edge rails.
     - medium
     - Rewritten for the strip (integration notes, Outline and pins and Moving
       from 1.1 to 1.2; specification, floorplan section). The pending row goes
       with the strict outline check passing.
     - ``make check-outline-strict``
   * - E3
     - The floorplan check that keeps north and south pins clear of the grid's
       stacks tested pins against pads grown by their spacing, which can no
       longer meet a pin across the 0.27 um strip, so a pin moved under a stack
       passed.
     - low
     - The check now holds pin centres out of a band along the edge around every
       stack within a row of the die edge, the pad widened by its spacing and one
       track. It fails on a pin moved under the stack at x 12.5 um.
     - floorplan check (``make check-floorplan``)
   * - E4
     - The pin table comes from the 1.1 DEF, which the head no longer builds.
     - low
     - The table is committed with its generator and names the commit and
       command of the DEF it came from; the head reads it as a fixed input.
     - ``make check-pins``
   * - E5
     - Rows, taps and endcaps at the new edges: 463 rows from y 0.27 to 125.01,
       two endcaps a row piece, the first row with the 11 cells of 1.0's first row.
     - none
     - Held.
     - floorplan stage
   * - E6
     - Shapes past the die: none on any layer at the floorplan (1.0 had up to
       40 nm on M9); cells' base layers stay above y 0.237 and below 125.313.
     - none
     - Held.
     - ``make check-outline-strict``
   * - E7
     - Straps and feed: 33 M9 straps a net from y 0 to 125.55 um, supply pins
       equal to 1.1's, and the feed-point list generated from the new DEF equal to
       1.0's (66 a net at y 0.5 and 125.05).
     - none
     - Held.
     - ``make check-supply-pins``, sign-off ``ir``
   * - E8
     - Stacks on the first and last rails: 15 on the south rail and 30 on the north
       rail, as on 1.0's edge rails, now inside the die. The grid drops the same
       110 stacks at the store's M4 pins, 0.288 um higher.
     - none
     - Held.
     - sign-off ``power_grid``
   * - E9
     - Macros on the core edge: the store and the south queue pair stand 18 nm
       above it (their pins on the M4 tracks), the north pair 32 nm below the core
       top; halos reach into the strip and only cut rows.
     - none
     - Held.
     - floorplan check
   * - E10
     - Signal pins: all 1,670 keep layer, shape, status and place of 1.1, each M5
       pin at least 119 nm from the grid's M5 along the edge, and the pass-through
       pins at least 1.35 um from a stack.
     - none
     - Held.
     - ``make check-pins``, floorplan check
   * - E11
     - Fences: both pass-through fences inside the core with 528 flops each.
     - none
     - Held.
     - floorplan check
   * - E12
     - Utilisation: 54.2% at the floorplan (1.0: 53.9%); the north row loses
       111 um2 of rows, which with 1.0's cells gives 54.2% placed and 56.2% final
       there, under the 60% bound.
     - none
     - Held.
     - floorplan check, ``make report-region-density``
   * - E13
     - Clock and scan: ``core_clk`` keeps its place in the 4 um gap between the
       store pairs, and the scan pins are unchanged.
     - none
     - Held.
     - floorplan check, sign-off ``clocks``
   * - E14
     - The strip holds no rows, so no cell, fill or tap can stand there; M2 to M7
       may route through it, inside the die. The deck's density windows are 20 um,
       so the empty strip alone gives it nothing to flag.
     - none
     - Held; the deck's draws over the edge windows are in the run record.
     - sign-off ``routing``, ``drc``

Review of the 1 GHz grade
=========================

Release 2.0 closes the same block at 1 GHz as a drop-in for 1.2. The Grades section
of the specification was reviewed after the first 1 GHz trial (RVT and LVT, no RTL
change; record ``runs/grade_1ghz.rst``), from the requirements, this specification,
the integration notes and that trial's placed, flow and sign-off timing reports, by
working concrete cases through the grade with numbers. F1 to F9 are its cases; the
faults that it showed carry their fix. F10 was found later by a check of the hand-off
and is listed here with its fix.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 29 20

   * - id
     - case
     - severity
     - fix
     - covered by
   * - F1
     - FMA lanes at 1,000 ps: the worst lane paths are stage 1 (operand to
       partial-product sum, 861.3 ps of data path), +39.4 ps at SS in the trial,
       +215.9 ps at 850 MHz.
     - none
     - Held.
     - sign-off ``slack`` of both grades
   * - F2
     - Pivot compare-and-select and its six-cycle loop: each step is a one-cycle
       path with more than 49.9 ps at SS; nothing in the loop depends on the period.
     - none
     - Held.
     - sign-off ``slack``, ``goals`` (``invert_block_cycles``)
   * - F3
     - Clock-gate enables that open in the cycle of their condition from a port
       (the residual beat registers on ``residual_valid``, the result registers on
       ``result_ready``) or across units (the apply unit's slot registers, on the
       lane grant from the inverter's request queue) were not among the
       specification's same-cycle enables. A gate sees its clock about 196 ps before
       the reference register at SS, so the beat gate's enable has 249 ps from the
       pin, not the 479 ps of a register input; +49.9 ps in the trial.
     - medium
     - The specification lists the three groups and their budget (Clock gating and
       power). They close at both grades, so the RTL keeps them.
     - sign-off ``slack`` (gating checks, every corner, both modes)
   * - F4
     - The integration notes counted the external delays from the mean clock
       arrival at the port registers; sign-off counts them from the register
       nearest the mean arrival of all registers at each corner, and the flow, with
       both corners loaded, from one register for both. The flow's fast-corner
       reference lay 10 to 12 ps after the fast mean, so the flow read input hold
       that much better than sign-off: the second layout missed hold at FF on 11
       pass-through inputs by up to 0.6 ps.
     - high
     - The flow moves the minimum input delays earlier by the gap before each hold
       repair (``align_fast_port_reference``); the integration notes give
       sign-off's reference. The port registers lie within 26.8 ps of the mean
       (at SS; 50 ps allowed at 1 GHz).
     - sign-off ``slack`` (hold at FF), ``clocks`` (port skew)
   * - F5
     - Pass-through across the macro field at 1 GHz: 381 ps inside for the input,
       336 ps for the output and 850 ps for the hop; the input side read +53.2 ps in
       the trial, the hop more.
     - none
     - Held.
     - sign-off ``slack``
   * - F6
     - Hold at FF with LVT cells: +10.7 ps in the trial; every core port with a
       0 ps minimum delay above +11.2 ps. The hold of the models without the port
       driver is measured in the hand-off.
     - none
     - Held; see F4 for the second layout.
     - sign-off ``slack``, hand-off ``liberty_check``
   * - F7
     - LVT cells rose from 3,027 to 13,744 and leakage does not scale with the
       clock, so the 850 MHz grade binds the idle ratio; the limit is reached if an
       LVT cell leaks about 12 times its RVT twin.
     - none
     - Measured on the 2.0 netlist: cell leakage at idle 20.7 uW (LVT 14.9 uW)
       against 13.3 uW on 1.2's, a few hundredths of a point of the ratio; idle
       10.8% and quarter rate 34.3% at 850 MHz, 10.8% and 35.8% at 1 GHz. Held.
     - ``make check-power`` at both grades
   * - F8
     - Static drop at 3.53 mW a macro: 1.2's 1.55 and 1.59% scale to about 1.87%,
       well inside 3%.
     - none
     - Held: sign-off reads 1.82% on VDD and 1.86% on VSS at the south queue pair.
     - sign-off ``ir`` of the 1 GHz grade
   * - F9
     - Grades section: the 1 GHz budgets scale the 850 MHz external delays where
       the requirements give absolute ones; the text called the clock tree and the
       gates RVT where they are LVT, as in 1.2; the reset time of five edges, the
       scan ports' functional budget, the 3 mW of the grid section, the 850 MHz
       pass-through budgets (461 and 416 ps) and the stage at which SLVT gained 16 ps
       were stale or wrong.
     - low
     - The 1 GHz budgets are the 1 GHz grade's limits and are kept. The text is
       corrected in each place.
     - none needed
   * - F10
     - Found after the review, by the hand-off's own model check in the clean run of
       release 2.0 (not by a reviewer): the TT hold arc of ``residual_valid`` in the
       timing models was 1.415 ps more than the routed block's (169.400 against
       167.985 ps), over the 1 ps bar, so the package went out without its check
       report and manifest. The layout tool that writes the models times the inputs
       of a gate that carry one signal as switching together and shortens the gate's
       early delay (6.27 ps on the apply unit's AOI321 into ``input_active``, whose
       A2 and B2 carry ``residual_valid`` and its complement); sign-off's timer times
       them one by one. The check judged only each port's worst
       edge; judged per edge of the data, 2.0's models missed the bar at every corner,
       by up to 7.8 ps on the falling-data hold of ``result_ready`` at SS. Record
       ``runs/handoff.rst``, Package of release 2.0.1.
     - medium
     - Release 2.0.1: the model-writing sessions time such inputs one by one, as
       sign-off does; the layout, netlist, SPEF and LEF are unchanged. The check
       compares the rising and the falling edge of every port apart, and is seen to
       fail on every run on a copy of the TT model with one hold arc moved by 2 ps.
     - hand-off ``liberty_check`` with its probe

Review of the power recovery
============================

Release 2.1 takes power out of 2.0.1's block on the same die and pins. Its design
changes were reviewed against the power breakdown of 2.0.1 (record
``runs/power_recovery.rst``), one case for each change, with the check that must
fail if the change is wrong. P7 was found later, in the hand-off of the 2.1 layout.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 29 20

   * - id
     - case
     - severity
     - fix
     - covered by
   * - P1
     - The inverse store's four macros were clocked on every edge, and their model
       charges the clock pin on every edge: 10.76 of the block's 15.51 mW at idle
       at 1 GHz, and 11.3 mW at every load.
     - high
     - Each store macro's clock goes through its own gate beside the macro, opened
       by the registered request (``ce_in``) that the macro samples, as the working
       queue's macros are, and the gate is the kit's ICGx4.
     - the store macro model's edge check in every bench run, with the fault
       ``store_gate_open``; sign-off's gating slack and macro hold at every corner
   * - P2
     - The lanes' 36 stage, track and partial-sum gates stood on the ungated trunk,
       whose 130 gate clock pins were a third of its 803.5 fF of pins, although the
       lanes idle together.
     - medium
     - One lane gate ahead of them, open while apply or the inverter requests the
       lanes or an issue is in flight. Every gate below opens only on an issue, a
       track valid bit or a write enable, and an issue needs a request.
     - the lane clock check of the lane runs (every gate below gets its edge
       whenever its enable is high), with the fault ``lane_clock_without_invert``;
       the first draft, whose lane clock was declared after the track gates and so
       left them on an undriven net, failed every lane run on that check
   * - P3
     - 67 staging flops (the register file's write data and cycle count, the
       store's, the sequencer's and the working queue's staged event fields) loaded
       in every cycle, although each is read only with its event's registered copy.
     - low
     - Each group loads through a gate on the event that it stages.
     - the bench's register, directed and workload runs and the lane runs;
       equivalence of the netlist with the RTL
   * - P4
     - Apply's issue window turned in every idle cycle and toggled the operand
       multiplexers over every slot's buffered columns: most of apply's 0.254 mW of
       logic at idle, 15% of the counted idle power.
     - medium
     - The window stands still while no slot holds a block. A slot's first issue
       takes no partial sum, so the contexts' turn may start afresh with each block.
     - the bench's results and its ``apply_block_cycles`` of 64/``LANES`` at 2, 4
       and 8 lanes
   * - P5
     - The tree's leaves aimed at the libraries' pace of 37.8 ps at SS, which gave
       26.5 ps at TT against the clock pins' 60 ps there, and the trunk held 44
       BUFx12f among 87 buffers.
     - low
     - The leaves aim at 55 ps at SS, with a sink limit of 70 ps.
     - sign-off's clocks check (clock-pin slew at TT), setup and hold at every
       corner
   * - P6
     - The tree builder keeps about 52 ps back for legalizing and routing, and the
       skew bound of 30 ps left it nothing, so it balanced every gate and ungated
       register exactly with chains of delay buffers: 104 buffers in the ungated
       trunk and 1,176 in all at the clock-tree stage of the 2.1 netlist.
     - medium
     - A skew bound of 40 ps, inside the 50 ps of the mean that registers on port
       paths must keep at 1 GHz: 69 trunk buffers, 927 in all, and a tree 30 ps
       earlier.
     - sign-off's clocks check (registers on port paths against the mean), setup
       and hold at every corner
   * - P7
     - Found after the review, by the hand-off's own model check in the clean run of
       ``f3c1072`` (not by a reviewer): three late clock-to-output arcs of the SS
       models read 1.056 to 1.149 ps later than the routed block, over the 1 ps bar,
       so the package went out without its check report and manifest. The model
       writer's late table of ``result_data[47]``, falling, stood 1.2 ps above the
       flat timing at each load that it holds, an offset rather than an
       interpolation error. Record ``runs/handoff.rst``, Package of release 2.1.
     - medium
     - The clock-to-output arcs of each corner's pair are timed flat by the sign-off
       timer at every point of their tables, five clock transitions by seven loads,
       and written in place of the writer's; the contracted 4 fF lies between two
       points. The layout is unchanged.
     - hand-off ``liberty_check`` with its probe; the models script stops on a
       missing table point or output

Shown on the layout
===================

Some items of the first review can only be shown on a layout. The whole sign-off
run of the clean ``make signoff`` on commit ``3ed1633`` (record
``runs/signoff_run.rst``) gave these results:

* routing over the macro field with the grid's via stacks in place: 800 tracks of
  global-route overflow, no router violation, and no marker of the kit's DRC deck in
  two draws of 55 of its 273 windows (the earlier layout of commit ``d6b34c6`` had
  28 M5.W.3 and 136 M7.W.2 markers at the stacks over the working-queue macros),
* the clock tree and hold at the SRAM inputs: the clocks check passes, and hold at
  the fast corner passes (+5.1 ps),
* FMA stage timing after placement: setup passes at the slow corner (+75.8 ps),
* static IR drop: 1.53% on VDD and 1.57% on VSS at the working queue's north pair,
  against 3% (14.4% and 12.7% on the earlier layout),
* the power ratios and the SLVT share, measured by the project's own checks on the
  final netlist: 13.3% and 36.0%, and no SLVT cell.
