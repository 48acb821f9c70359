// Inverse store: the inverter writes the setup pair while apply reads whole
// columns of the active pair. Each pair also keeps the row count of every block
// it holds. The macro requests follow a local copy of setup_pair, one cycle
// behind the sequencer, which is safe because neither side touches the store
// in the first two cycles after a switch (the inverter must first read the
// queue, and apply must first take a residual beat).
module bjp_inverse_store
  import bjp_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         setup_pair,

  // inverter writes, one column half each
  input  logic         store_low_write,
  input  logic [7:0]   store_low_address,
  input  logic [127:0] store_low_data,
  input  logic         store_high_write,
  input  logic [7:0]   store_high_address,
  input  logic [127:0] store_high_data,

  // finished blocks of the setup system
  input  logic         block_done,
  input  logic [4:0]   block_index,
  input  logic [2:0]   block_rows_minus_one,

  // apply reads of the active pair
  input  logic         read_valid,
  input  logic [7:0]   read_address,
  output logic [255:0] read_data,
  input  logic [4:0]   meta_block,
  output logic [2:0]   meta_rows_minus_one
);

  // local pair role
  logic setup_local;

  always_ff @(posedge clk) begin
    if (reset) begin
      setup_local <= 1'b0;
    end else begin
      setup_local <= setup_pair;
    end
  end

  // macro requests
  logic [3:0]        request;
  logic [3:0]        write;
  logic [3:0][7:0]   address;
  logic [3:0][127:0] write_data;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      if (setup_local == pair[0]) begin
        request[2*pair] = store_low_write;
        request[2*pair+1] = store_high_write;
        write[2*pair] = 1'b1;
        write[2*pair+1] = 1'b1;
        address[2*pair] = store_low_address;
        address[2*pair+1] = store_high_address;
      end else begin
        request[2*pair] = read_valid;
        request[2*pair+1] = read_valid;
        write[2*pair] = 1'b0;
        write[2*pair+1] = 1'b0;
        address[2*pair] = read_address;
        address[2*pair+1] = read_address;
      end
      write_data[2*pair] = store_low_data;
      write_data[2*pair+1] = store_high_data;
    end
  end

  bjp_inverse_ram u_ram (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .request     (request),
    .write       (write),
    .address     (address),
    .write_data  (write_data),
    .read_data   (read_data)
  );

  // finished block, registered before it reaches the table gates
  logic       done_pending;
  logic [4:0] done_index;
  logic [2:0] done_rows_minus_one;

  always_ff @(posedge clk) begin
    if (reset) begin
      done_pending <= 1'b0;
    end else begin
      done_pending <= block_done;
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
    done_rows_minus_one <= block_rows_minus_one;
  end

  // row counts per pair
  logic [1:0][MAX_BLOCKS-1:0][2:0] rows_table;

  for (genvar pair = 0; pair < 2; pair++) begin : g_table
    logic [MAX_BLOCKS-1:0][2:0] rows;
    logic                       table_clk;

    bjp_clock_gate u_table_gate (
      .clk         (clk),
      .enable      ((done_pending && setup_local == 1'(pair)) | reset),
      .test_enable (test_enable),
      .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk) begin
      for (int block = 0; block < MAX_BLOCKS; block++) begin
        if (done_pending && done_index == 5'(block)) begin
          rows[block] <= done_rows_minus_one;
        end
      end
    end

    assign rows_table[pair] = rows;
  end

  // The macro requests follow a local copy of setup_pair one cycle behind the
  // sequencer. No request can fall in that cycle, because a switch happens only at an
  // iteration boundary with the setup complete, and the inverter reads the queue for
  // three cycles before its first store write.

  // Apply looks up block 0 in the first cycle after a switch, so the active
  // table is chosen by the sequencer's own pair register, not the local copy.
  assign meta_rows_minus_one = rows_table[!setup_pair][meta_block];

endmodule
