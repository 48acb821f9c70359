// One FP32 fused multiply-add lane, four cycles from operands to result.
// A radix-4 Booth tree leaves the product in carry-save form, and the next stage adds the aligned
// addend in a compound adder while a leading-zero anticipator predicts the normalising shift. The last
// stage normalises, rounds to nearest even on an unbounded exponent and applies the flush, overflow and
// special-value rules. Each stage register group is clocked only when its valid bit is set.
module bjp_fma
  import bjp_pkg::*;
(
  input  logic        clk,
  input  logic        gate_clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_c,
  output logic        out_valid,
  output logic [31:0] out_result
);

  // The sum frame is 76 bits wide. The product a*b sits in bits 47:0 and the addend significand starts
  // at bits 73:50 before its right shift, so bit 75 is the sign of an effective subtraction.
  localparam int FRAME = 76;
  localparam int PRODUCT = 50;
  localparam int ROWS = 13;
  localparam int LEVELS = 5;
  localparam int EXPONENT = 10;

  localparam logic [1:0] SPECIAL_NONE = 2'd0;
  localparam logic [1:0] SPECIAL_ZERO = 2'd1;
  localparam logic [1:0] SPECIAL_INFINITY = 2'd2;
  localparam logic [1:0] SPECIAL_NAN = 2'd3;

  // carry-save rows left after each tree level
  function automatic int rows_after(input int level);
    int rows;
    rows = ROWS;
    for (int step = 0; step < level; step++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  // valid bits
  logic operand_valid;
  logic product_valid;
  logic sum_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      product_valid <= operand_valid;
      sum_valid <= product_valid;
      out_valid <= sum_valid;
    end
  end

  // operand registers
  logic operand_clk;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;

  bjp_clock_gate u_operand_gate (
    .clk         (gate_clk),
    .enable      (in_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a <= in_a;
    operand_b <= in_b;
    operand_c <= in_c;
  end

  // operand decode, subnormals read as zero
  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic [7:0] exponent_c;
  logic a_zero;
  logic b_zero;
  logic c_zero;
  logic a_infinity;
  logic b_infinity;
  logic c_infinity;
  logic a_nan;
  logic b_nan;
  logic c_nan;
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic [23:0] significand_c;

  assign exponent_a = operand_a[30:23];
  assign exponent_b = operand_b[30:23];
  assign exponent_c = operand_c[30:23];
  assign a_zero = exponent_a == 8'd0;
  assign b_zero = exponent_b == 8'd0;
  assign c_zero = exponent_c == 8'd0;
  assign a_infinity = &exponent_a && operand_a[22:0] == 23'd0;
  assign b_infinity = &exponent_b && operand_b[22:0] == 23'd0;
  assign c_infinity = &exponent_c && operand_c[22:0] == 23'd0;
  assign a_nan = &exponent_a && operand_a[22:0] != 23'd0;
  assign b_nan = &exponent_b && operand_b[22:0] != 23'd0;
  assign c_nan = &exponent_c && operand_c[22:0] != 23'd0;
  assign significand_a = {!a_zero, operand_a[22:0]};
  assign significand_b = {!b_zero, operand_b[22:0]};
  assign significand_c = c_zero ? 24'd0 : {1'b1, operand_c[22:0]};

  // special results
  logic sign_product;
  logic sign_c;
  logic product_zero;
  logic product_infinity;
  logic [1:0] special_kind;
  logic special_sign;

  assign sign_product = operand_a[31] ^ operand_b[31];
  assign sign_c = operand_c[31];
  assign product_zero = a_zero | b_zero;
  assign product_infinity = a_infinity | b_infinity;

  always_comb begin
    special_kind = SPECIAL_NONE;
    special_sign = 1'b0;
    if (a_nan | b_nan | c_nan
        | (a_infinity & b_zero) | (b_infinity & a_zero)
        | (product_infinity & c_infinity & (sign_product ^ sign_c))) begin
      special_kind = SPECIAL_NAN;
    end else if (product_infinity) begin
      special_kind = SPECIAL_INFINITY;
      special_sign = sign_product;
    end else if (c_infinity) begin
      special_kind = SPECIAL_INFINITY;
      special_sign = sign_c;
    end else if (product_zero & c_zero) begin
      special_kind = SPECIAL_ZERO;
      special_sign = sign_product & sign_c;
    end
  end

  // radix-4 Booth rows
  logic [24:0] multiplier;
  logic [ROWS-2:0] negative;
  logic [PRODUCT-1:0] tree [LEVELS+1][ROWS];

  assign multiplier = {significand_a, 1'b0};

  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int row = 0; row < ROWS; row++) begin
        tree[level][row] = '0;
      end
    end

    // Sign extension uses the usual leading ones, so the rows add up to the product plus 2^49.
    for (int row = 0; row < ROWS - 1; row++) begin
      logic [2:0] triplet;
      logic [24:0] selected;
      triplet = multiplier[2*row+:3];
      negative[row] = triplet[2];
      if (triplet[1] ^ triplet[0]) begin
        selected = {1'b0, significand_b};
      end else if (triplet == 3'b100 || triplet == 3'b011) begin
        selected = {significand_b, 1'b0};
      end else begin
        selected = '0;
      end
      if (row == 0) begin
        tree[0][row] = PRODUCT'({!triplet[2], triplet[2], triplet[2], selected ^ {25{triplet[2]}}});
      end else begin
        tree[0][row] = PRODUCT'({1'b1, !triplet[2], selected ^ {25{triplet[2]}}}) << (2 * row);
      end
    end

    // top digit is 0 or 1, and each row's +1 for a negative digit rides in the next row's free bits
    tree[0][ROWS-1] = PRODUCT'(significand_b & {24{significand_a[23]}}) << 24;
    for (int row = 1; row < ROWS; row++) begin
      tree[0][row] = tree[0][row] | (PRODUCT'(negative[row-1]) << (2 * row - 2));
    end

    // carry-save levels
    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < ROWS / 3; group++) begin
        if (group < rows_after(level) / 3) begin
          tree[level+1][2*group] = tree[level][3*group] ^ tree[level][3*group+1] ^ tree[level][3*group+2];
          tree[level+1][2*group+1] = ((tree[level][3*group] & tree[level][3*group+1])
                                      | (tree[level][3*group] & tree[level][3*group+2])
                                      | (tree[level][3*group+1] & tree[level][3*group+2])) << 1;
        end
      end
      for (int rest = 0; rest < 2; rest++) begin
        if (rest < rows_after(level) % 3) begin
          tree[level+1][2*(rows_after(level)/3)+rest] = tree[level][3*(rows_after(level)/3)+rest];
        end
      end
    end
  end

  // exponent difference and frame placement
  logic signed [EXPONENT-1:0] difference;
  logic clamp;
  logic [6:0] shift;
  logic signed [EXPONENT-1:0] base;
  logic [4:0] trailing_zeros;
  logic effective_subtract;
  logic shifted_sticky;
  logic [73:0] aligned;
  logic [FRAME-1:0] addend;
  logic sign_positive;

  assign difference = EXPONENT'(exponent_a) + EXPONENT'(exponent_b) - EXPONENT'(exponent_c) - EXPONENT'(100);

  // A zero product takes the addend's frame, and a zero addend the product's. The fraction of a flushed
  // a or b is left in the multiplier to keep the exponent test off the tree. Its product stays below
  // 2^47, an eighth of the addend's last place in that frame, so the addend comes out unchanged.
  assign clamp = product_zero | (!c_zero & difference[EXPONENT-1]);

  always_comb begin
    if (clamp | difference[EXPONENT-1]) begin
      shift = 7'd0;
    end else if (difference[EXPONENT-2:7] != '0) begin
      shift = 7'd127;
    end else begin
      shift = difference[6:0];
    end
  end

  // biased exponent of frame bit 0
  assign base = clamp ? EXPONENT'(exponent_c) - EXPONENT'(73)
                      : EXPONENT'(exponent_a) + EXPONENT'(exponent_b) - EXPONENT'(173);

  always_comb begin
    trailing_zeros = 5'd23;
    for (int bit_index = 22; bit_index >= 0; bit_index--) begin
      if (significand_c[bit_index]) begin
        trailing_zeros = 5'(bit_index);
      end
    end
  end

  // Addend bits shifted below frame bit 0 only ever meet a much larger product, so they fold into a
  // sticky bit. A subtraction then leaves out its +1 to account for them.
  assign shifted_sticky = !clamp & !c_zero
                          & (difference > $signed(EXPONENT'(50) + EXPONENT'(trailing_zeros)));
  assign aligned = {significand_c, 50'd0} >> shift;
  assign effective_subtract = (sign_product ^ sign_c) & !c_zero & !product_zero;
  assign addend = effective_subtract ? ~{2'b00, aligned} : {2'b00, aligned};
  assign sign_positive = product_zero ? sign_c : sign_product;

  // product stage registers
  logic product_clk;
  logic [PRODUCT-2:0] product_sum;
  logic [PRODUCT-2:0] product_carry;
  logic product_sum_top;
  logic product_carry_top;
  logic [FRAME-1:0] product_addend;
  logic product_exact_subtract;
  logic product_sticky;
  logic signed [EXPONENT-1:0] product_base;
  logic product_sign;
  logic [1:0] product_special_kind;
  logic product_special_sign;

  bjp_clock_gate u_product_gate (
    .clk         (gate_clk),
    .enable      (operand_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  // The 2^49 of the sign extension is taken off by adding ones from bit 49 up. Only bit 49 of the pair
  // meets them, so that bit gets its own small carry-save step and the sum stage restores the rest.
  always_ff @(posedge product_clk) begin
    product_sum <= tree[LEVELS][0][PRODUCT-2:0];
    product_carry <= tree[LEVELS][1][PRODUCT-2:0];
    product_sum_top <= !(tree[LEVELS][0][PRODUCT-1] ^ tree[LEVELS][1][PRODUCT-1]);
    product_carry_top <= tree[LEVELS][0][PRODUCT-1] | tree[LEVELS][1][PRODUCT-1];
    product_addend <= addend;
    product_exact_subtract <= effective_subtract & !shifted_sticky;
    product_sticky <= shifted_sticky;
    product_base <= base;
    product_sign <= sign_positive;
    product_special_kind <= special_kind;
    product_special_sign <= special_sign;
  end

  // merge the addend into the carry-save pair, whose upper bits are constant
  logic [FRAME-1:0] frame_sum;
  logic [FRAME-1:0] frame_carry;
  logic [FRAME-1:0] merge_sum;
  logic [FRAME-1:0] merge_carry;
  logic [FRAME-1:0] total;
  logic [FRAME-2:0] total_plus_one;

  assign frame_sum = {{(FRAME-PRODUCT){1'b1}}, product_sum_top, product_sum};
  assign frame_carry = {{(FRAME-PRODUCT-1){1'b0}}, product_carry_top, 1'b0, product_carry};
  assign merge_sum = frame_sum ^ frame_carry ^ product_addend;
  assign merge_carry = ((frame_sum & frame_carry)
                        | (frame_sum & product_addend)
                        | (frame_carry & product_addend)) << 1;

  // compound adder
  assign total = merge_sum + merge_carry;
  assign total_plus_one = merge_sum[FRAME-2:0] + merge_carry[FRAME-2:0] + (FRAME-1)'(1);

  // leading-digit anticipation on the adder inputs
  logic [FRAME-1:0] generate_bits;
  logic [FRAME-1:0] kill;
  logic [FRAME-1:1] propagate_above;
  logic [FRAME-1:1] generate_below;
  logic [FRAME-1:1] kill_below;
  logic [FRAME-1:1] indicator;
  logic [127:0] indicator_padded;
  logic [6:0] leading_zeros;

  assign generate_bits = merge_sum & merge_carry;
  assign kill = ~(merge_sum | merge_carry);
  assign propagate_above = {1'b0, merge_sum[FRAME-1:2] ^ merge_carry[FRAME-1:2]};
  assign generate_below = generate_bits[FRAME-2:0];
  assign kill_below = kill[FRAME-2:0];
  assign indicator = propagate_above & ((generate_bits[FRAME-1:1] & ~kill_below)
                                        | (kill[FRAME-1:1] & ~generate_below))
                     | ~propagate_above & ((kill[FRAME-1:1] & ~kill_below)
                                           | (generate_bits[FRAME-1:1] & ~generate_below));

  // Bit 0 is forced so that an all-zero indicator (a sum of 0 or -1) counts as 75.
  assign indicator_padded = {indicator, 1'b1, 52'd0};

  // leading-zero count as a tree of pairs
  logic [127:0] count_valid [8];
  logic [6:0] count_value [8][128];

  always_comb begin
    for (int level = 0; level < 8; level++) begin
      count_valid[level] = '0;
      for (int node = 0; node < 128; node++) begin
        count_value[level][node] = '0;
      end
    end

    for (int node = 0; node < 128; node++) begin
      count_valid[0][node] = indicator_padded[node];
    end

    for (int level = 1; level < 8; level++) begin
      for (int node = 0; node < (128 >> level); node++) begin
        count_valid[level][node] = count_valid[level-1][2*node+1] | count_valid[level-1][2*node];
        if (count_valid[level-1][2*node+1]) begin
          count_value[level][node] = count_value[level-1][2*node+1];
        end else begin
          count_value[level][node] = count_value[level-1][2*node] | 7'(1 << (level - 1));
        end
      end
    end
  end

  assign leading_zeros = count_value[7][0];

  // magnitude and sign
  logic use_complement;
  logic use_plus_one;
  logic [FRAME-2:0] magnitude;
  logic sign_sum;
  logic signed [EXPONENT-1:0] exponent_low;

  assign use_complement = product_exact_subtract & total[FRAME-1];
  assign use_plus_one = product_exact_subtract & !total[FRAME-1];

  always_comb begin
    if (use_complement) begin
      magnitude = ~total[FRAME-2:0];
    end else if (use_plus_one) begin
      magnitude = total_plus_one[FRAME-2:0];
    end else begin
      magnitude = total[FRAME-2:0];
    end
  end

  assign sign_sum = product_sign ^ use_complement;

  // exponent if the leading one lands one place below the anticipated position
  assign exponent_low = product_base + EXPONENT'(74) - EXPONENT'(leading_zeros);

  // sum stage registers
  logic sum_clk;
  logic [FRAME-2:0] sum_magnitude;
  logic [6:0] sum_shift;
  logic signed [EXPONENT-1:0] sum_exponent_low;
  logic sum_sticky;
  logic sum_sign;
  logic [1:0] sum_special_kind;
  logic sum_special_sign;

  bjp_clock_gate u_sum_gate (
    .clk         (gate_clk),
    .enable      (product_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_magnitude <= magnitude;
    sum_shift <= leading_zeros;
    sum_exponent_low <= exponent_low;
    sum_sticky <= product_sticky;
    sum_sign <= sign_sum;
    sum_special_kind <= product_special_kind;
    sum_special_sign <= product_special_sign;
  end

  // normalise
  logic [FRAME-1:0] window;
  logic exact_zero;
  logic leading_high;
  logic [22:0] fraction;
  logic guard;
  logic sticky;

  assign window = {1'b0, sum_magnitude} << sum_shift;
  assign exact_zero = sum_magnitude == '0;
  assign leading_high = window[75];

  // The leading one lands on the anticipated place or one below. This also holds for the +1 of an
  // exact subtraction: a sum of 2^k - 1 from a pair whose carry has bit 0 clear is all propagate bits
  // below k, so the anticipation already points at k.
  always_comb begin
    if (leading_high) begin
      fraction = window[74:52];
      guard = window[51];
      sticky = |window[50:0] | sum_sticky;
    end else begin
      fraction = window[73:51];
      guard = window[50];
      sticky = |window[49:0] | sum_sticky;
    end
  end

  // round to nearest even
  logic round_up;
  logic [23:0] rounded;
  logic signed [EXPONENT-1:0] exponent_final;
  logic overflow;
  logic underflow;

  assign round_up = guard & (sticky | fraction[0]);
  assign rounded = {1'b0, fraction} + 24'(round_up);
  assign exponent_final = sum_exponent_low + EXPONENT'(leading_high) + EXPONENT'(rounded[23]);
  assign overflow = exponent_final > $signed(EXPONENT'(254));
  assign underflow = exponent_final < $signed(EXPONENT'(1));

  // result with special values
  logic [31:0] result;

  always_comb begin
    if (sum_special_kind == SPECIAL_NAN) begin
      result = CANONICAL_NAN;
    end else if (sum_special_kind == SPECIAL_INFINITY) begin
      result = {sum_special_sign, 8'hFF, 23'd0};
    end else if (sum_special_kind == SPECIAL_ZERO) begin
      result = {sum_special_sign, 31'd0};
    end else if (exact_zero) begin
      result = POSITIVE_ZERO;
    end else if (overflow) begin
      result = {sum_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      result = {sum_sign, 31'd0};
    end else begin
      result = {sum_sign, exponent_final[7:0], rounded[22:0]};
    end
  end

  // result register
  logic result_clk;

  bjp_clock_gate u_result_gate (
    .clk         (gate_clk),
    .enable      (sum_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    out_result <= result;
  end

endmodule
