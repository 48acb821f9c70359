Power recovery of release 2.1
=============================

Release 2.1 takes power out of 2.0.1's block on the same die, rows and pins. This
record says where 2.0.1's power went, which cause each change answers, and what the
changes gained at the clock-tree stage and on the final layout.

Where the power went in 2.0.1
-----------------------------

The tables come from ``make report-power-breakdown`` run on the files of the clean run
of 2.0.1 (commit ``d379688``): the hand-off netlist with ``bjp_TT.spef``, the 1 GHz
constraints at TT, and the activity of the gate-level ``idle``, ``quarter`` and
``workload`` runs over each run's window. The macros have only their typical model, so
their figures are estimates. All figures are in mW.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - part
     - idle
     - quarter rate
     - full load
   * - inverse-store macros (4)
     - 11.276
     - 11.282
     - 11.299
   * - working-queue macros (4)
     - 0.516
     - 1.033
     - 2.586
   * - clock tree, ungated trunk (87 buffers)
     - 0.979
     - 0.979
     - 0.979
   * - clock gates (130)
     - 0.055
     - 0.083
     - 0.138
   * - gated clock branches (999 buffers)
     - 0.029
     - 0.591
     - 2.111
   * - register clock tree
     - 0.004
     - 0.004
     - 0.004
   * - registers
     - 0.367
     - 1.933
     - 5.947
   * - logic (hold buffers among them)
     - 0.270 (0.001)
     - 2.059 (0.004)
     - 6.565 (0.008)
   * - pass-through flops and their clock buffers
     - 2.014
     - 2.014
     - 2.014
   * - whole block
     - 15.509
     - 19.977
     - 31.643
   * - counted in the ratios
     - 1.704
     - 5.648
     - 15.745

The store's four macros were clocked on every edge. Their model charges about 2.69 mW
of clock-pin energy a macro at 1 GHz whether the macro is enabled or not, so they
made 73% of the idle figure, where the working queue's gated macros drew only their
leakage. At idle the clock gates were closed and the gated branches drew 0.029 mW, so
the tree's 1.067 mW was the ungated trunk that runs in every cycle. Its switching was
0.590 mW (0.230 in wire, 0.360 in pins) and its buffers' own power 0.389 mW.

The trunk's 803.5 fF of load pins were the 130 gates' clock pins (266.9 fF), its own
buffers' inputs (190.4 fF), 290 ungated registers (129.9 fF) and the four store
macros' clock pins (100.0 fF), with 474.1 fF of wire, 3,408 um routed
(``make clock-report`` on the same database). Of the gates, 36 were the lanes'
stage, track and partial-sum gates, which are all closed whenever the lanes idle. The
ungated registers by unit (power at idle):

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - unit
     - registers
     - idle mW and what they are
   * - ``u_apply``
     - 79
     - 0.103: slot and column state, result counts, the issue window
   * - ``u_registers``
     - 52
     - 0.064: 48 of them the staged write data and cycle count, loaded in every cycle
   * - ``u_invert``
     - 23
     - 0.028: block state machine and counters
   * - ``u_lanes``
     - 23
     - 0.028: valid bits, write enables, the refusal count
   * - ``u_inverse_store``
     - 18
     - 0.021: request flags and the staged finished-block index and row count
   * - ``u_sequencer``
     - 16
     - 0.019: state and the staged finished-block index
   * - ``u_work_queue``
     - 13
     - 0.016: request flags and the staged commit fields
   * - others
     - 23
     - 0.021: the extractor's valid bits, the register port, synchronisers and resets

Of the logic at idle, 0.254 of 0.270 mW was in apply (0.195 of it switching). The
largest cells at idle all hang on apply's issue window: ``window[0]`` toggled in every
cycle and ``window[1]`` in every other, because the window turns whenever no issue is
waiting, and it selects the operand multiplexers over all the slots' buffered
columns.

At full load the gated branches took 2.111 mW, and the lanes 3.763 mW of registers
and 5.120 mW of logic, all of them busy in every cycle of the workload window.

The tree
--------

The core clock tree of 2.0.1 had 1,157 buffers, the tree builder's 1,149 and the eight
macros' own: 87 in the ungated trunk, 999 below the gates and 71 for the pass-through. The trunk ran up to eight
levels deep, with the gates hung at levels 2 to 8 and the ungated registers at a ninth
level of leaves, since those registers must meet the latency of the gated ones
behind their gates. It held 44 BUFx12f and one BUFx16f among its 87 buffers. Below the
gates the branches were two to three levels deep, with 946 leaf buffers for 12,305
sinks (13 a leaf, against a limit of 24): the leaves aimed at the libraries' pace of
37.8 ps at the slow corner, which gave 26.5 ps at TT against sign-off's 60 ps limit
there. Routed clock wire was 31,248 um, 3,408 of it in the trunk.

The latest register at SS on 2.0.1's final database, ``u_inverse_store.u_ram.read_data[36]``,
sees its clock 400.3 ps after the clock pin. The path, late at SS::

    Fanout    Cap   Slew  Delay   Time   Description
         1   10.2   81.1   35.9   35.9 ^ core_clk (in)
         1   15.7   23.9   39.5   75.3 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
         2   17.3   62.1   69.6  144.9 ^ clkbuf_1_0_0_core_clk/Y (BUFx4_ASAP7_75t_L)
         6   27.6   38.8   44.7  189.6 ^ clkbuf_2_0__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
         5   15.1   23.4   35.3  224.9 ^ clkbuf_leaf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1    2.4   32.7   29.1  254.0 ^ u_inverse_store.u_ram.u_read_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
         4   19.8   26.2   29.8  283.8 ^ clkbuf_0__13235_/Y (BUFx16f_ASAP7_75t_L)
         1    2.0   15.8   49.8  333.6 ^ clkbuf_2_3_0__13235_/Y (BUFx4_ASAP7_75t_L)
         4    6.0   17.9   30.0  363.6 ^ clkbuf_3_4__f__13235_/Y (BUFx8_ASAP7_75t_L)
        17   11.2   25.6   35.6  399.2 ^ clkbuf_leaf_14__13235_/Y (BUFx8_ASAP7_75t_L)
                   25.7    1.1  400.3 ^ u_inverse_store.u_ram.read_data[36]$_DFF_P_/CLK

The port and its driver take 36 ps, the trunk down to the gate 218 ps and the gated
branch 146 ps.

Changes and their causes
------------------------

Each change answers one line of the breakdown:

* The store macros' clock-pin energy (11.28 mW at every load): each store macro's clock
  goes through its own gate beside it, opened by the registered request that the macro
  samples (``ce_in``), as the working queue's do. The macro model now flags a clock edge
  without its enable, and the fault ``store_gate_open`` must trip that check.
* The 36 lane gates on the ungated trunk: one lane gate ahead of them, open while apply or
  the inverter requests the lanes or an issue is in flight. The lane runs check that every
  gate below it gets its edge whenever its enable is high (fault
  ``lane_clock_without_invert``). The first draft declared the lane clock after the track
  gates, which then sat on an undriven implicit net, and that check failed every lane run.
* Staging flops clocked in every cycle: the register file's write data and cycle count
  (48 flops), and the finished-block and commit fields of the store, the sequencer and the
  working queue (19 flops), now load through a gate on the event that they stage. Every
  use of them is qualified by the event's registered copy.
* Apply's turning issue window: the window stands still while no slot holds a block.
* The tree's leaves at the libraries' pace: they aim at 55 ps at SS, with a sink limit of
  70 ps, where the libraries gave 37.8 ps at SS and 26.5 ps at TT against the 60 ps limit
  at TT.
* The trunk's delay buffers: the skew bound is 40 ps in place of 30 (next section).

Judged at the clock-tree stage
------------------------------

Each line is a run of the clock-tree stage, in a full run from synthesis or on the same
placement as the line above it (the 70 ps aim, the bound of 40 ps and the tree without
BUFx12f), read by the figures that
``flow/cts.tcl`` prints (``flow/clock_figures.tcl``): buffers of the core clock's ungated
trunk (BUFx12f among them), its pin and wire capacitance as estimated after placement,
buffers below the gates and for the pass-through, and the builder's own register latency
at SS (its CTS-0901 line) with the timer's at the macros.

.. list-table::
   :header-rows: 1
   :widths: 30 10 9 9 9 9 12 12

   * - run
     - trunk buffers
     - trunk pins fF
     - trunk wire fF
     - gated buffers
     - pass buffers
     - registers ps
     - macros ps
   * - 2.0.1
     - 87 (44)
     - 803.5
     - 511.9
     - 999
     - 71
     - 332.7 to 355.6
     - 335.8 to 371.1
   * - store and lane gates, register file's staging, libraries' pace
     - 91 (46)
     - 553.6
     - 466.3
     - 986
     - 87
     - 338.2 to 358.8
     - 329.7 to 339.6
   * - the same with the leaves aiming at 55 ps
     - 75 (27)
     - 502.3
     - 437.5
     - 970
     - 83
     - 329.9 to 349.9
     - 342.8 to 361.4
   * - the same aiming at 70 ps (not taken)
     - 94 (52)
     - 620.8
     - 441.4
     - 940
     - 55
     - 353.7 to 371.6
     - 353.8 to 366.8
   * - with apply's window and the other staging gates
     - 104 (27)
     - 526.7
     - 386.7
     - 954
     - 126
     - 332.7 to 352.2
     - 328.2 to 335.6
   * - with a work gate ahead of the inverter's 22 other gates (taken out)
     - 109
     - 535.3
     - 395.1
     - 961
     - 66
     - 364.1 to 381.3
     - not read
   * - release netlist with the skew bound at 40 ps (release 2.1)
     - 69 (18)
     - 485.0
     - 408.9
     - 805
     - 61
     - 295.5 to 322.1
     - 302.3 to 323.6
   * - release netlist with no BUFx12f in the tree (not taken)
     - 87 (0)
     - 469.9
     - 427.1
     - 1,073
     - 72
     - 370.6 to 392.1
     - not read

The 55 ps aim cut the trunk's BUFx12f from 46 to 27 and brought the latency below
2.0.1's, and 70 ps gave more of them back with a later tree, so 55 ps was kept. The
inverter's work gate was meant to take 22 more gates off the trunk, as the lane gate
did, but it put the inverter's registers behind two gates, the builder balanced the whole
tree to them, and the latency passed 2.0.1's by 26 ps while the trunk did not shrink; it
was taken out again. A tree without BUFx12f was later still.

The cause of the trunk's size was the skew bound. The builder keeps about 52 ps back
for what legalizing and routing may add (its CTS-0911 line), and a bound of 30 ps left it
less than nothing, so it balanced every gate's clock pin and every ungated register
exactly, with chains of delay buffers in the trunk, which runs in every cycle, and in the
branches. With 40 ps it built 927 buffers in place of 1,176, 69 of them in the trunk, and
the tree came 30 ps earlier, with 26.6 ps of skew. Registers on port paths must stay
within 5% of the period of the mean, 50 ps at 1 GHz, which 40 ps leaves. Before the
cause was found, the trunk's size moved from netlist to netlist by more than the changes
after the 55 ps aim: the same settings gave 75 buffers for the layout without apply's window change and
104 for the release. On that earlier layout, summed with the power report's grouping in a
session of its own on its final netlist and idle run at 1 GHz (the layout was not kept),
the clock tree drew 0.784 mW at idle and the counted total was 1.385 mW, with apply's
turning window still in it.

Release 2.1 against 2.0.1
-------------------------

From ``make report-power-breakdown`` in the clean ``make signoff`` of commit
``f3c1072`` (1 GHz, TT, the final netlist and SPEF, the bench at 1.0 ns), in mW, 2.0.1's
figure in brackets:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - part
     - idle
     - quarter rate
     - full load
   * - inverse-store macros (4)
     - 0.516 (11.276)
     - 1.187 (11.282)
     - 2.957 (11.299)
   * - working-queue macros (4)
     - 0.516 (0.516)
     - 1.033 (1.033)
     - 2.586 (2.586)
   * - clock tree, ungated trunk
     - 0.646 (0.979)
     - 0.646 (0.979)
     - 0.646 (0.979)
   * - clock gates
     - 0.043 (0.055)
     - 0.082 (0.083)
     - 0.157 (0.138)
   * - gated clock branches
     - 0.027 (0.029)
     - 0.554 (0.591)
     - 2.002 (2.111)
   * - register clock tree
     - 0.007 (0.004)
     - 0.007 (0.004)
     - 0.007 (0.004)
   * - registers
     - 0.256 (0.367)
     - 1.775 (1.933)
     - 6.013 (5.947)
   * - logic
     - 0.015 (0.270)
     - 1.779 (2.059)
     - 6.484 (6.565)
   * - pass-through flops and their clock buffers
     - 1.832 (2.014)
     - 1.832 (2.014)
     - 1.832 (2.014)
   * - whole block
     - 3.858 (15.509)
     - 8.894 (19.977)
     - 22.685 (31.643)
   * - counted in the ratios
     - 0.994 (1.704)
     - 4.842 (5.648)
     - 15.310 (15.745)

The store's macros now draw their clock-pin energy only when requested, and their
leakage: at full load the pair that apply reads draws 1.330 mW a macro (45% of the
cycles) and the pair that the inverter writes 0.148 mW. Logic at idle fell from 0.270
to 0.015 mW with apply's window standing still, and the registers from 0.367 to
0.256 mW with 222 of them left on the ungated clock, against 290 (the register file
keeps 4 of its 52). The trunk fell from 0.979 to 0.646 mW: its switching from 0.590 to
0.393 mW (wire 0.179, pins 0.214) and its buffers' own power from 0.389 to 0.254 mW,
with 69 buffers, 18 of them BUFx12f. At full load the gated branches drew 2.002 mW
against 2.111 and the registers 6.013 against 5.947, since the leaves' slower edges cost
the flops' clock pins some internal power.

Full load counted in the ratios, 15.310 mW, misses the target of 15.0 mW. Of it the
lanes' registers and logic take 9.0 mW and the gated branches 2.0 mW, and the lanes are
busy in every cycle of the workload window, so their gates stay open. The changes that
reach full load were the tree's. With the 55 ps aim and the 30 ps bound (the clean run of
commit ``ddf2050``) the gated branches drew 2.256 mW and the registers 6.004 mW at full
load, and the counted total was 15.649 mW. The 40 ps bound took the branches to
2.002 mW. A tree without BUFx12f was later and larger and was not taken. The lanes' pipeline
registers and their operand multiplexers are what is left, and they are the datapath
that the workload keeps busy.

The latest register at SS on 2.1's final database, ``u_invert.write_lanes[64]``, sees its
clock 359.9 ps after the clock pin (400.3 ps in 2.0.1), late at SS::

    Fanout    Cap   Slew  Delay   Time   Description
         1    9.7   77.4   34.3   34.3 ^ core_clk (in)
         1   16.5   24.5   38.5   72.8 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
         5   31.2   33.8   47.7  120.5 ^ clkbuf_leaf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
        16   51.8   67.0   57.6  178.1 ^ clkbuf_leaf_2_core_clk/Y (BUFx12f_ASAP7_75t_L)
         9   34.1   46.3   50.7  228.8 ^ clkbuf_leaf_9_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1    2.5   34.4   36.6  265.3 ^ u_invert.u_write_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
         8   28.8   33.6   33.8  299.1 ^ clkbuf_0__13219_/Y (BUFx16f_ASAP7_75t_L)
         8    8.4   34.1   59.8  358.9 ^ clkbuf_leaf_1__13219_/Y (BUFx4_ASAP7_75t_L)
                   34.2    1.0  359.9 ^ u_invert.write_lanes[64]$_DFF_P_/CLK

The trunk down to the gate takes 231 ps and the gated branch 95 ps, against 218 and
146 ps in 2.0.1. On the final database (``make clock-report``) the core clock has 935
buffers (69 in the trunk, 805 below the gates, 61 for the pass-through) against 1,157,
the trunk's pins and wire are 485.0 and 368.0 fF (803.5 and 474.1 in 2.0.1), routed
clock wire is 31,322 um (31,248), and the registers see their clock 313.3 to 359.9 ps
after the pin at SS (354.9 to 400.3), the macros 286.9 to 320.0 ps (326.0 to 354.5).

The clean run
-------------

``make signoff`` on a clean checkout of ``f3c1072`` (133 minutes) rebuilt the layout byte
for byte as an earlier build of the same commit, the GDS included, and both sign-off runs
ended SIGNOFF PASS (29 checks each, lock included). Every own check passed at both grades.
It ended with exit 2 at the hand-off's model check::

    SS: clock-to-output late +1.149 ps at result_data[47] falling (570.412 / 569.263)
        also residual_ready rising +1.101, pass_out_data[391] falling +1.056
    TT: largest +0.662 ps, FF: largest +0.575 ps
    FAIL: differences beyond 1 ps at 1 of 3 corners, 0 arcs on one side only

The three arcs are late clock-to-output at SS, and the models read them later than the
routed block, the safe side. 2.0.1's largest at SS was +0.769 ps. The cause, traced after
this run, lies in the model writer's tables, which stood 1.2 ps above the flat timing at
each of their points on ``result_data[47]``; the tree's slower leaves, 55 ps at SS in place
of 38, brought these three arcs past 1 ps. The clock-to-output arcs are now timed flat at
every table point, and the clean run of ``3ca6f57`` ended with exit 0 on the same layout
(run record ``runs/handoff.rst``, Package of release 2.1). The hand-off's power reports read slightly less than the breakdown
(3.818 against 3.858 mW whole at idle at 1 GHz, 0.733 against 0.723 mW for the clock tree),
because they time the slews with the hand-off's own constraints; the targets are judged on
the hand-off's reports, and the counted figures on ``make check-power``.


Sizing for power on the 2.1 layout
----------------------------------

After the clean run of ``3ca6f57`` we asked whether the lanes' cells are larger than
their timing needs, since sizing down is the one change left that reaches full load
without touching the datapath. The layout was rebuilt from commit ``94816ec`` (the
documents changed and one comment, so the final DEF and netlist came out byte-equal to
the clean run's), and ``make check-power`` on it gave the same counted full load,
15.310 mW at 1 GHz. On a copy of that build the global-route stage then gave every
path's setup slack above its 10 ps margin to the layout tool's power recovery (cells
sized down or moved to RVT), after its hold repair and before the incremental route.

The recovery sized no cell and removed no buffer. Cell area went from 14,610 to
14,606 um2, setup at the end of the stage stayed at +22.74 ps and hold moved from
+2.45 to +3.61 ps, and the power with default activity at SS stayed at 108 mW. The
worst endpoint when the recovery ran was in the lanes,
``u_lanes.lanes[0].u_fma.product_sum[32]``, at +23.2 ps, so the lanes' cells already
have the sizes that 1 GHz needs. The trial stopped at global route and was not taken,
and the full-load miss stays as above.
