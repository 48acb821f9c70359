// Gauss-Jordan inverter with partial pivoting. It takes the head block of the working queue and
// eliminates it in place in that queue slot on the shared lanes, one chunk of LANES columns per
// issue, while the next pivot search folds in the new pivot column as it leaves the lanes. Rows
// are never exchanged: a permutation table records the pivot rows, and the write-out maps rows
// and columns back through it while it transposes four rows at a time into the setup pair.
module bjp_invert
  import bjp_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       test_enable,

  // working queue head
  input  logic                       head_valid,
  input  logic [2:0]                 head_slot,
  input  logic [2:0]                 head_rows_minus_one,
  input  logic                       head_system_end,
  input  logic                       head_marker,
  output logic                       head_release,

  // working queue ports
  output logic                       queue_read_valid,
  output logic [5:0]                 queue_read_address,
  input  logic [255:0]               queue_read_data,
  output logic                       queue_write_valid,
  output logic [5:0]                 queue_write_address,
  output logic [255:0]               queue_write_data,
  output logic [7:0]                 queue_write_mask,

  // shared lanes
  output logic                       lane_request,
  input  logic                       lane_grant,
  output logic [LANES-1:0][31:0]     lane_a,
  output logic [31:0]                lane_b,
  output logic [LANES-1:0][31:0]     lane_c,
  output logic [INVERT_TAG_BITS-1:0] lane_tag,
  input  logic                       lane_result_valid,
  input  logic [INVERT_TAG_BITS-1:0] lane_result_tag,
  input  logic [LANES-1:0][31:0]     lane_result,

  // inverse store
  output logic                       store_low_write,
  output logic [7:0]                 store_low_address,
  output logic [127:0]               store_low_data,
  output logic                       store_high_write,
  output logic [7:0]                 store_high_address,
  output logic [127:0]               store_high_data,

  // sequencer and registers
  output logic                       block_done,
  output logic [4:0]                 block_index,
  output logic [2:0]                 block_rows_minus_one,
  output logic                       block_singular,
  output logic                       system_done,
  input  logic                       setup_open,
  output logic                       cycles_valid,
  output logic [15:0]                block_cycles
);

  localparam int LANE_BITS = $clog2(LANES);

  // A read takes four cycles from its request to the head of the operand buffer, and the request
  // may not wait for the grant. Five entries keep one issue per cycle and four give four issues
  // in five, which costs an 8x8 block about 12 cycles at four lanes but 40 at two.
  localparam int DEPTH = LANES == 2 ? 5 : 4;
  localparam int POINTER_BITS = $clog2(DEPTH);

  localparam logic [1:0] READ_SEARCH = 2'd0;
  localparam logic [1:0] READ_PIVOT = 2'd1;
  localparam logic [1:0] READ_ELIMINATE = 2'd2;
  localparam logic [1:0] READ_OUTPUT = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    START,
    RUN,
    DRAIN,
    WRITE,
    GAP
  } state_t;

  typedef enum logic [1:0] {
    ISSUE_IDLE,
    ISSUE_SCALE,
    ISSUE_ELIMINATE
  } issue_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [2:0] row;
    logic [1:0] chunk;
    logic       first;
    logic       last;
    logic       candidate;
    logic [2:0] step;
  } read_meta_t;

  typedef struct packed {
    logic [LANES-1:0][31:0] value;
    logic [31:0]            factor;
    logic [2:0]             row;
    logic [1:0]             chunk;
    logic                   last;
    logic                   candidate;
    logic [2:0]             step;
  } entry_t;

  typedef struct packed {
    logic [2:0] step;
    logic       candidate;
    logic       last;
    logic       scale;
    logic [1:0] chunk;
    logic [2:0] row;
  } tag_t;

  localparam int TAG_USED = $bits(tag_t);

  function automatic logic [2:0] lowest_row(input logic [7:0] mask);
    lowest_row = 3'd0;
    for (int row = 7; row >= 0; row--) begin
      if (mask[row]) begin
        lowest_row = 3'(row);
      end
    end
  endfunction

  function automatic logic [1:0] chunk_of(input logic [2:0] column);
    chunk_of = 2'({1'b0, column} >> LANE_BITS);
  endfunction

  function automatic logic [2:0] column_of(input logic [1:0] chunk, input int lane);
    column_of = 3'((int'(chunk) << LANE_BITS) + lane);
  endfunction

  // chunk order of a row update, starting at a given chunk and wrapping at the last one
  function automatic logic [1:0] chunk_wrap(input logic [1:0] first, input logic [1:0] offset,
                                            input logic [1:0] last);
    logic [2:0] sum;
    sum = {1'b0, first} + {1'b0, offset};
    if (sum > {1'b0, last}) begin
      sum = sum - {1'b0, last} - 3'd1;
    end
    chunk_wrap = sum[1:0];
  endfunction

  // block control
  state_t      state;
  logic [1:0]  gap_count;
  logic        closed;
  logic        start_block;
  logic        active;
  logic [2:0]  slot;
  logic [2:0]  rows_minus_one;
  logic        system_end;
  logic [1:0]  chunk_last;
  logic [7:0]  row_mask;
  logic [4:0]  elimination_total;
  logic [15:0] cycle_count;
  logic        singular;
  logic        last_step;

  // steps and pivots
  logic [2:0]       step;
  logic [2:0]       pivot_count;
  logic [7:0]       used;
  logic [2:0]       pivot_row;
  logic [7:0][2:0]  perm;
  logic             pivot_cycle;
  logic             pivot_zero;
  logic             pivot_go;

  // pivot search
  logic        search_active;
  logic [3:0]  search_count;
  logic [3:0]  search_expected;
  logic        search_done;
  logic [31:0] best_value;
  logic [2:0]  best_row;
  logic        search_candidate;
  logic [31:0] candidate_value;
  logic [2:0]  candidate_row;
  logic        candidate_wins;
  logic        search_clk;

  logic [LANE_BITS-1:0] candidate_column;

  // initial column reads
  logic        initial_active;
  logic [2:0]  initial_row;
  logic        initial_read;

  // elimination read list
  logic        list_active;
  logic        list_pending;
  logic [2:0]  list_step;
  logic [7:0]  list_unused;
  logic [7:0]  list_used;
  logic [1:0]  list_offset;
  logic        list_from_unused;
  logic [2:0]  list_row;
  logic [1:0]  list_chunk;
  logic        list_first;
  logic        list_last;
  logic [7:0]  list_rest;
  logic        list_load;
  logic [7:0]  load_unused;
  logic [7:0]  load_used;

  // read port
  logic             elimination_read;
  logic             output_read;
  read_meta_t       read_meta;
  logic [2:0]       read_row;
  logic [2:0]       read_valid_stage;
  read_meta_t [2:0] read_meta_stage;
  logic             arrival;
  read_meta_t       arrival_meta;
  logic [2:0]       reads_in_flight;
  logic [3:0]       reserved;

  // operand buffer
  entry_t [2**POINTER_BITS-1:0] entries;
  logic [POINTER_BITS-1:0]      write_pointer;
  logic [POINTER_BITS-1:0]      read_pointer;
  logic [2:0]                   entry_count;
  logic                         push;
  logic                         pop;
  entry_t                       push_entry;
  entry_t                       head;
  logic [31:0]                  factor_read;
  logic                         factor_clk;

  // issue
  issue_t                 issue_phase;
  logic                   scale_pending;
  logic [1:0]             scale_offset;
  logic [1:0]             scale_chunk;
  logic [4:0]             elimination_remaining;
  logic [3:0]             scaled_valid;
  logic                   inverse_ready;
  logic                   scale_request;
  logic                   elimination_request;
  logic                   issue;
  logic [2:0]             outstanding;
  logic [7:0]             busy;
  tag_t                   issue_tag;
  logic [7:0][31:0]       scaled;

  // reciprocal
  logic        reciprocal_start;
  logic        reciprocal_done;
  logic [31:0] reciprocal_result;

  // lane results and write-back
  tag_t                   result_tag;
  logic                   write_last;
  logic [2:0]             write_row;
  logic [1:0]             write_chunk;
  logic                   write_scale;
  logic [2:0]             write_step;
  logic [LANES-1:0][31:0] write_lanes;
  logic                   write_clk;

  // pivot row
  logic [7:0][31:0] pivot_value;
  logic [7:0]       pivot_bypassed;
  logic             pivot_loaded;
  logic             pivot_window;
  logic             pivot_ready;
  logic [2:0]       current_pivot;
  logic [7:0]       pivot_capture;
  logic             pivot_arrival;
  logic             pivot_clk;

  // write-out
  logic [3:0]            output_reads;
  logic [3:0]            output_arrived;
  logic [3:0]            low_rows;
  logic                  output_started;
  logic                  output_capturing;
  logic                  output_pass;
  logic [2:0]            output_column;
  logic                  output_high_open;
  logic                  final_capture;
  logic [3:0][7:0][31:0] transpose;
  logic [2:0]            store_column;
  logic                  store_pass;
  logic [7:0]            store_address;
  logic                  store_clk;

  logic control_clk;
  logic block_clk;
  logic perm_clk;
  logic cycles_clk;

  logic [INVERT_TAG_BITS-TAG_USED-1:0] unused_tag_bits;

  // block registers
  assign active = state != IDLE;
  assign start_block = state == IDLE && head_valid && setup_open && !closed;

  bjp_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (!active | reset),
    .test_enable (test_enable),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    slot <= head_slot;
    rows_minus_one <= head_rows_minus_one;
    system_end <= head_system_end;
  end

  assign chunk_last = chunk_of(rows_minus_one);

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      row_mask[row] = 3'(row) <= rows_minus_one;
    end
  end

  // block state machine, clocked in every cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      gap_count <= '0;
      closed <= 1'b0;
      head_release <= 1'b0;
      block_done <= 1'b0;
      system_done <= 1'b0;
      cycles_valid <= 1'b0;
      block_index <= '0;
    end else begin
      head_release <= 1'b0;
      block_done <= 1'b0;
      system_done <= 1'b0;
      cycles_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (start_block && head_marker) begin
            head_release <= 1'b1;
            system_done <= 1'b1;
            block_index <= '0;
            gap_count <= '0;
            state <= GAP;
          end else if (start_block) begin
            state <= START;
          end
        end
        START: begin
          state <= RUN;
        end
        RUN: begin
          if ((pivot_cycle && pivot_zero)
              || (last_step && issue_phase == ISSUE_IDLE && !scale_pending)) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!list_active && !list_pending && read_valid_stage == '0 && entry_count == '0
              && issue_phase == ISSUE_IDLE && !scale_pending && outstanding == '0
              && !queue_write_valid) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (final_capture) begin
            head_release <= 1'b1;
            block_done <= 1'b1;
            cycles_valid <= 1'b1;
            system_done <= system_end;
            gap_count <= '0;
            state <= GAP;
          end
        end
        // two cycles after a release, while the queue moves its head
        default: begin
          gap_count <= gap_count + 2'd1;
          if (gap_count == 2'd1) begin
            state <= IDLE;
          end
        end
      endcase

      // next block index
      if (block_done) begin
        block_index <= system_end ? 5'd0 : block_index + 5'd1;
      end

      // The setup stays closed after a system end until the sequencer has shown setup_open low,
      // so the next system's first block cannot slip in before the pair switch.
      if (system_done) begin
        closed <= setup_open;
      end else if (!setup_open) begin
        closed <= 1'b0;
      end
    end
  end

  assign block_rows_minus_one = rows_minus_one;
  assign block_singular = singular;

  // control state, clocked while a block is in work
  bjp_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (active | reset),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  // pivot cycle, the cycle after the last candidate was folded
  assign pivot_cycle = state == RUN && search_done;
  assign pivot_zero = best_value[30:0] == '0;
  assign pivot_go = pivot_cycle && !pivot_zero;

  always_ff @(posedge control_clk) begin
    if (reset || state == START) begin
      step <= '0;
      pivot_count <= '0;
      used <= '0;
      pivot_row <= '0;
      last_step <= 1'b0;
      singular <= 1'b0;
      elimination_total <= {2'b0, rows_minus_one} * ({3'b0, chunk_last} + 5'd1);
    end else if (pivot_cycle) begin
      if (pivot_zero) begin
        singular <= 1'b1;
      end else begin
        step <= pivot_count;
        pivot_count <= pivot_count + 3'd1;
        used[best_row] <= 1'b1;
        pivot_row <= best_row;
        last_step <= pivot_count == rows_minus_one;
      end
    end
  end

  // permutation table
  bjp_clock_gate u_perm_gate (
    .clk         (clk),
    .enable      (pivot_go | reset),
    .test_enable (test_enable),
    .gated_clk   (perm_clk)
  );

  always_ff @(posedge perm_clk) begin
    perm[pivot_count] <= best_row;
  end

  // pivot search over the magnitude bits
  assign candidate_column = LANE_BITS'(result_tag.step + 3'd1);
  assign search_candidate = (arrival && arrival_meta.kind == READ_SEARCH)
                            || (lane_result_valid && result_tag.candidate);

  always_comb begin
    if (arrival && arrival_meta.kind == READ_SEARCH) begin
      candidate_value = queue_read_data[31:0];
      candidate_row = arrival_meta.row;
    end else begin
      candidate_value = lane_result[candidate_column];
      candidate_row = result_tag.row;
    end
  end

  // A later row replaces the running maximum only when strictly larger, and candidates arrive
  // in ascending row order, so a tie goes to the lowest original row.
  assign candidate_wins = search_count == '0 || candidate_value[30:0] > best_value[30:0];

  always_ff @(posedge control_clk) begin
    if (reset || state == START) begin
      search_active <= !reset;
      search_count <= '0;
      search_expected <= {1'b0, rows_minus_one} + 4'd1;
      search_done <= 1'b0;
    end else begin
      if (search_candidate) begin
        search_count <= search_count + 4'd1;
        if (search_count + 4'd1 == search_expected) begin
          search_active <= 1'b0;
          search_done <= 1'b1;
        end
      end
      if (pivot_cycle) begin
        search_done <= 1'b0;
        search_count <= '0;
        search_active <= pivot_go && pivot_count != rows_minus_one;
        search_expected <= {1'b0, rows_minus_one - pivot_count};
      end
    end
  end

  bjp_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (search_active | reset),
    .test_enable (test_enable),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk) begin
    if (search_candidate && candidate_wins) begin
      best_value <= candidate_value;
      best_row <= candidate_row;
    end
  end

  // initial reads of every row for the first search
  assign initial_read = state == RUN && initial_active;

  always_ff @(posedge control_clk) begin
    if (reset || state == START) begin
      initial_active <= !reset;
      initial_row <= '0;
    end else if (initial_read) begin
      initial_row <= initial_row + 3'd1;
      if (initial_row == rows_minus_one) begin
        initial_active <= 1'b0;
      end
    end
  end

  // elimination read list: unused rows in ascending order, then the rows already used as pivots
  assign list_from_unused = list_unused != '0;
  assign list_row = lowest_row(list_from_unused ? list_unused : list_used);
  assign list_chunk = chunk_wrap(list_step == rows_minus_one ? 2'd0 : chunk_of(list_step + 3'd1),
                                 list_offset, chunk_last);
  assign list_first = list_offset == '0;
  assign list_last = list_offset == chunk_last;
  assign list_rest = (list_unused | list_used) & ~(8'd1 << list_row);
  assign list_load = list_pending && !list_active;
  assign load_unused = ~used & row_mask;
  assign load_used = used & row_mask & ~(8'd1 << pivot_row);

  assign reserved = {1'b0, entry_count} + {1'b0, reads_in_flight};
  assign elimination_read = list_active && !pivot_go && reserved < 4'(DEPTH)
                            && !(list_first && busy[list_row]);

  always_ff @(posedge control_clk) begin
    if (reset || state == START) begin
      list_active <= 1'b0;
      list_pending <= 1'b0;
      list_step <= '0;
      list_unused <= '0;
      list_used <= '0;
      list_offset <= '0;
    end else begin
      if (pivot_go) begin
        list_pending <= 1'b1;
      end
      if (list_load) begin
        list_pending <= 1'b0;
        list_active <= (load_unused | load_used) != '0;
        list_step <= step;
        list_unused <= load_unused;
        list_used <= load_used;
        list_offset <= '0;
      end else if (elimination_read) begin
        list_offset <= list_offset + 2'd1;
        if (list_last) begin
          list_offset <= '0;
          list_active <= list_rest != '0;
          if (list_from_unused) begin
            list_unused[list_row] <= 1'b0;
          end else begin
            list_used[list_row] <= 1'b0;
          end
        end
      end
    end
  end

  // Read port, one request per cycle, the pivot row first. The address is chosen from the state
  // alone, and the hazard check on the row only gates the valid bit.
  always_comb begin
    read_meta = '0;
    read_row = '0;
    if (pivot_go) begin
      read_meta.kind = READ_PIVOT;
      read_row = best_row;
    end else if (initial_active) begin
      read_meta.kind = READ_SEARCH;
      read_meta.row = initial_row;
      read_row = initial_row;
    end else if (list_active) begin
      read_meta.kind = READ_ELIMINATE;
      read_meta.row = list_row;
      read_meta.chunk = list_chunk;
      read_meta.first = list_first;
      read_meta.last = list_last;
      read_meta.candidate = list_first && list_from_unused;
      read_meta.step = list_step;
      read_row = list_row;
    end else begin
      read_meta.kind = READ_OUTPUT;
      read_meta.row = output_reads[2:0];
      read_row = perm[output_reads[2:0]];
    end
  end

  assign queue_read_valid = pivot_go || initial_read || elimination_read || output_read;
  assign queue_read_address = {slot, read_row};

  // read return pipeline, data in the third cycle after the request
  always_ff @(posedge control_clk) begin
    if (reset) begin
      read_valid_stage <= '0;
    end else begin
      read_valid_stage <= {read_valid_stage[1:0], queue_read_valid};
    end
    read_meta_stage <= {read_meta_stage[1:0], read_meta};
  end

  assign arrival = read_valid_stage[2];
  assign arrival_meta = read_meta_stage[2];

  always_comb begin
    reads_in_flight = '0;
    for (int stage = 0; stage < 3; stage++) begin
      if (read_valid_stage[stage] && read_meta_stage[stage].kind == READ_ELIMINATE) begin
        reads_in_flight = reads_in_flight + 3'd1;
      end
    end
  end

  // operand buffer entry, with +0 as the addend in the pivot column
  assign push = arrival && arrival_meta.kind == READ_ELIMINATE;

  always_comb begin
    push_entry.row = arrival_meta.row;
    push_entry.chunk = arrival_meta.chunk;
    push_entry.last = arrival_meta.last;
    push_entry.candidate = arrival_meta.candidate;
    push_entry.step = arrival_meta.step;
    push_entry.factor = factor_read;
    if (arrival_meta.first) begin
      push_entry.factor = queue_read_data[32*arrival_meta.step +: 32];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      push_entry.value[lane] = queue_read_data[32*column_of(arrival_meta.chunk, lane) +: 32];
      if (column_of(arrival_meta.chunk, lane) == arrival_meta.step) begin
        push_entry.value[lane] = POSITIVE_ZERO;
      end
    end
  end

  // The factor is kept from the first read of each row. The later chunks of a row are read well
  // before its first chunk is written back today, but this keeps the factor correct if the
  // schedule ever lets those reads trail further.
  bjp_clock_gate u_factor_gate (
    .clk         (clk),
    .enable      ((push && arrival_meta.first) | reset),
    .test_enable (test_enable),
    .gated_clk   (factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    factor_read <= push_entry.factor;
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic   entry_clk;
    entry_t stored;

    bjp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push && write_pointer == POINTER_BITS'(index)) | reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_entry;
    end

    assign entries[index] = stored;
  end

  // pointer values past the last entry never occur and read zero
  for (genvar index = DEPTH; index < 2**POINTER_BITS; index++) begin : g_spare
    assign entries[index] = '0;
  end

  assign head = entries[read_pointer];
  assign pop = issue && issue_phase == ISSUE_ELIMINATE;

  always_ff @(posedge control_clk) begin
    if (reset || state == START) begin
      write_pointer <= '0;
      read_pointer <= '0;
      entry_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      entry_count <= entry_count + 3'(push) - 3'(pop);
    end
  end

  // issue: the pivot row scaled by the reciprocal, then every other row
  assign scale_chunk = chunk_wrap(step == rows_minus_one ? 2'd0 : chunk_of(step + 3'd1),
                                  scale_offset, chunk_last);
  assign scale_request = issue_phase == ISSUE_SCALE && inverse_ready && pivot_ready;
  assign elimination_request = issue_phase == ISSUE_ELIMINATE && entry_count != '0
                               && scaled_valid[head.chunk];
  assign lane_request = scale_request || elimination_request;
  assign issue = lane_request && lane_grant;

  always_comb begin
    issue_tag = '0;
    if (issue_phase == ISSUE_SCALE) begin
      issue_tag.step = step;
      issue_tag.last = scale_offset == chunk_last;
      issue_tag.scale = 1'b1;
      issue_tag.chunk = scale_chunk;
      issue_tag.row = pivot_row;
      lane_b = reciprocal_result;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_a[lane] = pivot_value[column_of(scale_chunk, lane)];
        lane_c[lane] = NEGATIVE_ZERO;
      end
    end else begin
      issue_tag.step = head.step;
      issue_tag.candidate = head.candidate;
      issue_tag.last = head.last;
      issue_tag.chunk = head.chunk;
      issue_tag.row = head.row;
      lane_b = {~head.factor[31], head.factor[30:0]};
      for (int lane = 0; lane < LANES; lane++) begin
        lane_a[lane] = scaled[column_of(head.chunk, lane)];
        lane_c[lane] = head.value[lane];
      end
    end
  end

  assign lane_tag = {{(INVERT_TAG_BITS - TAG_USED){1'b0}}, issue_tag};

  always_ff @(posedge control_clk) begin
    if (reset || state == START) begin
      issue_phase <= ISSUE_IDLE;
      scale_pending <= 1'b0;
      scale_offset <= '0;
      elimination_remaining <= '0;
      scaled_valid <= '0;
      inverse_ready <= 1'b0;
      outstanding <= '0;
    end else begin
      if (pivot_go) begin
        scale_pending <= 1'b1;
      end

      case (issue_phase)
        ISSUE_IDLE: begin
          if (scale_pending) begin
            issue_phase <= ISSUE_SCALE;
            scale_pending <= 1'b0;
            scale_offset <= '0;
            scaled_valid <= '0;
          end
        end
        ISSUE_SCALE: begin
          if (issue) begin
            scale_offset <= scale_offset + 2'd1;
            if (scale_offset == chunk_last) begin
              issue_phase <= rows_minus_one == '0 ? ISSUE_IDLE : ISSUE_ELIMINATE;
              elimination_remaining <= elimination_total;
            end
          end
        end
        default: begin
          if (issue) begin
            elimination_remaining <= elimination_remaining - 5'd1;
            if (elimination_remaining == 5'd1) begin
              issue_phase <= ISSUE_IDLE;
            end
          end
        end
      endcase

      // scaled pivot row chunks
      if (queue_write_valid && write_scale) begin
        scaled_valid[write_chunk] <= 1'b1;
      end

      // reciprocal of the pivot
      if (reciprocal_start) begin
        inverse_ready <= 1'b0;
      end else if (reciprocal_done) begin
        inverse_ready <= 1'b1;
      end

      outstanding <= outstanding + 3'(issue) - 3'(lane_result_valid);
    end
  end

  // rows with updates in flight, set at the row's first read or its first scaling issue and
  // cleared when its last chunk is written back
  always_ff @(posedge control_clk) begin
    if (reset || state == START) begin
      busy <= '0;
    end else begin
      if (elimination_read && list_first) begin
        busy[list_row] <= 1'b1;
      end
      if (issue && issue_phase == ISSUE_SCALE && scale_offset == '0) begin
        busy[pivot_row] <= 1'b1;
      end
      if (queue_write_valid && write_last) begin
        busy[write_row] <= 1'b0;
      end
    end
  end

  // reciprocal
  assign reciprocal_start = pivot_go;

  bjp_reciprocal u_reciprocal (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .start       (reciprocal_start),
    .operand     (best_value),
    .done        (reciprocal_done),
    .result      (reciprocal_result)
  );

  assign result_tag = lane_result_tag[TAG_USED-1:0];
  assign unused_tag_bits = lane_result_tag[INVERT_TAG_BITS-1:TAG_USED];

  // Scaled pivot row, taken from the write-back register with the reciprocal already in the
  // pivot column. The chunk loads come from local registers, so each chunk has its own gate
  // instead of a load enable fanned out from the lane tag.
  for (genvar chunk = 0; chunk < 8 / LANES; chunk++) begin : g_scaled
    logic                   chunk_clk;
    logic [LANES-1:0][31:0] stored;

    bjp_clock_gate u_chunk_gate (
      .clk         (clk),
      .enable      ((queue_write_valid && write_scale && write_chunk == 2'(chunk)) | reset),
      .test_enable (test_enable),
      .gated_clk   (chunk_clk)
    );

    always_ff @(posedge chunk_clk) begin
      stored <= queue_write_data[32*LANES*chunk +: 32*LANES];
    end

    assign scaled[LANES*chunk +: LANES] = stored;
  end

  // write-back of every result, one cycle after it leaves the lanes
  always_ff @(posedge control_clk) begin
    if (reset) begin
      queue_write_valid <= 1'b0;
    end else begin
      queue_write_valid <= lane_result_valid;
    end
  end

  bjp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      ((outstanding != '0) | reset),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row <= result_tag.row;
    write_last <= result_tag.last;
    write_chunk <= result_tag.chunk;
    write_scale <= result_tag.scale;
    write_step <= result_tag.step;
    write_lanes <= lane_result;
  end

  // Every chunk position carries the same lanes and the mask picks one. The reciprocal is held
  // until the next pivot, so it can stand in the pivot column after the register.
  assign queue_write_address = {slot, write_row};

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      queue_write_data[32*column +: 32] = write_lanes[column % LANES];
      if (write_scale && 3'(column) == write_step) begin
        queue_write_data[32*column +: 32] = reciprocal_result;
      end
      queue_write_mask[column] = chunk_of(3'(column)) == write_chunk && row_mask[column];
    end
  end

  // Pivot row. It is read in the cycle after the search ends. Chunks of that row still in
  // flight are written back after the read was requested, so they are taken from the
  // write-back register instead, and the read data fills only the other columns.
  assign current_pivot = pivot_cycle ? best_row : pivot_row;
  assign pivot_arrival = arrival && arrival_meta.kind == READ_PIVOT;

  always_comb begin
    pivot_capture = '0;
    if ((pivot_go || pivot_window) && queue_write_valid && write_row == current_pivot) begin
      pivot_capture = queue_write_mask;
    end
  end

  always_ff @(posedge control_clk) begin
    if (reset || state == START) begin
      pivot_window <= 1'b0;
      pivot_loaded <= 1'b0;
      pivot_ready <= 1'b0;
      pivot_bypassed <= '0;
    end else if (pivot_go) begin
      pivot_window <= 1'b1;
      pivot_loaded <= 1'b0;
      pivot_ready <= 1'b0;
      pivot_bypassed <= pivot_capture;
    end else begin
      pivot_bypassed <= pivot_bypassed | pivot_capture;
      if (pivot_arrival) begin
        pivot_loaded <= 1'b1;
      end

      // complete once the row's last in-flight chunk has been written back
      if (pivot_window && pivot_loaded && !busy[pivot_row]) begin
        pivot_window <= 1'b0;
        pivot_ready <= 1'b1;
      end
    end
  end

  bjp_clock_gate u_pivot_gate (
    .clk         (clk),
    .enable      (pivot_go | pivot_window | reset),
    .test_enable (test_enable),
    .gated_clk   (pivot_clk)
  );

  always_ff @(posedge pivot_clk) begin
    for (int column = 0; column < 8; column++) begin
      if (pivot_capture[column]) begin
        pivot_value[column] <= queue_write_data[32*column +: 32];
      end else if (pivot_arrival && !pivot_bypassed[column]) begin
        pivot_value[column] <= queue_read_data[32*column +: 32];
      end
    end
  end

  // write-out: rows perm[0..3] into the transpose buffer, then one column half per cycle
  assign low_rows = rows_minus_one[2] ? 4'd4 : {1'b0, rows_minus_one} + 4'd1;
  assign output_read = state == WRITE && !singular && output_reads <= {1'b0, rows_minus_one}
                       && (output_reads < 4'd4 || output_high_open
                           || (output_capturing && output_column >= rows_minus_one - 3'd2));
  assign final_capture = output_capturing && output_column == rows_minus_one
                         && (singular || !rows_minus_one[2] || output_pass);

  always_ff @(posedge control_clk) begin
    if (reset || state == START) begin
      output_reads <= '0;
      output_arrived <= '0;
      output_started <= 1'b0;
      output_capturing <= 1'b0;
      output_pass <= 1'b0;
      output_column <= '0;
      output_high_open <= 1'b0;
    end else begin
      if (output_read) begin
        output_reads <= output_reads + 4'd1;
      end
      if (arrival && arrival_meta.kind == READ_OUTPUT) begin
        output_arrived <= output_arrived + 4'd1;
      end

      // A high row may land in the buffer once the low pass writes its last column, because
      // the store data are taken from the buffer in the write cycle.
      if (output_capturing && output_column >= rows_minus_one - 3'd2) begin
        output_high_open <= 1'b1;
      end

      if (state == WRITE && !output_started && (singular || output_arrived == low_rows)) begin
        output_started <= 1'b1;
        output_capturing <= 1'b1;
        output_column <= '0;
      end else if (output_capturing) begin
        output_column <= output_column + 3'd1;
        if (output_column == rows_minus_one) begin
          output_capturing <= 1'b0;
        end
      end else if (output_started && !output_pass && !singular && rows_minus_one[2]
                   && output_arrived == {1'b0, rows_minus_one} + 4'd1) begin
        output_pass <= 1'b1;
        output_capturing <= 1'b1;
        output_column <= '0;
      end
    end
  end

  for (genvar row = 0; row < 4; row++) begin : g_transpose
    logic             row_clk;
    logic             row_load;
    logic [7:0][31:0] stored;

    assign row_load = arrival && arrival_meta.kind == READ_OUTPUT
                      && arrival_meta.row[1:0] == 2'(row);

    bjp_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_load | reset),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      stored <= queue_read_data;
    end

    assign transpose[row] = stored;
  end

  always_ff @(posedge control_clk) begin
    if (reset) begin
      store_low_write <= 1'b0;
      store_high_write <= 1'b0;
    end else begin
      store_low_write <= output_capturing && (singular || !output_pass);
      store_high_write <= output_capturing && (singular || !rows_minus_one[2] || output_pass);
    end
  end

  bjp_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (output_capturing | reset),
    .test_enable (test_enable),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_address <= {block_index, singular ? output_column : perm[output_column]};
    store_column <= output_column;
    store_pass <= output_pass;
  end

  assign store_low_address = store_address;
  assign store_high_address = store_address;

  // column halves, +0 in rows at and beyond n, identity for a singular block
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      store_low_data[32*row +: 32] = POSITIVE_ZERO;
      store_high_data[32*row +: 32] = POSITIVE_ZERO;
      if (singular) begin
        if (store_column == 3'(row)) begin
          store_low_data[32*row +: 32] = ONE;
        end
        if (store_column == 3'(row + 4)) begin
          store_high_data[32*row +: 32] = ONE;
        end
      end else begin
        if (3'(row) <= rows_minus_one) begin
          store_low_data[32*row +: 32] = transpose[row][store_column];
        end
        if (store_pass && 3'(row + 4) <= rows_minus_one) begin
          store_high_data[32*row +: 32] = transpose[row][store_column];
        end
      end
    end
  end

  // block cycles, from the first queue read to the last store write
  always_ff @(posedge control_clk) begin
    if (reset || state == START) begin
      cycle_count <= 16'd1;
    end else if (cycle_count != 16'hFFFF) begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  bjp_clock_gate u_cycles_gate (
    .clk         (clk),
    .enable      (final_capture | reset),
    .test_enable (test_enable),
    .gated_clk   (cycles_clk)
  );

  always_ff @(posedge cycles_clk) begin
    block_cycles <= cycle_count == 16'hFFFF ? cycle_count : cycle_count + 16'd1;
  end

endmodule
