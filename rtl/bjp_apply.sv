// Apply unit: y = Inv x for every block of the active system, one iteration
// after another. Block b runs in slot b mod APPLY_SLOTS, which holds the
// block's residual segment and reads its columns ahead into a small buffer.
// The slots issue one row group per cycle in a fixed rotation over the four
// lane contexts, and results leave in block order.
module bjp_apply
  import bjp_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   port_reset,
  input  logic                   test_enable,

  // residual and result streams
  input  logic                   residual_valid,
  output logic                   residual_ready,
  input  logic [127:0]           residual_data,
  output logic                   result_valid,
  input  logic                   result_ready,
  output logic [127:0]           result_data,

  // sequencer
  input  logic                   system_active,
  input  logic                   iteration_start_allowed,
  input  logic [5:0]             active_blocks,
  output logic                   at_boundary,
  output logic                   iteration_done,

  // inverse store
  output logic                   store_read_valid,
  output logic [7:0]             store_read_address,
  input  logic [255:0]           store_read_data,
  output logic [4:0]             meta_block,
  input  logic [2:0]             meta_rows_minus_one,

  // lanes
  output logic                   lane_request,
  input  logic                   lane_grant,
  output logic [1:0]             lane_context,
  output logic                   lane_first,
  output logic                   lane_last,
  output logic [LANES-1:0][31:0] lane_a,
  output logic [31:0]            lane_b,
  input  logic                   lane_result_valid,
  input  logic [1:0]             lane_result_context,
  input  logic [LANES-1:0][31:0] lane_result
);

  localparam int COLUMN_DEPTH = (APPLY_SLOTS == 1) ? 3 : 2;
  localparam int LANE_SHIFT = $clog2(LANES);
  localparam int GROUP_SHIFT = $clog2(GROUPS);
  localparam logic [1:0] GROUP_MASK = 2'(GROUPS - 1);
  localparam int SLOT_BITS = (APPLY_SLOTS > 1) ? $clog2(APPLY_SLOTS) : 1;
  localparam logic [SLOT_BITS-1:0] SLOT_MASK = SLOT_BITS'(APPLY_SLOTS - 1);
  localparam int ENTRY_BITS = $clog2(COLUMN_DEPTH);
  localparam logic [ENTRY_BITS-1:0] LAST_ENTRY = ENTRY_BITS'(COLUMN_DEPTH - 1);

  // per-slot state, written in g_slot
  logic [APPLY_SLOTS-1:0]            next_valid;
  logic [APPLY_SLOTS-1:0]            next_reserved;
  logic [APPLY_SLOTS-1:0][2:0]       next_rows;
  logic [APPLY_SLOTS-1:0][4:0]       next_block;
  logic [APPLY_SLOTS-1:0]            next_final;
  logic [APPLY_SLOTS-1:0][7:0][31:0] next_x;
  logic [APPLY_SLOTS-1:0]            slot_busy;
  logic [APPLY_SLOTS-1:0][2:0]       slot_column;
  logic [APPLY_SLOTS-1:0][1:0]       slot_group;
  logic [APPLY_SLOTS-1:0][1:0]       last_group;
  logic [APPLY_SLOTS-1:0]            group_last;
  logic [APPLY_SLOTS-1:0]            column_last;
  logic [APPLY_SLOTS-1:0][31:0]      slot_b;
  logic [APPLY_SLOTS-1:0]            next_claimed;
  logic [APPLY_SLOTS-1:0]            walk_active;
  logic [APPLY_SLOTS-1:0][4:0]       walk_block;
  logic [APPLY_SLOTS-1:0][2:0]       walk_rows;
  logic [APPLY_SLOTS-1:0][2:0]       walk_column;
  logic [APPLY_SLOTS-1:0][1:0]       column_claimed;
  logic [APPLY_SLOTS-1:0][1:0]       column_filled;
  logic [APPLY_SLOTS-1:0][ENTRY_BITS-1:0] column_write;
  logic [APPLY_SLOTS-1:0][ENTRY_BITS-1:0] column_read;
  logic [APPLY_SLOTS-1:0][COLUMN_DEPTH-1:0][255:0] column_data;
  logic [APPLY_SLOTS-1:0]            result_busy;
  logic [APPLY_SLOTS-1:0][2:0]       result_rows;
  logic [APPLY_SLOTS-1:0]            result_final;
  logic [APPLY_SLOTS-1:0][2:0]       result_count;
  logic [APPLY_SLOTS-1:0][7:0][31:0] result_words;
  logic [APPLY_SLOTS-1:0]            result_complete;

  // per-slot events
  logic [APPLY_SLOTS-1:0] segment_claim;
  logic [APPLY_SLOTS-1:0] segment_low;
  logic [APPLY_SLOTS-1:0] segment_high;
  logic [APPLY_SLOTS-1:0] segment_done;
  logic [APPLY_SLOTS-1:0] slot_start;
  logic [APPLY_SLOTS-1:0] slot_selected;
  logic [APPLY_SLOTS-1:0] slot_pop;
  logic [APPLY_SLOTS-1:0] slot_finishing;
  logic [APPLY_SLOTS-1:0] walk_produce;
  logic [APPLY_SLOTS-1:0] read_granted;
  logic [APPLY_SLOTS-1:0] column_arrival;
  logic [APPLY_SLOTS-1:0] result_claim;
  logic [APPLY_SLOTS-1:0] result_arrival;
  logic [APPLY_SLOTS-1:0] result_release;

  // residual port
  logic                 residual_take;
  logic                 start_allowed;
  logic                 input_active;
  logic                 input_primed;
  logic [4:0]           input_block;
  logic [SLOT_BITS-1:0] input_slot;
  logic                 input_beat;
  logic [2:0]           input_rows;
  logic [5:0]           lookup_block;
  logic                 input_final;
  logic                 segment_end;
  logic                 iteration_start;

  assign residual_take = residual_valid && residual_ready;
  assign start_allowed = system_active && iteration_start_allowed;
  assign input_final = lookup_block == active_blocks;
  assign segment_end = input_beat || !input_rows[2];
  assign iteration_start = residual_take && !input_active;

  // The row count of the next block is looked up while the current one
  // streams in, so back-to-back segments need no bubble. Between iterations
  // block 0 is looked up first (priming), and again after every period in
  // which a switch could have changed the active table.
  assign meta_block = lookup_block[4:0];

  // input parse state, as a function of whether a beat is taken
  typedef struct packed {
    logic                 active;
    logic                 primed;
    logic [4:0]           block;
    logic [SLOT_BITS-1:0] slot;
    logic                 beat;
    logic [2:0]           rows;
    logic [5:0]           lookup;
  } parse_t;

  function automatic parse_t parse_after(input logic take);
    parse_after = '{active: input_active, primed: input_primed, block: input_block,
                    slot: input_slot, beat: input_beat, rows: input_rows, lookup: lookup_block};
    if (take) begin
      parse_after.active = 1'b1;
      if (!segment_end) begin
        parse_after.beat = 1'b1;
      end else if (input_final) begin
        parse_after.active = 1'b0;
        parse_after.primed = 1'b0;
        parse_after.block = '0;
        parse_after.slot = '0;
        parse_after.beat = 1'b0;
        parse_after.lookup = '0;
      end else begin
        parse_after.beat = 1'b0;
        parse_after.block = lookup_block[4:0];
        parse_after.slot = (input_slot + 1'b1) & SLOT_MASK;
        parse_after.rows = meta_rows_minus_one;
        parse_after.lookup = lookup_block + 6'd1;
      end
    end else if (!input_active && !start_allowed) begin
      parse_after.primed = 1'b0;
      parse_after.lookup = '0;
    end else if (!input_primed) begin
      parse_after.primed = 1'b1;
      parse_after.rows = meta_rows_minus_one;
      parse_after.lookup = 6'd1;
    end
  endfunction

  // always_comb, not assign, so that the state the function reads wakes it too
  parse_t input_next;

  always_comb input_next = parse_after(residual_take);

  logic input_clk;

  bjp_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (!input_active | residual_take | reset),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (reset) begin
      input_active <= 1'b0;
      input_primed <= 1'b0;
      input_block <= '0;
      input_slot <= '0;
      input_beat <= 1'b0;
      input_rows <= '0;
      lookup_block <= '0;
    end else begin
      input_active <= input_next.active;
      input_primed <= input_next.primed;
      input_block <= input_next.block;
      input_slot <= input_next.slot;
      input_beat <= input_next.beat;
      input_rows <= input_next.rows;
      lookup_block <= input_next.lookup;
    end
  end

  // A first beat claims the next-block buffer of its slot, and is offered only
  // while that buffer is free and a new iteration may start. A buffer freed by
  // a slot start is offered one cycle later, which keeps the issue selection
  // out of the residual_ready path.
  logic [APPLY_SLOTS-1:0] next_reserved_next;
  logic                   residual_ready_next;

  always_comb begin
    for (int slot = 0; slot < APPLY_SLOTS; slot++) begin
      segment_claim[slot] = residual_take && !input_beat && input_slot == SLOT_BITS'(slot);
      next_reserved_next[slot] = segment_claim[slot] || (next_reserved[slot] && !slot_start[slot]);
    end
  end

  function automatic logic ready_after(input logic take);
    parse_t after;
    logic   slot_free;
    after = parse_after(take);
    slot_free = 1'b0;
    for (int slot = 0; slot < APPLY_SLOTS; slot++) begin
      if (after.slot == SLOT_BITS'(slot)) begin
        slot_free = !(take && !input_beat && input_slot == SLOT_BITS'(slot)) && !next_reserved[slot];
      end
    end
    ready_after = after.primed && (after.active || start_allowed) && (after.beat || slot_free);
  endfunction

  // The port arrives late in the cycle, so the ready flop's next value is formed
  // for both values of residual_valid from registered state, and residual_valid
  // only selects between them. Both arms are kept nets, or synthesis folds them
  // back into one cone behind the take (eleven cells after the pin at 1 GHz).
  (* keep *) logic ready_if_valid;
  (* keep *) logic ready_if_idle;

  always_comb ready_if_valid = ready_after(residual_ready);
  always_comb ready_if_idle = ready_after(1'b0);
  assign residual_ready_next = residual_valid ? ready_if_valid : ready_if_idle;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      residual_ready <= 1'b0;
    end else begin
      residual_ready <= residual_ready_next;
    end
  end

  // beat capture beside the pins
  logic                 beat_valid;
  logic [127:0]         beat_data;
  logic [SLOT_BITS-1:0] beat_slot;
  logic [4:0]           beat_block;
  logic                 beat_high;
  logic                 beat_end;
  logic [2:0]           beat_rows;
  logic                 beat_final;
  logic                 beat_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= residual_take;
    end
  end

  bjp_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (residual_take | reset),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= residual_data;
    beat_slot <= input_slot;
    beat_block <= input_block;
    beat_high <= input_beat;
    beat_end <= segment_end;
    beat_rows <= input_rows;
    beat_final <= input_final;
  end

  always_comb begin
    for (int slot = 0; slot < APPLY_SLOTS; slot++) begin
      segment_low[slot] = beat_valid && !beat_high && beat_slot == SLOT_BITS'(slot);
      segment_high[slot] = beat_valid && beat_high && beat_slot == SLOT_BITS'(slot);
      segment_done[slot] = beat_valid && beat_end && beat_slot == SLOT_BITS'(slot);
    end
  end

  // A slot starts its next block once the current one is done or is issuing
  // its very last row group.
  always_comb begin
    for (int slot = 0; slot < APPLY_SLOTS; slot++) begin
      slot_start[slot] = next_valid[slot] && (!slot_busy[slot] || slot_finishing[slot]);
    end
  end

  // column read walkers
  // A walker reads the columns of one block at a time, in the order the slot
  // will use them. It takes each next-block segment once (next_claimed) and
  // keeps its own copy of the block, so it never waits for the slot to start.
  // It places one read at a time in its own request register, which puts the
  // walker and the arbiter between slots in separate cycles.
  logic [APPLY_SLOTS-1:0]      walk_claim;
  logic [APPLY_SLOTS-1:0][7:0] read_target;
  logic [APPLY_SLOTS-1:0]      request_valid;
  logic [APPLY_SLOTS-1:0][7:0] request_address;

  always_comb begin
    for (int slot = 0; slot < APPLY_SLOTS; slot++) begin
      walk_claim[slot] = !walk_active[slot] && next_valid[slot] && !next_claimed[slot];
      walk_produce[slot] = !request_valid[slot]
                        && (walk_active[slot] || walk_claim[slot])
                        && column_claimed[slot] < 2'(COLUMN_DEPTH);
      if (walk_active[slot]) begin
        read_target[slot] = {walk_block[slot], walk_column[slot]};
      end else begin
        read_target[slot] = {next_block[slot], 3'd0};
      end
    end
  end

  // round-robin read arbiter
  logic [SLOT_BITS-1:0] read_pointer;
  logic                 read_any;
  logic [SLOT_BITS-1:0] read_slot;
  logic [7:0]           read_address;

  always_comb begin
    read_any = 1'b0;
    read_slot = '0;
    for (int offset = 0; offset < APPLY_SLOTS; offset++) begin
      if (!read_any && request_valid[(read_pointer + SLOT_BITS'(offset)) & SLOT_MASK]) begin
        read_any = 1'b1;
        read_slot = (read_pointer + SLOT_BITS'(offset)) & SLOT_MASK;
      end
    end
    read_address = request_address[0];
    for (int slot = 0; slot < APPLY_SLOTS; slot++) begin
      read_granted[slot] = read_any && read_slot == SLOT_BITS'(slot);
      if (read_slot == SLOT_BITS'(slot)) begin
        read_address = request_address[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
    end else if (read_any) begin
      read_pointer <= (read_slot + 1'b1) & SLOT_MASK;
    end
  end

  // read request and its slot, three cycles to the data
  logic [STORE_READ_LATENCY:0]                read_pipe_valid;
  logic [STORE_READ_LATENCY:0][SLOT_BITS-1:0] read_pipe_slot;
  logic                                       address_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pipe_valid <= '0;
    end else begin
      read_pipe_valid <= {read_pipe_valid[STORE_READ_LATENCY-1:0], read_any};
    end
  end

  always_ff @(posedge clk) begin
    read_pipe_slot <= {read_pipe_slot[STORE_READ_LATENCY-1:0], read_slot};
  end

  bjp_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (read_any | reset),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    store_read_address <= read_address;
  end

  assign store_read_valid = read_pipe_valid[0];

  always_comb begin
    for (int slot = 0; slot < APPLY_SLOTS; slot++) begin
      column_arrival[slot] = read_pipe_valid[STORE_READ_LATENCY] && read_pipe_slot[STORE_READ_LATENCY] == SLOT_BITS'(slot);
    end
  end

  // issue rotation
  logic [1:0]           window;
  logic [SLOT_BITS-1:0] window_slot;
  logic [1:0]           window_group;
  logic [3:0]           window_onehot;
  logic                 issue_valid;
  logic                 advance;
  logic                 select_ready;
  logic                 select;

  assign window_slot = SLOT_BITS'(window >> GROUP_SHIFT);
  assign window_group = window & GROUP_MASK;
  assign advance = !issue_valid || lane_grant;

  // oldest buffered column of each slot
  logic [APPLY_SLOTS-1:0][255:0] column_head;

  always_comb begin
    for (int slot = 0; slot < APPLY_SLOTS; slot++) begin
      column_head[slot] = column_data[slot][0];
      for (int entry = 1; entry < COLUMN_DEPTH; entry++) begin
        if (column_read[slot] == ENTRY_BITS'(entry)) begin
          column_head[slot] = column_data[slot][entry];
        end
      end
    end
  end

  // The last column waits while the slot's result buffer still holds the
  // previous block, checked once at its first row group.
  logic [APPLY_SLOTS-1:0] slot_ready;
  logic [APPLY_SLOTS-1:0] slot_in_window;
  logic [APPLY_SLOTS-1:0] group_in_window;

  always_comb begin
    for (int slot = 0; slot < APPLY_SLOTS; slot++) begin
      slot_in_window[slot] = |window_onehot[slot*GROUPS +: GROUPS];
      group_in_window[slot] = 1'b0;
      for (int group = 0; group < GROUPS; group++) begin
        if (slot_group[slot] == 2'(group)) begin
          group_in_window[slot] = window_onehot[slot*GROUPS + group];
        end
      end
      slot_ready[slot] = slot_busy[slot]
                      && group_in_window[slot]
                      && column_filled[slot] != 2'd0
                      && !(slot_group[slot] == 2'd0 && column_last[slot] && result_busy[slot]);
      slot_selected[slot] = advance && slot_in_window[slot] && slot_ready[slot];
      slot_pop[slot] = slot_selected[slot] && group_last[slot];
      slot_finishing[slot] = slot_pop[slot] && column_last[slot];
      result_claim[slot] = slot_selected[slot] && slot_group[slot] == 2'd0 && column_last[slot];
    end
  end

  assign select_ready = |(slot_ready & slot_in_window);
  assign select = advance && select_ready;

  // operands of the slot in the window
  logic                               window_last_column;
  logic [2:0]                         window_column;
  logic [31:0]                        window_b;
  logic [GROUPS-1:0][LANES-1:0][31:0] window_data;

  always_comb begin
    window_last_column = column_last[0];
    window_column = slot_column[0];
    window_b = slot_b[0];
    window_data = column_head[0];
    for (int slot = 1; slot < APPLY_SLOTS; slot++) begin
      if (window_slot == SLOT_BITS'(slot)) begin
        window_last_column = column_last[slot];
        window_column = slot_column[slot];
        window_b = slot_b[slot];
        window_data = column_head[slot];
      end
    end
  end

  // window_onehot is the decoded window, kept as its own register to take
  // the decoder out of the selection path. The window stands still while no slot
  // holds a block, since it selects the operand multiplexers and would toggle them
  // in every idle cycle. A slot's first issue takes no partial sum, so the turn of
  // the contexts starts afresh with each block.
  always_ff @(posedge clk) begin
    if (reset) begin
      window <= '0;
      window_onehot <= 4'b0001;
      issue_valid <= 1'b0;
    end else if (advance) begin
      if (|slot_busy) begin
        window <= window + 2'd1;
        window_onehot <= {window_onehot[2:0], window_onehot[3]};
      end
      issue_valid <= select_ready;
    end
  end

  // issue operands
  logic [LANES-1:0][31:0] group_selected;
  logic                   issue_clk;

  always_comb begin
    group_selected = window_data[0];
    for (int group = 1; group < GROUPS; group++) begin
      if (window_group == 2'(group)) begin
        group_selected = window_data[group];
      end
    end
  end

  bjp_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (select | reset),
    .test_enable (test_enable),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    lane_context <= window;
    lane_first <= window_column == 3'd0;
    lane_last <= window_last_column;
    lane_a <= group_selected;
    lane_b <= window_b;
  end

  assign lane_request = issue_valid;

  // results from the lanes
  always_comb begin
    for (int slot = 0; slot < APPLY_SLOTS; slot++) begin
      result_arrival[slot] = lane_result_valid && SLOT_BITS'(lane_result_context >> GROUP_SHIFT) == SLOT_BITS'(slot);
    end
  end

  for (genvar slot = 0; slot < APPLY_SLOTS; slot++) begin : g_slot

    // next block: residual segment and descriptor
    logic [3:0][31:0] pending_low;
    logic [3:0][31:0] pending_high;
    logic [2:0]       pending_rows;
    logic [4:0]       pending_block;
    logic             pending_final;
    logic             low_clk;
    logic             high_clk;

    always_ff @(posedge clk) begin
      if (reset) begin
        next_valid[slot] <= 1'b0;
        next_reserved[slot] <= 1'b0;
      end else begin
        next_valid[slot] <= segment_done[slot] || (next_valid[slot] && !slot_start[slot]);
        next_reserved[slot] <= next_reserved_next[slot];
      end
    end

    bjp_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (segment_low[slot] | reset),
      .test_enable (test_enable),
      .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk) begin
      pending_low <= beat_data;
      pending_rows <= beat_rows;
      pending_block <= beat_block;
      pending_final <= beat_final;
    end

    bjp_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (segment_high[slot] | reset),
      .test_enable (test_enable),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge high_clk) begin
      pending_high <= beat_data;
    end

    assign next_x[slot] = {pending_high, pending_low};
    assign next_rows[slot] = pending_rows;
    assign next_block[slot] = pending_block;
    assign next_final[slot] = pending_final;

    // current block: descriptor
    // The gate opens on the slot's own state whenever a start is possible,
    // and the start itself only selects the data, which keeps the grant out of
    // the clock-gate enable.
    logic       start_possible;
    logic [2:0] rows;
    logic       final_block;
    logic       block_clk;

    assign start_possible = next_valid[slot] && (!slot_busy[slot] || (column_last[slot] && group_last[slot]));

    bjp_clock_gate u_block_gate (
      .clk         (clk),
      .enable      (start_possible | reset),
      .test_enable (test_enable),
      .gated_clk   (block_clk)
    );

    always_ff @(posedge block_clk) begin
      if (slot_start[slot]) begin
        rows <= next_rows[slot];
        final_block <= next_final[slot];
      end
    end

    assign last_group[slot] = 2'(rows >> LANE_SHIFT);

    // current block: x, and the word broadcast for the current column
    // The x registers load from the next block whenever a start is possible,
    // even without one, because the last row group left takes its broadcast
    // word from the b register.
    logic [7:0][31:0] x;
    logic [31:0]      b;
    logic             x_clk;
    logic             b_clk;

    bjp_clock_gate u_x_gate (
      .clk         (clk),
      .enable      (start_possible | reset),
      .test_enable (test_enable),
      .gated_clk   (x_clk)
    );

    always_ff @(posedge x_clk) begin
      x <= next_x[slot];
    end

    bjp_clock_gate u_b_gate (
      .clk         (clk),
      .enable      (slot_start[slot] | slot_pop[slot] | reset),
      .test_enable (test_enable),
      .gated_clk   (b_clk)
    );

    // a load at the last column can only be a start
    always_ff @(posedge b_clk) begin
      if (!slot_busy[slot] || column_last[slot]) begin
        b <= next_x[slot][0];
      end else begin
        b <= x[slot_column[slot] + 3'd1];
      end
    end

    assign slot_b[slot] = b;

    // issue position, with its last-column and last-group flags kept ready
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_busy[slot] <= 1'b0;
        slot_column[slot] <= '0;
        slot_group[slot] <= '0;
        column_last[slot] <= 1'b0;
        group_last[slot] <= 1'b0;
      end else if (slot_start[slot]) begin
        slot_busy[slot] <= 1'b1;
        slot_column[slot] <= '0;
        slot_group[slot] <= '0;
        column_last[slot] <= next_rows[slot] == 3'd0;
        group_last[slot] <= (next_rows[slot] >> LANE_SHIFT) == 3'd0;
      end else if (slot_finishing[slot]) begin
        slot_busy[slot] <= 1'b0;
      end else if (slot_pop[slot]) begin
        slot_column[slot] <= slot_column[slot] + 3'd1;
        slot_group[slot] <= '0;
        column_last[slot] <= slot_column[slot] + 3'd1 == rows;
        group_last[slot] <= last_group[slot] == 2'd0;
      end else if (slot_selected[slot]) begin
        slot_group[slot] <= slot_group[slot] + 2'd1;
        group_last[slot] <= slot_group[slot] + 2'd1 == last_group[slot];
      end
    end

    // read walker
    always_ff @(posedge clk) begin
      if (reset) begin
        next_claimed[slot] <= 1'b0;
        walk_active[slot] <= 1'b0;
        walk_column[slot] <= '0;
      end else begin
        next_claimed[slot] <= walk_claim[slot] || (next_claimed[slot] && !segment_done[slot]);
        if (walk_claim[slot]) begin
          walk_active[slot] <= !(walk_produce[slot] && next_rows[slot] == 3'd0);
          walk_column[slot] <= 3'(walk_produce[slot]);
        end else if (walk_produce[slot]) begin
          walk_active[slot] <= walk_column[slot] != walk_rows[slot];
          walk_column[slot] <= walk_column[slot] + 3'd1;
        end
      end
    end

    logic [4:0] walked_block;
    logic [2:0] walked_rows;
    logic       walk_clk;

    bjp_clock_gate u_walk_gate (
      .clk         (clk),
      .enable      (walk_claim[slot] | reset),
      .test_enable (test_enable),
      .gated_clk   (walk_clk)
    );

    always_ff @(posedge walk_clk) begin
      walked_block <= next_block[slot];
      walked_rows <= next_rows[slot];
    end

    assign walk_block[slot] = walked_block;
    assign walk_rows[slot] = walked_rows;

    // read request
    logic [7:0] address;
    logic       request_clk;

    always_ff @(posedge clk) begin
      if (reset) begin
        request_valid[slot] <= 1'b0;
      end else if (walk_produce[slot]) begin
        request_valid[slot] <= 1'b1;
      end else if (read_granted[slot]) begin
        request_valid[slot] <= 1'b0;
      end
    end

    bjp_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (walk_produce[slot] | reset),
      .test_enable (test_enable),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      address <= read_target[slot];
    end

    assign request_address[slot] = address;

    // column buffer
    always_ff @(posedge clk) begin
      if (reset) begin
        column_claimed[slot] <= '0;
        column_filled[slot] <= '0;
        column_write[slot] <= '0;
        column_read[slot] <= '0;
      end else begin
        column_claimed[slot] <= column_claimed[slot] + 2'(walk_produce[slot]) - 2'(slot_pop[slot]);
        column_filled[slot] <= column_filled[slot] + 2'(column_arrival[slot]) - 2'(slot_pop[slot]);
        if (column_arrival[slot]) begin
          column_write[slot] <= (column_write[slot] == LAST_ENTRY) ? '0 : column_write[slot] + 1'b1;
        end
        if (slot_pop[slot]) begin
          column_read[slot] <= (column_read[slot] == LAST_ENTRY) ? '0 : column_read[slot] + 1'b1;
        end
      end
    end

    for (genvar entry = 0; entry < COLUMN_DEPTH; entry++) begin : g_column
      logic [255:0] column;
      logic         column_clk;

      bjp_clock_gate u_column_gate (
        .clk         (clk),
        .enable      ((column_arrival[slot] && column_write[slot] == ENTRY_BITS'(entry)) | reset),
        .test_enable (test_enable),
        .gated_clk   (column_clk)
      );

      always_ff @(posedge column_clk) begin
        column <= store_read_data;
      end

      assign column_data[slot][entry] = column;
    end

    // result buffer
    always_ff @(posedge clk) begin
      if (reset) begin
        result_busy[slot] <= 1'b0;
        result_count[slot] <= '0;
      end else begin
        if (result_claim[slot]) begin
          result_busy[slot] <= 1'b1;
        end else if (result_release[slot]) begin
          result_busy[slot] <= 1'b0;
        end
        if (result_claim[slot]) begin
          result_count[slot] <= '0;
        end else if (result_arrival[slot]) begin
          result_count[slot] <= result_count[slot] + 3'd1;
        end
      end
    end

    logic [2:0] claimed_rows;
    logic       claimed_final;
    logic       claim_clk;

    bjp_clock_gate u_claim_gate (
      .clk         (clk),
      .enable      (result_claim[slot] | reset),
      .test_enable (test_enable),
      .gated_clk   (claim_clk)
    );

    always_ff @(posedge claim_clk) begin
      claimed_rows <= rows;
      claimed_final <= final_block;
    end

    assign result_rows[slot] = claimed_rows;
    assign result_final[slot] = claimed_final;
    assign result_complete[slot] = result_busy[slot] && result_count[slot] == 3'(claimed_rows >> LANE_SHIFT) + 3'd1;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [LANES-1:0][31:0] words;
      logic                   words_clk;

      bjp_clock_gate u_words_gate (
        .clk         (clk),
        .enable      ((lane_result_valid && lane_result_context == 2'(slot * GROUPS + group)) | reset),
        .test_enable (test_enable),
        .gated_clk   (words_clk)
      );

      always_ff @(posedge words_clk) begin
        words <= lane_result;
      end

      assign result_words[slot][group*LANES +: LANES] = words;
    end
  end

  // result port
  logic [SLOT_BITS-1:0] output_slot;
  logic                 output_beat;
  logic                 output_load;
  logic                 output_last_beat;
  logic [2:0]           output_rows;
  logic                 output_complete;
  logic                 output_final;
  logic [7:0][31:0]     output_result;
  logic [127:0]         output_words;
  logic                 result_closing;
  logic                 result_take;

  always_comb begin
    output_rows = result_rows[0];
    output_complete = result_complete[0];
    output_final = result_final[0];
    output_result = result_words[0];
    for (int slot = 1; slot < APPLY_SLOTS; slot++) begin
      if (output_slot == SLOT_BITS'(slot)) begin
        output_rows = result_rows[slot];
        output_complete = result_complete[slot];
        output_final = result_final[slot];
        output_result = result_words[slot];
      end
    end
  end

  assign output_last_beat = output_beat || !output_rows[2];
  assign output_load = (!result_valid || result_ready) && output_complete;
  assign result_take = result_valid && result_ready;

  // fields at and beyond the block's row count leave as +0
  always_comb begin
    for (int field = 0; field < 4; field++) begin
      if ({output_beat, 2'(field)} > output_rows) begin
        output_words[32*field +: 32] = POSITIVE_ZERO;
      end else begin
        output_words[32*field +: 32] = output_result[{output_beat, 2'(field)}];
      end
    end
    for (int slot = 0; slot < APPLY_SLOTS; slot++) begin
      result_release[slot] = output_load && output_last_beat && output_slot == SLOT_BITS'(slot);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_slot <= '0;
      output_beat <= 1'b0;
    end else if (output_load) begin
      if (!output_last_beat) begin
        output_beat <= 1'b1;
      end else begin
        output_beat <= 1'b0;
        output_slot <= output_final ? '0 : (output_slot + 1'b1) & SLOT_MASK;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= output_load || (result_valid && !result_ready);
    end
  end

  logic result_clk;

  bjp_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (output_load | reset),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= output_words;
    result_closing <= output_last_beat && output_final;
  end

  // iterations
  // Iterations may overlap: the next one's residual can stream in while the
  // last results of the previous one are still on their way out.
  logic [3:0] iterations_open;
  logic [3:0] iterations_open_next;
  logic       iteration_done_next;

  assign iteration_done_next = result_take && result_closing;
  assign iterations_open_next = iterations_open + 4'(iteration_start) - 4'(iteration_done_next);

  // at_boundary is low whenever residual_ready is high, because a beat taken
  // then starts an iteration. It rises only in the cycle after iteration_done,
  // so a waiting switch clears ITERATIONS at the edge at which the sequencer
  // would count that iteration, and the clear wins: that iteration is not counted.
  always_ff @(posedge clk) begin
    if (reset) begin
      iterations_open <= '0;
      iteration_done <= 1'b0;
      at_boundary <= 1'b1;
    end else begin
      iterations_open <= iterations_open_next;
      iteration_done <= iteration_done_next;
      at_boundary <= iterations_open_next == 4'd0 && !residual_ready_next && !iteration_done_next;
    end
  end

endmodule
