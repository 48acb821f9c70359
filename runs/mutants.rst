Mutant survivors at seeds 1 to 3
================================

Each seed of the mutant check draws 30 mutants over all modules and 20 more in control
logic, and a mutant is caught when a testbench run fails or hangs on it. At seeds 1, 2 and
3 on commit ``869ef71``, with the clock-edge check of the working-queue macro model in
place, thirteen mutants survived. Line 116 of the working queue's RAM came up at seeds 1
and 3 on two macros, so twelve changes are distinct. Every report passed both bars. We
then added checks that catch four of the changes and ran the three seeds again.

What the check simulates
------------------------

The mutant check simulates the testbench around a flattened netlist of the mutated RTL,
with the RTL's assertions removed and every mutant of the draw wired in behind a select
that a plusarg sets, as the scripts in its output folder show. Only the clock-gate cells
and the two macros remain instances, with the macro models that the configuration names
and a clock-gate model that sign-off writes from the cell's Liberty. Our own clock-gate
model in ``sim/`` is not used.

A check in a sign-off run therefore sees a mutant only at the ports or at a macro's pins.
The bench may not reach into the design (a ``bind`` or a ``dut.`` name fails the design
check), and RTL assertions are gone before the mutants go in. The read-data gate, the lane
stage gates and the result-word gate drive neither, which is why their mutants survived,
and why checks on them can only run in simulations of our own.

New checks
----------

``tests/lanes/gating_checks.sv`` binds three checks into the RTL:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - fails when
   * - lane stages (``bjp_fma``)
     - the product, sum or result stage of a lane loads outside reset in a cycle with no
       operand issued one, two or three cycles earlier, counted from ``in_valid``
   * - queue read data (``bjp_work_ram``)
     - a read-data register of a queue macro loads outside reset with no read returning,
       counted from ``read_valid`` two cycles earlier
   * - gated edges (every ``ICGx1_ASAP7_75t_R``)
     - a gated clock rises at a time when neither ``core_clk`` nor ``reg_clk`` rises

``make test-lanes`` (``tests/lanes.mk``) runs the twelve bench runs of ``design.json`` at 2,
4 and 8 lanes with the project's simulator and these checks bound in. ``rtl/bjp_pkg.sv``
takes the lane count from ``BJP_LANES``, 4 when it is not defined. The bench reads the count
from the ID register and already followed it. The workload run now also fails when blocks 4
to 28 take more than 64/``LANES`` cycles each, and the make target fails when the workload
run does not report the lane count it built. The reference results serve every lane
count, because row sums run in ascending column order at each. From a clean checkout with an empty ``HOME``, all 36 runs passed in 36 s on
four CPUs::

    pass  lanes 2 test=workload,seed=1
    ...
    pass  lanes 8 test=handshake,seed=12,verilator+rand+reset+2,verilator+seed+12
    LANES PASS at 2 4 8 lanes

The workload runs gave ``apply_block_cycles`` of 32, 16 and 8 and the invert runs
``invert_block_cycles`` of 385, 326 and 290 at 2, 4 and 8 lanes.

The checks are not in the sign-off bench, the scan shift run or the reset run, which use
their own models. Each survivor that the lane runs catch is planted as a deliberate fault
from ``tests/faults/``, listed in ``signoff/bjp_common.toml``:

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - fault (survivor)
     - command
     - result
   * - ``lane_stage_without_operand`` (seed 2, ``bjp_fma`` line 48)
     - ``test-lanes-4``
     - 0 of 12 runs pass, "lane product stage loaded without an operand"
   * - ``queue_read_data_gate_open`` (seeds 1 and 3, ``bjp_work_ram`` line 116)
     - ``test-lanes-4``
     - 0 of 12 runs pass, "queue macro 3 read data loaded with no read returning"
   * - ``apply_words_clock_inverted`` (seed 2, ``bjp_clock_gate`` line 9)
     - ``test-lanes-4``
     - 0 of 12 runs pass, "gated clock rose off a rising edge of core_clk and reg_clk"
   * - ``apply_group_bit_stuck`` (seed 3, ``bjp_apply`` line 627)
     - ``test-lanes-2``
     - 1 of 12 runs pass, "ERROR 16 result beats missing (11 residual beats not taken)"

In the first three the bench itself still ends every run with BENCH PASS, so the checks
alone catch them. The fourth passes all runs at 4 and 8 lanes. A fault that doubles the
lane count in the ID register was caught by the new workload check ("blocks 4 to 28 took
384 cycles to apply, more than 64/8 each") and by the make target.

Runs after the change
---------------------

We ran the three seeds one after another, four jobs each::

    signoff run signoff/bjp.toml --only mutants --seed N -j 4 --out OUT_N

They took 604, 575 and 721 s. The draw and every verdict equal those of the first runs,
mutant by mutant in ``mutants.csv``, so the define in the package moved nothing. The
counts are those of the sign-off check, which cannot see the new checks:

.. list-table::
   :header-rows: 1

   * - seed
     - all, before
     - all, after
     - control, before
     - control, after
     - survivors caught by the lane runs
   * - 1
     - 27 of 30
     - 27 of 30
     - 20 of 20 (1 set aside)
     - 20 of 20 (1 set aside)
     - 1 of 3 (line 116)
   * - 2
     - 29 of 30
     - 29 of 30
     - 18 of 20 (2 proved)
     - 18 of 20 (2 proved)
     - 2 of 3 (lines 9 and 48)
   * - 3
     - 26 of 30 (1 proved)
     - 26 of 30 (1 proved)
     - 17 of 20 (1 proved)
     - 17 of 20 (1 proved)
     - 2 of 7 (lines 116 and 627)

Survivors
---------

Four of the twelve changes (five of the thirteen survivors) are caught by the lane runs.
The other eight change no value that the specification or the interface defines at a port,
at any lane count, as the table says. For each change we had read the mutated netlist and
run the twelve bench runs with and without it, with a copy of the bench that prints the
cycle of every block taken at the CSR port, of every 16th result beat and of every
register read. Nine of the twelve changed none of these lines, and three (seed 3, lines
621, 758 and 341) moved only cycles.

.. list-table::
   :header-rows: 1
   :widths: 5 12 5 20 28 30

   * - seed
     - module
     - line
     - change
     - effect at the ports
     - answer
   * - 1
     - ``bjp_extract``
     - 207
     - ``offset[2:0] <= rows_minus_one`` stuck at 1, so an entry up to seven columns past
       the base counts as inside even at or past the row count
     - None. Such entries land in queue columns n to 7. The inverter's write-backs are
       masked to columns below n and the write-out reads only those, so every result
       is unchanged. The random and slots runs send such entries.
     - The specification, section Gauss-Jordan inversion, uses only the n x n data of
       the slot, so the queue columns at and past the row count never reach a port.
   * - 1
     - ``bjp_work_ram``
     - 116
     - core reset inverted in ``read_returning | reset``, the read-data gate of macro 3
     - None. Out of reset the gate opens in every cycle and the register reloads the
       macro output, which holds between reads.
     - Caught by the read-data check of the lane runs (fault
       ``queue_read_data_gate_open``).
   * - 1
     - ``bjp_invert``
     - 455
     - ``arrival`` stuck at 1 in the search-candidate term
     - None. A search tag reaches the third read stage only with a valid search read,
       so the term is already true whenever the tag says search. A tag without its valid
       bit exists only before the first reset.
     - The specification, section Minimum reset lengths, defines behaviour from a reset
       of the minimum length. That reset clears the read stages' valid bits and refills
       their tags while the gates are forced open, and no input sequence after it reaches
       the state.
   * - 2
     - ``bjp_clock_gate`` (apply slot 0, row group 0 result words)
     - 9
     - clock inverted at the gate's ``CLK`` pin, so the four result words load at the
       falling edge
     - None without cell delays. The words load half a cycle early, are read out at the
       earliest in the next cycle, and are never overwritten before their beat leaves.
     - Caught by the gated-edge check of the lane runs (fault
       ``apply_words_clock_inverted``).
   * - 2
     - ``bjp_apply``
     - 420
     - ``slot_group[slot] == 2'(group)`` stuck at 1 for group 0 of slot 1
     - None at any lane count. The term matters only for a group index of ``GROUPS`` or
       more, and the index never passes the block's last group. At two lanes every
       index names a group. With the term stuck for group 0 of every slot, the lane
       runs pass at 2, 4 and 8 lanes.
     - The specification, section Apply, splits a block into ``GROUPS = 8/LANES`` row
       groups, so no input reaches the state.
   * - 2
     - ``bjp_fma`` (lane 0)
     - 48
     - ``operand_valid`` stuck at 1
     - None. The product, sum and output stages of lane 0 load in every cycle from the
       operand registers, which hold, so they repeat the last result.
     - Caught by the lane-stage check of the lane runs (fault
       ``lane_stage_without_operand``).
   * - 3
     - ``bjp_invert``
     - 621
     - ``kind == READ_ELIMINATE`` stuck at 1 in ``reads_in_flight``
     - Timing only. Pivot, search and output reads in flight also count against the
       operand buffer and hold back some elimination reads. In the resets run three
       blocks were taken at the CSR port 6 cycles earlier, and no value or
       ``INVERT_CYCLES`` count changed.
     - The interface, section CSR stream, lets ``csr_ready`` fall while a
       ``block_start`` beat waits for a free slot, and the slot is freed when the inverter
       is done with its block, which the specification bounds but does not fix to a
       cycle. Section Where requests meet leaves the order of the inverter's and the
       extractor's queue writes free, since it never changes a value.
   * - 3
     - ``bjp_work_ram``
     - 116
     - as at seed 1, for macro 1
     - as at seed 1
     - as at seed 1
   * - 3
     - ``bjp_reset`` (register-port reset in ``core_clk``)
     - 29
     - ``third_n`` stuck at 1 in ``!third_n``, which now feeds only two gate enables
     - During a register-port reset the access fields and the read hold stop reloading,
       so ``reg_rdata``, which loads while ``reg_rst_n`` holds the port in reset, can
       differ while ``reg_ack`` is low. The next access reloads both before ``reg_ack``
       rises.
     - The interface, section Register port, defines ``reg_rdata`` only while
       ``reg_ack`` is high.
   * - 3
     - ``bjp_apply``
     - 627
     - ``slot_group`` bit 1 of slot 0 stuck at 0
     - None at four lanes, where the group index never exceeds 1. At two lanes the slot
       skips row groups 2 and 3 and its blocks never complete.
     - Caught at two lanes by the lane runs (fault ``apply_group_bit_stuck``). The
       sign-off check builds four lanes only.
   * - 3
     - ``bjp_invert``
     - 758
     - the case match of ``ISSUE_IDLE`` inverted in the logic of ``scale_offset``
     - Timing only. The chunk offset of the pivot-row scaling is cleared only when a new
       pivot is found during the eliminations, so in other steps the scaling starts from
       a stale offset and writes the pivot row's chunks again with the same values. The
       extractor then waits in other cycles (blocks 6 to 8 of the workload run were taken
       2 to 17 cycles later). Results, ``INVERT_CYCLES`` and every figure are unchanged.
     - The interface, sections CSR stream and Where requests meet, lets a row write wait
       while the inverter writes the queue and leaves that order free. The specification,
       section Inversion cycle budget, bounds the inversion time, which did not move.
   * - 3
     - ``bjp_work_queue``
     - 105
     - ``commit_pending`` stuck at 1 in the slot metadata write
     - None. The metadata gate opens only on a commit or in reset, so the change only
       writes slot 0's metadata during a core reset. The slot is empty then and gets its
       metadata again at its first commit.
     - The specification, section Resets, keeps the queue contents after a core reset
       but leaves them unused. No port can see an empty slot's metadata.
   * - 3
     - ``bjp_apply``
     - 341
     - the arbiter pointer after a store read stuck at 0, so slot 0 always reads first
     - Timing only. Result beats and block intakes move by a few cycles (result 96 of the
       random run one cycle earlier), with the same values and order. Slot 1 still gets
       every other cycle, because a slot requests at most every other cycle, and
       ``apply_block_cycles`` stays 16.
     - The specification, section Apply, fixes the block order and the steady-state
       figure, not the cycle of each beat. The interface, sections Residual stream and
       Result stream, leaves the timing of ``residual_ready`` and ``result_valid`` free.

Two descriptions in the report name a net by an alias. At line 116 the core reset (shown
as ``u_lanes.lanes[0].u_fma.reset``) is inverted only where it enters the enable of one
read-data gate. At line 29 the inverted copy of the register-port reset in ``core_clk``
feeds only the enables of the port's access-field and read-hold gates, because the flops
of that half take the synchroniser output as their own reset.

The control mutant at seed 1 that was set aside without proof (line 57 of the inverse
store's RAM, a write enable stuck at 1 in a data gate) changes only a RAM's idle pins.
The four mutants proved equivalent at seeds 2 and 3 need no answer.

Checks after the runs
---------------------

After the mutant runs we checked the testbench and the faults::

    signoff run signoff/bjp.toml --only design,bench,coverage -j 4 --out OUT
    PASS  design       14 of 14 items passed, 42 s
    PASS  bench        16 of 16 items passed, 620 s
    PASS  coverage     3 of 3 items passed, 627 s

    signoff run signoff/bjp.toml --only faults -j 4 --out OUT
    PASS  faults       6 of 6 items passed, 688 s

Coverage stays at 100% of lines and 99.5% of branches, and the twelve runs take 17 s
together. Each new fault's item reads like "the command exited with 2 and printed 'loaded
without an operand'", and the two older faults are still caught by the bench.

Not checked
-----------

The sign-off mutant check cannot count the five survivors that the lane runs catch. The
three gating changes would need our clock-gate model and the checks in its own build, which
its configuration allows only for cells of the project's own, and line 627 would need a
build at two lanes. We did not run mutants at other seeds, timing
analysis of the clock-inversion mutant's half-cycle paths, or the power runs that would
show the gating survivors as extra clock power.
