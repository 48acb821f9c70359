// Working queue of eight block slots. The extractor fills the tail slot and
// commits it with its metadata, the inverter works on the head slot in place and
// releases it. Commits and releases are registered here before they move the
// pointers, and tail_slot and slot_free add the registered events in to stay exact
// in the cycle after a commit. The inverter owns the write port whenever it writes.
module bjp_work_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  // extractor side
  output logic         slot_free,
  output logic [2:0]   tail_slot,
  input  logic         extract_write_valid,
  output logic         extract_write_ready,
  input  logic [5:0]   extract_write_address,
  input  logic [255:0] extract_write_data,
  input  logic [7:0]   extract_write_mask,
  input  logic         commit_valid,
  input  logic [2:0]   commit_rows_minus_one,
  input  logic         commit_system_end,
  input  logic         commit_marker,

  // inverter side
  output logic         head_valid,
  output logic [2:0]   head_slot,
  output logic [2:0]   head_rows_minus_one,
  output logic         head_system_end,
  output logic         head_marker,
  input  logic         head_release,
  input  logic         read_valid,
  input  logic [5:0]   read_address,
  output logic [255:0] read_data,
  input  logic         write_valid,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  input  logic [7:0]   write_mask,

  output logic [3:0]   level
);

  // commit and release events
  logic       commit_pending;
  logic       release_pending;
  logic [2:0] pending_rows_minus_one;
  logic       pending_system_end;
  logic       pending_marker;

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_pending <= 1'b0;
      release_pending <= 1'b0;
    end else begin
      commit_pending <= commit_valid;
      release_pending <= head_release;
    end
  end

  logic       pending_clk;

  bjp_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (commit_valid),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_rows_minus_one <= commit_rows_minus_one;
    pending_system_end <= commit_system_end;
    pending_marker <= commit_marker;
  end

  // pointers and level
  logic [2:0] head;
  logic [2:0] tail;
  logic [3:0] held;
  logic       pointer_clk;

  bjp_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (commit_pending | release_pending | reset),
    .test_enable (test_enable),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      held <= '0;
    end else begin
      head <= head + {2'b00, release_pending};
      tail <= tail + {2'b00, commit_pending};
      held <= held + {3'b000, commit_pending} - {3'b000, release_pending};
    end
  end

  // slot metadata
  logic [7:0][2:0] slot_rows_minus_one;
  logic [7:0]      slot_system_end;
  logic [7:0]      slot_marker;
  logic            metadata_clk;

  bjp_clock_gate u_metadata_gate (
    .clk         (clk),
    .enable      (commit_pending | reset),
    .test_enable (test_enable),
    .gated_clk   (metadata_clk)
  );

  always_ff @(posedge metadata_clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (commit_pending && tail == 3'(slot)) begin
        slot_rows_minus_one[slot] <= pending_rows_minus_one;
        slot_system_end[slot] <= pending_system_end;
        slot_marker[slot] <= pending_marker;
      end
    end
  end

  // extractor view, one event ahead
  logic [4:0] occupied;

  assign occupied = {1'b0, held} + {4'b0000, commit_pending} - {4'b0000, release_pending};
  assign slot_free = occupied < 5'd8;
  assign tail_slot = tail + {2'b00, commit_pending};

  // inverter view
  // The head pointer moves one cycle after a release. The head is hidden in that
  // cycle to avoid offering the released block again.
  assign head_valid = (held != 4'd0) && !release_pending;
  assign head_slot = head;
  assign head_rows_minus_one = slot_rows_minus_one[head];
  assign head_system_end = slot_system_end[head];
  assign head_marker = slot_marker[head];
  assign level = held;

  // write port, inverter first
  logic         ram_write_valid;
  logic [5:0]   ram_write_address;
  logic [255:0] ram_write_data;
  logic [7:0]   ram_write_mask;

  assign extract_write_ready = !write_valid;

  always_comb begin
    if (write_valid) begin
      ram_write_valid = 1'b1;
      ram_write_address = write_address;
      ram_write_data = write_data;
      ram_write_mask = write_mask;
    end else begin
      ram_write_valid = extract_write_valid;
      ram_write_address = extract_write_address;
      ram_write_data = extract_write_data;
      ram_write_mask = extract_write_mask;
    end
  end

  bjp_work_ram u_ram (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .read_valid    (read_valid),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_valid   (ram_write_valid),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .write_mask    (ram_write_mask)
  );

endmodule
