// Correctly rounded FP32 reciprocal for the pivot, done fifteen cycles after start.
// A restoring radix-4 recurrence divides 2^48 by the 24-bit significand m. The cycle after start forms
// 3m and the first remainder, and each of the 12 steps that follow picks the largest digit from 0 to 3
// that keeps 4r - q*m non-negative. The quotient and the final remainder then give guard and sticky
// for round to nearest even, and the exponent 253 - e decides the flush.
module bjp_reciprocal
  import bjp_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        start,
  input  logic [31:0] operand,
  output logic        done,
  output logic [31:0] result
);

  localparam int STEPS = 12;

  localparam logic [1:0] KIND_NORMAL = 2'd0;
  localparam logic [1:0] KIND_INFINITY = 2'd1;
  localparam logic [1:0] KIND_ZERO = 2'd2;
  localparam logic [1:0] KIND_NAN = 2'd3;

  // control
  logic preparing;
  logic busy;
  logic [3:0] step;
  logic finishing;
  logic last_step;

  assign last_step = step == 4'(STEPS - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      preparing <= 1'b0;
      busy <= 1'b0;
      step <= '0;
      finishing <= 1'b0;
      done <= 1'b0;
    end else begin
      preparing <= start;
      if (preparing) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        busy <= !last_step;
        step <= step + 4'd1;
      end
      finishing <= busy & last_step & !preparing;
      done <= finishing;
    end
  end

  // operand class, subnormals read as zero
  logic [1:0] kind;

  always_comb begin
    if (operand[30:23] == 8'd0) begin
      kind = KIND_INFINITY;
    end else if (operand[30:23] != 8'hFF) begin
      kind = KIND_NORMAL;
    end else if (operand[22:0] == 23'd0) begin
      kind = KIND_ZERO;
    end else begin
      kind = KIND_NAN;
    end
  end

  // operand registers
  logic operand_clk;
  logic [22:0] fraction;
  logic [7:0] exponent;
  logic sign;
  logic [1:0] operand_kind;

  bjp_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (start | reset),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    fraction <= operand[22:0];
    exponent <= operand[30:23];
    sign <= operand[31];
    operand_kind <= kind;
  end

  // 3m for the steps
  logic triple_clk;
  logic [25:0] triple;

  bjp_clock_gate u_triple_gate (
    .clk         (clk),
    .enable      (preparing | reset),
    .test_enable (test_enable),
    .gated_clk   (triple_clk)
  );

  always_ff @(posedge triple_clk) begin
    triple <= {2'b01, fraction} + {1'b1, fraction, 1'b0};
  end

  // one radix-4 step
  logic [23:0] divisor;
  logic [23:0] remainder;
  logic [23:0] quotient;
  logic [26:0] scaled;

  // Only the sign and the low 24 bits of a trial remainder are read, because a remainder that is kept
  // is below the divisor.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0] less_one;
  logic [26:0] less_two;
  logic [26:0] less_three;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [1:0] digit;
  logic [23:0] next_remainder;

  assign divisor = {1'b1, fraction};
  assign scaled = {1'b0, remainder, 2'b00};
  assign less_one = scaled - {3'b000, divisor};
  assign less_two = scaled - {2'b00, divisor, 1'b0};
  assign less_three = scaled - {1'b0, triple};

  always_comb begin
    if (!less_three[26]) begin
      digit = 2'd3;
      next_remainder = less_three[23:0];
    end else if (!less_two[26]) begin
      digit = 2'd2;
      next_remainder = less_two[23:0];
    end else if (!less_one[26]) begin
      digit = 2'd1;
      next_remainder = less_one[23:0];
    end else begin
      digit = 2'd0;
      next_remainder = scaled[23:0];
    end
  end

  // Recurrence registers. The leading quotient bit is always 1 and is not stored, so the remainder
  // starts at 2^24 - m. For a power of two that is m itself: every digit then comes out as 3, and the
  // rounding carry gives the exact result.
  logic step_clk;

  bjp_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (preparing | busy | reset),
    .test_enable (test_enable),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (preparing) begin
      remainder <= 24'h800000 - {1'b0, fraction};
      quotient <= '0;
    end else begin
      remainder <= next_remainder;
      quotient <= {quotient[21:0], digit};
    end
  end

  // round to nearest even and flush
  logic guard;
  logic sticky;
  logic round_up;
  logic [23:0] rounded;
  logic signed [9:0] result_exponent;
  logic [31:0] packed_result;

  assign guard = quotient[0];
  assign sticky = remainder != 24'd0;
  assign round_up = guard & (sticky | quotient[1]);
  assign rounded = {1'b0, quotient[23:1]} + 24'(round_up);
  assign result_exponent = 10'sd253 - $signed({2'b00, exponent}) + $signed({9'd0, rounded[23]});

  always_comb begin
    if (operand_kind == KIND_NAN) begin
      packed_result = CANONICAL_NAN;
    end else if (operand_kind == KIND_INFINITY) begin
      packed_result = {sign, 8'hFF, 23'd0};
    end else if (operand_kind == KIND_ZERO) begin
      packed_result = {sign, 31'd0};
    end else if (result_exponent < 10'sd1) begin
      packed_result = {sign, 31'd0};
    end else begin
      packed_result = {sign, result_exponent[7:0], rounded[22:0]};
    end
  end

  // result register, held until the next start
  logic result_clk;

  bjp_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finishing | reset),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= packed_result;
  end

endmodule
