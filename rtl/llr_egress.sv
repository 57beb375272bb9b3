module llr_egress
  import llr_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic test_enable,

  input  logic egr_in_valid,
  input  logic [EGRESS_BITS-1:0] egr_in_data,
  output logic egr_out_valid,
  output logic [EGRESS_BITS-1:0] egr_out_data
);

  logic stage1_valid;
  logic [EGRESS_BITS-1:0] stage1_data;
  logic stage1_clock;
  logic stage2_clock;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      egr_out_valid <= 1'b0;
    end else begin
      stage1_valid <= egr_in_valid;
      egr_out_valid <= stage1_valid;
    end
  end

  llr_clock_gate stage1_gate (
    .clock(clock),
    .enable(egr_in_valid),
    .test_enable(test_enable),
    .gated_clock(stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_data <= egr_in_data;
  end

  llr_clock_gate stage2_gate (
    .clock(clock),
    .enable(stage1_valid),
    .test_enable(test_enable),
    .gated_clock(stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    egr_out_data <= stage1_data;
  end

endmodule
