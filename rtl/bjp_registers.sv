// Register file in the core domain
module bjp_registers
  import bjp_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  // access from the register port
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  // sequencer
  output logic        switch_request,
  output logic        clear_flags,
  input  logic [31:0] status,
  input  logic [31:0] singular_active,
  input  logic [31:0] singular_setup,
  input  logic [31:0] iterations,

  // inverter
  input  logic        cycles_valid,
  input  logic [15:0] block_cycles
);

  // write strobes
  logic control_write;
  logic scratch_write;
  logic cycles_pending;

  assign control_write = access_valid && access_write && access_address == ADDRESS_CONTROL;

  always_ff @(posedge clk) begin
    if (reset) begin
      switch_request <= 1'b0;
      clear_flags <= 1'b0;
      scratch_write <= 1'b0;
      cycles_pending <= 1'b0;
    end else begin
      switch_request <= control_write && access_wdata[0];
      clear_flags <= control_write && access_wdata[1];
      scratch_write <= access_valid && access_write && access_address == ADDRESS_SCRATCH;
      cycles_pending <= cycles_valid;
    end
  end

  // staged write data and cycle count, loaded only in the cycle before their use
  logic [31:0] write_data;
  logic [15:0] pending_cycles;
  logic        write_data_clk;
  logic        pending_cycles_clk;

  bjp_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (access_valid && access_write && access_address == ADDRESS_SCRATCH),
    .test_enable (test_enable),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= access_wdata;
  end

  bjp_clock_gate u_pending_cycles_gate (
    .clk         (clk),
    .enable      (cycles_valid),
    .test_enable (test_enable),
    .gated_clk   (pending_cycles_clk)
  );

  always_ff @(posedge pending_cycles_clk) begin
    pending_cycles <= block_cycles;
  end

  // scratch
  logic [31:0] scratch;
  logic        scratch_clk;

  bjp_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (scratch_write | reset),
    .test_enable (test_enable),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (scratch_write) begin
      scratch <= write_data;
    end
  end

  // inverter cycle counts, last and largest
  logic [15:0] cycles_last;
  logic [15:0] cycles_max;
  logic        cycles_clk;

  bjp_clock_gate u_cycles_gate (
    .clk         (clk),
    .enable      (cycles_pending | clear_flags | reset),
    .test_enable (test_enable),
    .gated_clk   (cycles_clk)
  );

  // A count that arrives with a clear is kept, as the overflow flag keeps an
  // event that meets a clear.
  always_ff @(posedge cycles_clk) begin
    if (reset) begin
      cycles_last <= '0;
      cycles_max <= '0;
    end else begin
      if (cycles_pending) begin
        cycles_last <= pending_cycles;
      end
      if (cycles_pending && (clear_flags || pending_cycles > cycles_max)) begin
        cycles_max <= pending_cycles;
      end else if (clear_flags) begin
        cycles_max <= '0;
      end
    end
  end

  // read decode
  always_comb begin
    case (access_address)
      ADDRESS_ID:              access_rdata = ID_VALUE;
      ADDRESS_CONTROL:         access_rdata = {31'd0, status[2]};
      ADDRESS_STATUS:          access_rdata = status;
      ADDRESS_SINGULAR_ACTIVE: access_rdata = singular_active;
      ADDRESS_SINGULAR_SETUP:  access_rdata = singular_setup;
      ADDRESS_ITERATIONS:      access_rdata = iterations;
      ADDRESS_INVERT_CYCLES:   access_rdata = {cycles_max, cycles_last};
      ADDRESS_SCRATCH:         access_rdata = scratch;
      default:                 access_rdata = '0;
    endcase
  end

endmodule
