// Simulation model of the fakeram_256x128 macro (LEF pins)
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] memory [0:255];
  integer word;

  // unknown pins
  // A value XORed with itself is zero only where it is known, so these flags stay
  // low in a two-state simulator and the model behaves plainly there.
  wire enable_unknown = (ce_in ^ ce_in) !== 1'b0;
  wire write_unknown = (we_in ^ we_in) !== 1'b0;
  wire address_unknown = (addr_in ^ addr_in) !== 8'd0;

  // clock edges only with the enable high
  // The inverse store gates each macro's clock to its registered request, as the working
  // queue does, so in a correct design every edge finds ce_in high. The first edge is
  // not judged, because gate-level runs start the gate's latch from random state, and
  // shift mode opens every gate through its test pin (+scan_shift).
  reg clock_gate_check = 1'b1;
  reg clock_seen = 1'b0;

  initial begin
    if ($test$plusargs("scan_shift")) begin
      clock_gate_check = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (clock_gate_check && clock_seen && ce_in === 1'b0) begin
      $error("clk rose with ce_in low");
    end
    if ($time > 0) begin
      clock_seen <= 1'b1;
    end
  end

  // An unknown enable or address reads X and writes X into every word it could reach.
  always @(posedge clk) begin
    if (enable_unknown || (ce_in && (write_unknown || address_unknown))) begin
      if (we_in !== 1'b1) begin
        rd_out <= {128{1'bx}};
      end
      if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1) begin
          if (address_unknown || addr_in == word[7:0]) begin
            memory[word] <= {128{1'bx}};
          end
        end
      end
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
