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
  logic stage1_clock;

  llr_clock_gate stage1_gate (
    .clock(clock),
    .enable(word_valid),
    .test_enable(test_enable),
    .gated_clock(stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_data <= word_data;
  end

  // edge 2: stage 2
  logic stage2_valid;
  logic stage2_first;
  logic stage2_last;
  logic [VC_BITS-1:0] stage2_vc;
  logic [WORD_BITS-1:0] stage2_data;
  logic stage2_clock;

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

  llr_clock_gate stage2_gate (
    .clock(clock),
    .enable(frame_valid),
    .test_enable(test_enable),
    .gated_clock(stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_data <= stage1_data;
  end

  // edge 3: stage 3
  logic stage3_valid;
  logic stage3_first;
  logic stage3_last;
  logic [VC_BITS-1:0] stage3_vc;
  logic [WORD_BITS-1:0] stage3_data;
  logic stage3_clock;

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

  llr_clock_gate stage3_gate (
    .clock(clock),
    .enable(stage2_valid),
    .test_enable(test_enable),
    .gated_clock(stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_data <= stage2_data;
  end

  // edge 4: crossbar output register
  logic output_clock;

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

  llr_clock_gate output_gate (
    .clock(clock),
    .enable(stage3_valid),
    .test_enable(test_enable),
    .gated_clock(output_clock)
  );

  always_ff @(posedge output_clock) begin
    xbar_data <= stage3_data;
  end

endmodule
