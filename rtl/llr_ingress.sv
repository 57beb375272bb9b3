module llr_ingress
  import llr_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic test_enable,

  input  logic fec_valid,
  input  logic [WORD_BITS-1:0] fec_data,
  // sideband bits above the uncorrectable flag are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SIDE_BITS-1:0] fec_side,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic word_valid,
  output logic [WORD_BITS-1:0] word_data,

  output logic frame_valid,
  output logic frame_first,
  output logic frame_last,
  output logic frame_abort,
  output logic frame_uncorrectable,
  output logic framing_error,

  output logic header_control,
  output logic [VC_BITS-1:0] header_vc,
  output logic header_vc_known,
  output logic [VC_BITS-1:0] header_flit_vc,
  output logic [SEQ_BITS-1:0] header_seq,
  output logic [SEQ_BITS-1:0] header_ack,
  output logic header_replay,
  output logic [SEQ_BITS-1:0] header_replay_seq,
  output logic header_credit,
  output logic [VC_BITS-1:0] header_credit_vc,
  output logic [CREDIT_TOTAL_BITS-1:0] header_credit_total
);

  // edge 0: input register
  logic word_start;
  logic word_uncorrectable;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
      word_start <= 1'b0;
      word_uncorrectable <= 1'b0;
    end else begin
      word_valid <= fec_valid;
      word_start <= fec_side[SIDE_START];
      word_uncorrectable <= fec_side[SIDE_UNCORRECTABLE];
    end
  end

  llr_gated_register #(.WIDTH(WORD_BITS)) word_register (
    .clock(clock),
    .enable(fec_valid),
    .test_enable(test_enable),
    .data_in(fec_data),
    .data_out(word_data)
  );

  // framing
  logic flit_open;
  logic [1:0] position;
  logic start;
  logic follow;
  logic stray;
  logic closing;
  logic uncorrectable_seen;

  assign start = word_valid & word_start;
  assign follow = word_valid & ~word_start & flit_open;
  assign stray = word_valid & ~word_start & ~flit_open;
  assign closing = follow & (position == 2'd3);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      flit_open <= 1'b0;
      position <= 2'd0;
      uncorrectable_seen <= 1'b0;
    end else if (start) begin
      flit_open <= 1'b1;
      position <= 2'd1;
      uncorrectable_seen <= word_uncorrectable;
    end else if (follow) begin
      flit_open <= ~closing;
      position <= position + 2'd1;
      uncorrectable_seen <= uncorrectable_seen | word_uncorrectable;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      frame_valid <= 1'b0;
      frame_first <= 1'b0;
      frame_last <= 1'b0;
      frame_abort <= 1'b0;
      frame_uncorrectable <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      frame_valid <= start | follow;
      frame_first <= start;
      frame_last <= closing;
      frame_abort <= start & flit_open;
      frame_uncorrectable <= word_uncorrectable | (uncorrectable_seen & ~start);
      framing_error <= stray | (start & flit_open);
    end
  end

  // header decode of word 0
  logic [VC_BITS-1:0] vc;
  logic vc_known;
  logic header_clock;

  assign vc = word_data[HDR_VC_LSB +: VC_BITS];
  assign vc_known = {1'b0, vc} < (VC_BITS + 1)'(VC_COUNT);

  llr_clock_gate header_gate (
    .clock(clock),
    .enable(start),
    .test_enable(test_enable),
    .gated_clock(header_clock)
  );

  always_ff @(posedge header_clock) begin
    header_control <= word_data[HDR_CONTROL];
    header_vc <= vc;
    header_vc_known <= vc_known;
    header_flit_vc <= (vc_known & ~word_data[HDR_CONTROL]) ? vc : '0;
    header_seq <= word_data[HDR_SEQ_LSB +: SEQ_BITS];
    header_ack <= word_data[HDR_ACK_LSB +: SEQ_BITS];
    header_replay <= word_data[HDR_REPLAY];
    header_replay_seq <= word_data[HDR_REPLAY_SEQ_LSB +: SEQ_BITS];
    header_credit <= word_data[HDR_CREDIT];
    header_credit_vc <= word_data[HDR_CREDIT_VC_LSB +: VC_BITS];
    header_credit_total <= word_data[HDR_CREDIT_TOTAL_LSB +: CREDIT_TOTAL_BITS];
  end

endmodule
