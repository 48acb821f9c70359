// System sequencer: tracks the system being set up and the active one, and
// swaps the pair roles at an iteration boundary once the setup is complete and
// software has asked for the switch. It also keeps the block counts, singular
// bitmaps, iteration count and sticky flags that the registers report.
module bjp_sequencer
  import bjp_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  // inverter
  output logic        setup_open,
  output logic        setup_pair,
  input  logic        block_done,
  input  logic [4:0]  block_index,
  input  logic        block_singular,
  input  logic        system_done,

  // apply
  output logic        system_active,
  output logic        iteration_start_allowed,
  output logic [5:0]  active_blocks,
  input  logic        at_boundary,
  input  logic        iteration_done,

  // extractor and queue
  input  logic        overflow_event,
  input  logic [3:0]  queue_level,

  // registers
  input  logic        switch_request,
  input  logic        clear_flags,
  output logic [31:0] status,
  output logic [31:0] singular_active,
  output logic [31:0] singular_setup,
  output logic [31:0] iterations
);

  // events from other units
  logic       done_pending;
  logic       system_pending;
  logic       iteration_pending;
  logic [4:0] done_index;
  logic       done_singular;

  always_ff @(posedge clk) begin
    if (reset) begin
      done_pending <= 1'b0;
      system_pending <= 1'b0;
      iteration_pending <= 1'b0;
    end else begin
      done_pending <= block_done;
      system_pending <= system_done;
      iteration_pending <= iteration_done;
    end
  end

  logic       done_clk;

  bjp_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (block_done),
    .test_enable (test_enable),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    done_index <= block_index;
    done_singular <= block_singular;
  end

  // switch rule
  logic setup_complete;
  logic switch_pending;
  logic switch_armed;
  logic switch_now;

  assign switch_armed = switch_pending && setup_complete;
  assign switch_now = switch_armed && (!system_active || (at_boundary && !iteration_start_allowed));

  // system state
  logic setup_complete_next;
  logic switch_pending_next;
  logic system_active_next;
  logic overflow;

  assign setup_complete_next = !switch_now && (setup_complete || system_pending);
  assign switch_pending_next = switch_request || (switch_pending && !switch_now);
  assign system_active_next = system_active || switch_now;

  // The setup closes on the raw system_done, one cycle before setup_complete,
  // so the inverter never starts a block of the next system in between.
  always_ff @(posedge clk) begin
    if (reset) begin
      setup_pair <= 1'b0;
      system_active <= 1'b0;
      setup_complete <= 1'b0;
      switch_pending <= 1'b0;
      setup_open <= 1'b1;
      iteration_start_allowed <= 1'b0;
      overflow <= 1'b0;
    end else begin
      setup_pair <= setup_pair ^ switch_now;
      system_active <= system_active_next;
      setup_complete <= setup_complete_next;
      switch_pending <= switch_pending_next;
      setup_open <= !setup_complete_next && !system_done && !system_pending;
      iteration_start_allowed <= system_active_next && !(switch_pending_next && setup_complete_next);
      overflow <= overflow_event || (overflow && !clear_flags);
    end
  end

  // setup side counts
  logic [5:0] setup_blocks;
  logic       setup_clk;

  bjp_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (done_pending | switch_armed | reset),
    .test_enable (test_enable),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    if (reset || switch_now) begin
      setup_blocks <= '0;
      singular_setup <= '0;
    end else if (done_pending) begin
      setup_blocks <= setup_blocks + 6'd1;
      singular_setup[done_index] <= singular_setup[done_index] | done_singular;
    end
  end

  // active side, taken over at the switch
  logic active_clk;

  bjp_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (switch_armed | reset),
    .test_enable (test_enable),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (reset) begin
      active_blocks <= '0;
      singular_active <= '0;
    end else if (switch_now) begin
      active_blocks <= setup_blocks;
      singular_active <= singular_setup;
    end
  end

  // completed iterations of the active system
  logic iterations_clk;

  bjp_clock_gate u_iterations_gate (
    .clk         (clk),
    .enable      (iteration_pending | switch_armed | reset),
    .test_enable (test_enable),
    .gated_clk   (iterations_clk)
  );

  always_ff @(posedge iterations_clk) begin
    if (reset || switch_now) begin
      iterations <= '0;
    end else if (iteration_pending) begin
      iterations <= iterations + 32'd1;
    end
  end

  // status word
  always_comb begin
    status = '0;
    status[0] = system_active;
    status[1] = setup_complete;
    status[2] = switch_pending;
    status[3] = overflow;
    status[4] = !setup_pair;
    status[13:8] = active_blocks;
    status[21:16] = setup_blocks;
    status[27:24] = queue_level;
  end

endmodule
