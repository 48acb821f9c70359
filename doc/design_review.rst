========================
Dentex-BJP design review
========================

The architecture plan was reviewed against the requirements before design work
started, by working concrete cases through it by hand. A second review then
worked five more cases through the plan. All cases below held for the plan as
written, and the Dentex-BJP specification carries the fix. The covering tests are
testbench runs named by ``+test=NAME``, and the other entries name a stage of the
flow or of sign-off. Every testbench run named here passes on the RTL and, in
sign-off's gate-level check, on the synthesized and the final netlist (whole
sign-off run on commit ``d6b34c6``; record ``runs/first_full_pass.rst``).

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

Shown on the layout
===================

Some items of the first review can only be shown on a layout. The whole sign-off
run on commit ``d6b34c6`` gave these results:

* routing over the macro field with the grid's via stacks in place: no overflow
  in global routing and no router violation, but the kit's DRC deck finds 28
  M5.W.3 and 136 M7.W.2 markers at the grid's stacks over the working-queue
  macros (open),
* the clock tree and hold at the SRAM inputs: the clocks check and hold at the
  fast corner pass (+5.0 ps),
* FMA stage timing after placement: setup passes at the slow corner (+36.0 ps),
* static IR drop: 14.4% on VDD and 12.7% on VSS at a working-queue macro, against
  3% (open),
* the power ratios and the SLVT share, measured by the project's own checks on the
  final netlist (see the README).
