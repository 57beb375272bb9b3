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

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      egr_out_valid <= 1'b0;
    end else begin
      stage1_valid <= egr_in_valid;
      egr_out_valid <= stage1_valid;
    end
  end

  llr_gated_register #(.WIDTH(EGRESS_BITS)) stage1_register (
    .clock(clock),
    .enable(egr_in_valid),
    .test_enable(test_enable),
    .data_in(egr_in_data),
    .data_out(stage1_data)
  );

  llr_gated_register #(.WIDTH(EGRESS_BITS)) stage2_register (
    .clock(clock),
    .enable(stage1_valid),
    .test_enable(test_enable),
    .data_in(stage1_data),
    .data_out(egr_out_data)
  );

endmodule
