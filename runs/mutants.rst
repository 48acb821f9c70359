Mutant survivors at seeds 1 to 3
================================

We ran the mutant check at seeds 1, 2 and 3 on commit ``869ef71``, with the clock-edge
check of the working-queue macro model in place. Each seed draws 30 mutants over all
modules and 20 more in control logic, and a mutant is caught when a testbench run fails
or hangs on it. The three runs went side by side, three jobs each::

    signoff run signoff/bjp.toml --only mutants --seed N -j 3 --out OUT_N

They took 739, 753 and 829 s. Every report passes both bars, and the counts for the
whole draw equal those of the earlier runs at these seeds (27, 29 and 26 of 30)::

    seed 1  all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
            control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
    seed 2  all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
            control  90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
    seed 3  all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
            control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

Thirteen mutants survived. Line 116 of the working queue's RAM came up at seeds 1 and 3
on two macros, so twelve changes are distinct. For each we read the mutated netlist to
see which cells the change reaches, and then ran all twelve testbench runs with and
without it, with a copy of the testbench that also prints the cycle of every block taken
at the CSR port, of every 16th result beat and of every register read. Nine of the
twelve change none of these lines. The other three (seed 3, lines 621, 758 and 341) move
only the cycles at which blocks are taken or results leave, with the same values, order
and figures.

Two descriptions in the report name a net by an alias. At line 116 the core reset
(shown as ``u_lanes.lanes[0].u_fma.reset``) is inverted only where it enters the enable
of one read-data gate. At line 29 the inverted copy of the register-port reset in
``core_clk`` feeds only the enables of the port's access-field and read-hold gates,
because the flops of that half take the synchroniser output as their own reset, so the
core half of the port is still reset.

None of the twelve changes a value that the specification or the interface defines at
a port, so we added no test. The table gives each survivor's reason.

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
     - None. Out of reset the gate opens in every cycle, and the read-data register
       reloads the macro output, which holds between reads, so it has the same value in
       every cycle in which it is used. It has no reset, so skipping loads during reset
       changes nothing.
     - Power only. The specification, section Clock gating and power, makes the gate a
       power measure, and section Working queue keeps the read latency of three cycles
       either way. No port can see it.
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
     - The specification, section Apply, has the result buffer hold a block until its
       beats leave, which still holds. A simulation without delays cannot see a capture
       edge inside the block, and only timing analysis shows the half-cycle paths.
   * - 2
     - ``bjp_apply``
     - 420
     - ``slot_group[slot] == 2'(group)`` stuck at 1 for group 0
     - None at four lanes. The comparison for group 1 overrides it, and the group index
       is only 0 or 1.
     - The specification, section Lanes and their sharing, sets ``LANES`` to 4, which
       gives two row groups. The change shows only at two lanes, and the testbench
       cannot override parameters.
   * - 2
     - ``bjp_fma`` (lane 0)
     - 48
     - ``operand_valid`` stuck at 1
     - None. The product, sum and output stages of lane 0 load in every cycle from the
       operand registers, which hold, so they repeat the last result. The lanes take a
       result only through their own valid pipeline.
     - Power only. The specification, section Lanes and their sharing, gates each stage
       by its valid bit so that an idle lane does not toggle. The power figures measure
       it, and no port shows it.
   * - 3
     - ``bjp_invert``
     - 621
     - ``kind == READ_ELIMINATE`` stuck at 1 in ``reads_in_flight``
     - Timing only. Pivot, search and output reads in flight also count against the
       operand buffer and hold back some elimination reads. In the resets run three
       blocks were taken at the CSR port 6 cycles earlier, and no value or
       ``INVERT_CYCLES`` count changed.
     - The interface, section Streams, lets ``csr_ready`` fall in any cycle without a
       transfer, and section Where requests meet leaves the order of the inverter's and
       the extractor's queue writes free, since it never changes a value.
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
     - ``slot_group`` bit 1 stuck at 0
     - None at four lanes, where the group index never exceeds 1.
     - As for seed 2, line 420.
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
       figure, not the cycle of each beat. The interface, section Streams, leaves the
       timing of ``result_valid`` and ``residual_ready`` free.

The control mutant at seed 1 that was set aside without proof (line 57 of the inverse
store's RAM, a write enable stuck at 1 in a data gate) changes only a RAM's idle pins.
The four mutants proved equivalent at seeds 2 and 3 need no answer.

After the runs we checked the testbench again, on the final text of the macro model::

    signoff run signoff/bjp.toml --only design,bench,coverage -j 3 --out OUT
    PASS  design       14 of 14 items passed, 34 s
    PASS  bench        16 of 16 items passed, 554 s
    PASS  coverage     3 of 3 items passed, 560 s

The twelve runs take 17 s together. We did not run mutants at other seeds, a build at
two or eight lanes (where the two ``slot_group`` survivors would matter), timing analysis
of the clock-inversion mutant's half-cycle paths, or the power runs that would show the
two gating survivors.
