// Clock-gating checks bound into the design for the lane runs

// lane stages
// Each stage register of a lane loads only in the cycle in which the operand issued one,
// two or three cycles earlier reaches it, or in reset. The issue pipeline is kept here
// from in_valid, so a valid bit of the lane that is stuck high is seen.
module fma_stage_check (
  input logic clk,
  input logic reset,
  input logic in_valid,
  input logic product_clk,
  input logic sum_clk,
  input logic result_clk
);

  logic [2:0] issued;

  always @(posedge clk) begin
    issued <= reset ? 3'b000 : {issued[1:0], in_valid};
  end

  always @(posedge product_clk) begin
    if (!reset && !issued[0]) begin
      $error("lane product stage loaded without an operand");
    end
  end

  always @(posedge sum_clk) begin
    if (!reset && !issued[1]) begin
      $error("lane sum stage loaded without an operand");
    end
  end

  always @(posedge result_clk) begin
    if (!reset && !issued[2]) begin
      $error("lane result stage loaded without an operand");
    end
  end

endmodule

bind bjp_fma fma_stage_check u_stage_check (
  .clk         (clk),
  .reset       (reset),
  .in_valid    (in_valid),
  .product_clk (product_clk),
  .sum_clk     (sum_clk),
  .result_clk  (result_clk)
);

// working-queue read data
// The read-data registers load only when a read returns, two cycles after its request
// was taken, or in reset.
module queue_read_check (
  input logic       clk,
  input logic       reset,
  input logic       read_valid,
  input logic [3:0] read_data_clk
);

  logic [1:0] requested;

  always @(posedge clk) begin
    requested <= reset ? 2'b00 : {requested[0], read_valid};
  end

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    always @(posedge read_data_clk[macro]) begin
      if (!reset && !requested[1]) begin
        $error("queue macro %0d read data loaded with no read returning", macro);
      end
    end
  end

endmodule

bind bjp_work_ram queue_read_check u_read_check (
  .clk           (clk),
  .reset         (reset),
  .read_valid    (read_valid),
  .read_data_clk ({g_macro[3].read_data_clk, g_macro[2].read_data_clk,
                   g_macro[1].read_data_clk, g_macro[0].read_data_clk})
);

// gated clock edges
// Every rising edge out of a clock gate must be a rising edge of core_clk or reg_clk.
// The value of each root before this time step tells whether it rose in it.
module gated_edge_check (
  input logic gated_clk,
  input logic core_clk,
  input logic reg_clk
);

  always @(posedge gated_clk) begin
    if (!(core_clk && !$sampled(core_clk)) && !(reg_clk && !$sampled(reg_clk))) begin
      $error("gated clock rose off a rising edge of core_clk and reg_clk");
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R gated_edge_check u_edge_check (
  .gated_clk (GCLK),
  .core_clk  (bjp_tb.core_clk),
  .reg_clk   (bjp_tb.reg_clk)
);

// gates below the lane clock
// The stage, track and partial-sum gates of the lanes hang below the lanes' own gate, so
// each of them must get its clock edge in every core_clk cycle in which its enable is
// high. Each core_clk edge is judged half a cycle later, when every gate has settled.
module lane_clock_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic core_clk
);

  logic in_lanes = 1'b0;
  logic wanted = 1'b0;
  logic armed = 1'b0;
  realtime core_rise = 0;
  realtime clock_rise = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int index = 0; index + 8 <= path.len(); index++) begin
      if (path.substr(index, index + 7) == "u_lanes.") begin
        in_lanes = 1'b1;
      end
    end
  end

  always @(posedge core_clk) begin
    wanted <= $sampled(enable) === 1'b1 || $sampled(test_enable) === 1'b1;
    core_rise <= $realtime;
  end

  always @(posedge clk) begin
    clock_rise = $realtime;
  end

  always @(negedge core_clk) begin
    if (in_lanes && armed && wanted && clock_rise != core_rise) begin
      $error("lane gate %m enabled on a core_clk edge that its clock did not bring");
    end
    armed <= 1'b1;
  end

endmodule

bind bjp_clock_gate lane_clock_check u_lane_clock_check (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .core_clk    (bjp_tb.core_clk)
);
