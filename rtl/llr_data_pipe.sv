module llr_data_pipe
  import llr_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic test_enable,

  input  logic word_valid,
  input  logic [WORD_BITS-1:0] word_data,
  input  logic frame_valid,
  input  logic frame_first,
  input  logic frame_last,
  input  logic [VC_BITS-1:0] header_flit_vc,
  input  logic decision_commit,
  input  logic decision_drop,

  output logic xbar_valid,
  output logic [WORD_BITS-1:0] xbar_data,
  output logic [VC_BITS-1:0] xbar_vc,
  output logic xbar_first,
  output logic xbar_last,
  output logic xbar_commit,
  output logic xbar_drop
);

  // edge 1: stage 1
  logic [WORD_BITS-1:0] stage1_data;

  llr_gated_register #(.WIDTH(WORD_BITS)) stage1_register (
    .clock(clock),
    .enable(word_valid),
    .test_enable(test_enable),
    .data_in(word_data),
    .data_out(stage1_data)
  );

  // edge 2: stage 2
  logic stage2_valid;
  logic stage2_first;
  logic stage2_last;
  logic [VC_BITS-1:0] stage2_vc;
  logic [WORD_BITS-1:0] stage2_data;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
      stage2_first <= 1'b0;
      stage2_last <= 1'b0;
      stage2_vc <= '0;
    end else begin
      stage2_valid <= frame_valid;
      stage2_first <= frame_first;
      stage2_last <= frame_last;
      stage2_vc <= frame_valid ? header_flit_vc : '0;
    end
  end

  llr_gated_register #(.WIDTH(WORD_BITS)) stage2_register (
    .clock(clock),
    .enable(frame_valid),
    .test_enable(test_enable),
    .data_in(stage1_data),
    .data_out(stage2_data)
  );

  // edge 3: stage 3
  logic stage3_valid;
  logic stage3_first;
  logic stage3_last;
  logic [VC_BITS-1:0] stage3_vc;
  logic [WORD_BITS-1:0] stage3_data;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage3_valid <= 1'b0;
      stage3_first <= 1'b0;
      stage3_last <= 1'b0;
      stage3_vc <= '0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_first <= stage2_first;
      stage3_last <= stage2_last;
      stage3_vc <= stage2_vc;
    end
  end

  llr_gated_register #(.WIDTH(WORD_BITS)) stage3_register (
    .clock(clock),
    .enable(stage2_valid),
    .test_enable(test_enable),
    .data_in(stage2_data),
    .data_out(stage3_data)
  );

  // edge 4: crossbar output register

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      xbar_valid <= 1'b0;
      xbar_first <= 1'b0;
      xbar_last <= 1'b0;
      xbar_vc <= '0;
      xbar_commit <= 1'b0;
      xbar_drop <= 1'b0;
    end else begin
      xbar_valid <= stage3_valid;
      xbar_first <= stage3_first;
      xbar_last <= stage3_last;
      xbar_vc <= stage3_vc;
      xbar_commit <= decision_commit;
      xbar_drop <= decision_drop;
    end
  end

  llr_gated_register #(.WIDTH(WORD_BITS)) output_register (
    .clock(clock),
    .enable(stage3_valid),
    .test_enable(test_enable),
    .data_in(stage3_data),
    .data_out(xbar_data)
  );

endmodule
