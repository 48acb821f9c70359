// FMA lanes shared by apply and the inverter.
// Each cycle the arbiter gives all lanes to one requester, apply first unless the inverter has been
// refused for seven requesting cycles in a row. A side pipeline carries the kind, context and tag of each
// issue beside the lanes. Apply results that are not the last term of a row go into a four-entry
// partial-sum file per lane and return as the addend of that context's next issue, straight from the
// lane output when both meet in one cycle.
module bjp_lanes
  import bjp_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       test_enable,

  // apply issue
  input  logic                       apply_request,
  output logic                       apply_grant,
  input  logic [1:0]                 apply_context,
  input  logic                       apply_first,
  input  logic                       apply_last,
  input  logic [LANES-1:0][31:0]     apply_a,
  input  logic [31:0]                apply_b,

  // inverter issue
  input  logic                       invert_request,
  output logic                       invert_grant,
  input  logic [LANES-1:0][31:0]     invert_a,
  input  logic [31:0]                invert_b,
  input  logic [LANES-1:0][31:0]     invert_c,
  input  logic [INVERT_TAG_BITS-1:0] invert_tag,

  // results
  output logic                       apply_result_valid,
  output logic [1:0]                 apply_result_context,
  output logic [LANES-1:0][31:0]     apply_result,
  output logic                       invert_result_valid,
  output logic [INVERT_TAG_BITS-1:0] invert_result_tag,
  output logic [LANES-1:0][31:0]     invert_result
);

  // Arbiter. The refusal count restarts whenever the inverter does not request, and the force also needs
  // a request in its own cycle, so a request that lapses never costs apply a cycle.
  logic [2:0] refused;
  logic force_invert;
  logic issue;

  assign force_invert = invert_request & (refused == 3'd7);
  assign apply_grant = apply_request & !force_invert;
  assign invert_grant = invert_request & (!apply_request | force_invert);
  assign issue = apply_grant | invert_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      refused <= '0;
    end else if (invert_request & !invert_grant) begin
      refused <= refused + 3'd1;
    end else begin
      refused <= '0;
    end
  end

  // side pipeline valid bits
  logic [3:0] track_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      track_valid <= '0;
    end else begin
      track_valid <= {track_valid[2:0], issue};
    end
  end

  // Lane clock. The lanes idle together, so their stage, track and partial-sum gates hang
  // below one gate that opens while a request is raised or an issue is still in flight.
  // Every gate below opens only on an issue, a track valid bit or a partial-sum write
  // enable, and an issue needs a request, so this enable covers each of them.
  logic [CONTEXTS-1:0] write_enable;
  logic lanes_enable;
  logic lanes_clk;

  assign lanes_enable = apply_request | invert_request | (|track_valid[2:0]) | (|write_enable);

  bjp_clock_gate u_lanes_gate (
    .clk         (clk),
    .enable      (lanes_enable | reset),
    .test_enable (test_enable),
    .gated_clk   (lanes_clk)
  );

  // side pipeline, one gated group per stage
  logic [3:0] track_invert;
  logic [3:0] track_last;
  logic [3:0][1:0] track_context;
  logic [3:0][INVERT_TAG_BITS-1:0] track_tag;

  for (genvar stage = 0; stage < 4; stage++) begin : tracks
    logic track_clk;
    logic load;

    if (stage == 0) begin : first
      assign load = issue;
    end else begin : later
      assign load = track_valid[stage-1];
    end

    bjp_clock_gate u_track_gate (
      .clk         (lanes_clk),
      .enable      (load | reset),
      .test_enable (test_enable),
      .gated_clk   (track_clk)
    );

    always_ff @(posedge track_clk) begin
      if (stage == 0) begin
        track_invert[stage] <= invert_grant;
        track_last[stage] <= apply_last;
        track_context[stage] <= apply_context;
        track_tag[stage] <= invert_tag;
      end else begin
        track_invert[stage] <= track_invert[stage-1];
        track_last[stage] <= track_last[stage-1];
        track_context[stage] <= track_context[stage-1];
        track_tag[stage] <= track_tag[stage-1];
      end
    end
  end

  // partial-sum write enables, decoded a cycle ahead

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= '0;
    end else begin
      for (int entry = 0; entry < CONTEXTS; entry++) begin
        write_enable[entry] <= track_valid[2] & !track_invert[2] & !track_last[2]
                               & (track_context[2] == 2'(entry));
      end
    end
  end

  // lanes and their partial-sum files
  logic [LANES-1:0][31:0] lane_result;
  // Each lane's own valid equals the side pipeline's, which alone is read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0] lane_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [31:0] partial [CONTEXTS];
    logic [31:0] apply_c;
    logic [31:0] operand_a;
    logic [31:0] operand_b;
    logic [31:0] operand_c;

    for (genvar entry = 0; entry < CONTEXTS; entry++) begin : entries
      logic entry_clk;
      logic [31:0] sum;

      bjp_clock_gate u_entry_gate (
        .clk         (lanes_clk),
        .enable      (write_enable[entry] | reset),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        sum <= lane_result[lane];
      end

      assign partial[entry] = sum;
    end

    // apply addend with bypass
    always_comb begin
      if (apply_first) begin
        apply_c = POSITIVE_ZERO;
      end else if (write_enable[apply_context]) begin
        apply_c = lane_result[lane];
      end else begin
        apply_c = partial[apply_context];
      end
    end

    assign operand_a = invert_grant ? invert_a[lane] : apply_a[lane];
    assign operand_b = invert_grant ? invert_b : apply_b;
    assign operand_c = invert_grant ? invert_c[lane] : apply_c;

    bjp_fma u_fma (
      .clk         (clk),
      .gate_clk    (lanes_clk),
      .reset       (reset),
      .test_enable (test_enable),
      .in_valid    (issue),
      .in_a        (operand_a),
      .in_b        (operand_b),
      .in_c        (operand_c),
      .out_valid   (lane_valid[lane]),
      .out_result  (lane_result[lane])
    );
  end

  // result routing
  assign apply_result_valid = track_valid[3] & !track_invert[3] & track_last[3];
  assign apply_result_context = track_context[3];
  assign apply_result = lane_result;
  assign invert_result_valid = track_valid[3] & track_invert[3];
  assign invert_result_tag = track_tag[3];
  assign invert_result = lane_result;

endmodule
