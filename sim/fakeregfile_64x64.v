// Simulation model of the fakeregfile_64x64 macro (LEF pins)
module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire [5:0]  raddr_in,
  input  wire [5:0]  waddr_in,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:63];
  integer word;

  // unknown pins
  // A value XORed with itself is zero only where it is known, so these flags stay
  // low in a two-state simulator and the model behaves plainly there.
  wire read_enable_unknown = (ren_in ^ ren_in) !== 1'b0;
  wire read_address_unknown = (raddr_in ^ raddr_in) !== 6'd0;
  wire write_enable_unknown = (wen_in ^ wen_in) !== 1'b0;
  wire write_address_unknown = (waddr_in ^ waddr_in) !== 6'd0;

  // clock edges only with the enable high
  // The working queue gates these clocks to its read and write requests.
  // The gate's latch follows the request while the clock is low, and the macro samples
  // that same registered request on the edge, so in a correct design every edge finds
  // its enable high. Gate-level runs start the latch from random state or all ones,
  // open before the clock has been low, so the first edge of each clock is not judged.
  // Shift mode opens every gate through its test pin, so the scan run passes +scan_shift.
  reg clock_gate_check = 1'b1;
  reg read_clock_seen = 1'b0;
  reg write_clock_seen = 1'b0;

  initial begin
    if ($test$plusargs("scan_shift")) begin
      clock_gate_check = 1'b0;
    end
  end

  always @(posedge rclk) begin
    if (clock_gate_check && read_clock_seen && ren_in === 1'b0) begin
      $error("rclk rose with ren_in low");
    end
    if ($time > 0) begin
      read_clock_seen <= 1'b1;
    end
  end

  always @(posedge wclk) begin
    if (clock_gate_check && write_clock_seen && wen_in === 1'b0) begin
      $error("wclk rose with wen_in low");
    end
    if ($time > 0) begin
      write_clock_seen <= 1'b1;
    end
  end

  // registered read, held between reads
  always @(posedge rclk) begin
    if (read_enable_unknown || (ren_in && read_address_unknown)) begin
      rdata_out <= {64{1'bx}};
    end else if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // masked write
  // An unknown enable or address corrupts the masked bits of every word it could
  // reach, so a four-state simulation shows the fault instead of hiding it.
  always @(posedge wclk) begin
    if (write_enable_unknown || (wen_in && write_address_unknown)) begin
      for (word = 0; word < 64; word = word + 1) begin
        memory[word] <= (memory[word] & ~wmask_in) | ({64{1'bx}} & wmask_in);
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
