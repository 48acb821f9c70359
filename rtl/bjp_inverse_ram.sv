// Inverse-store macros with their request and read-data registers
module bjp_inverse_ram (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_enable,

  // one request per macro, pair p = macros 2p and 2p+1
  input  logic [3:0]            request,
  input  logic [3:0]            write,
  input  logic [3:0][7:0]       address,
  input  logic [3:0][127:0]     write_data,

  // column of the pair read three cycles earlier
  output logic [255:0]          read_data
);

  logic [3:0]            bank_enable;
  logic [3:0]            bank_write;
  logic [3:0][7:0]       bank_address;
  logic [3:0][127:0]     bank_write_data;
  logic [3:0][127:0]     bank_read_data;
  logic [3:0]            bank_read;

  // request flags
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable <= '0;
      bank_read <= '0;
    end else begin
      bank_enable <= request;
      bank_read <= bank_enable & ~bank_write;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic         write_flag;
    logic [7:0]   address_held;
    logic [127:0] data_held;
    logic         request_clk;
    logic         data_clk;

    // address and write registers beside the macro
    bjp_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (request[bank] | reset),
      .test_enable (test_enable),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      write_flag <= write[bank];
      address_held <= address[bank];
    end

    bjp_clock_gate u_data_gate (
      .clk         (clk),
      .enable      ((request[bank] & write[bank]) | reset),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_held <= write_data[bank];
    end

    assign bank_write[bank] = write_flag;
    assign bank_address[bank] = address_held;
    assign bank_write_data[bank] = data_held;
  end

  // The macros' clocks run only in the cycles in which they read or write, as the
  // working queue's do, since their clock pins draw the store's power on every edge.
  // Each gate opens on the registered request that its macro samples on that edge.
  logic [3:0] bank_clk;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_clock
    bjp_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_enable[bank]),
      .test_enable (test_enable),
      .gated_clk   (bank_clk[bank])
    );
  end

  // macros
  fakeram_256x128 u_bank0 (
    .clk     (bank_clk[0]),
    .ce_in   (bank_enable[0]),
    .we_in   (bank_write[0]),
    .addr_in (bank_address[0]),
    .wd_in   (bank_write_data[0]),
    .rd_out  (bank_read_data[0])
  );

  fakeram_256x128 u_bank1 (
    .clk     (bank_clk[1]),
    .ce_in   (bank_enable[1]),
    .we_in   (bank_write[1]),
    .addr_in (bank_address[1]),
    .wd_in   (bank_write_data[1]),
    .rd_out  (bank_read_data[1])
  );

  fakeram_256x128 u_bank2 (
    .clk     (bank_clk[2]),
    .ce_in   (bank_enable[2]),
    .we_in   (bank_write[2]),
    .addr_in (bank_address[2]),
    .wd_in   (bank_write_data[2]),
    .rd_out  (bank_read_data[2])
  );

  fakeram_256x128 u_bank3 (
    .clk     (bank_clk[3]),
    .ce_in   (bank_enable[3]),
    .we_in   (bank_write[3]),
    .addr_in (bank_address[3]),
    .wd_in   (bank_write_data[3]),
    .rd_out  (bank_read_data[3])
  );

  // read-data register, shared by both pairs
  logic read_clk;

  bjp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      ((|bank_read) | reset),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (bank_read[2]) begin
      read_data <= {bank_read_data[3], bank_read_data[2]};
    end else begin
      read_data <= {bank_read_data[1], bank_read_data[0]};
    end
  end

endmodule
