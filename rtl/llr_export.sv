module llr_export
  import llr_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  input  logic accept_pulse,
  input  logic [SEQ_BITS-1:0] ack_seq,
  input  logic replay_pulse,
  input  logic [SEQ_BITS-1:0] expected,

  input  logic export_valid,
  input  logic [VC_BITS-1:0] export_vc,
  input  logic [EXPORT_COUNT_BITS-1:0] export_count,

  input  logic peer_pulse,
  input  logic [SEQ_BITS-1:0] flit_ack,
  input  logic flit_replay,
  input  logic [SEQ_BITS-1:0] flit_replay_seq,
  input  logic flit_credit,
  input  logic [VC_BITS-1:0] flit_credit_vc,
  input  logic [CREDIT_TOTAL_BITS-1:0] flit_credit_total,

  output logic tx_ack_valid,
  output logic [SEQ_BITS-1:0] tx_ack_seq,
  output logic tx_replay_valid,
  output logic [SEQ_BITS-1:0] tx_replay_seq,
  output logic tx_credit_valid,
  output logic [VC_BITS-1:0] tx_credit_vc,
  output logic [EXPORT_COUNT_BITS-1:0] tx_credit_count,
  output logic tx_peer_valid,
  output logic [SEQ_BITS-1:0] tx_peer_ack_seq,
  output logic tx_peer_replay,
  output logic [SEQ_BITS-1:0] tx_peer_replay_seq,
  output logic tx_peer_credit_valid,
  output logic [VC_BITS-1:0] tx_peer_credit_vc,
  output logic [CREDIT_TOTAL_BITS-1:0] tx_peer_credit_total
);

  // acknowledgment, replay and credits
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tx_ack_valid <= 1'b0;
      tx_ack_seq <= '1;
      tx_replay_valid <= 1'b0;
      tx_replay_seq <= '0;
      tx_credit_valid <= 1'b0;
      tx_credit_vc <= '0;
      tx_credit_count <= '0;
    end else begin
      tx_ack_valid <= accept_pulse;
      tx_ack_seq <= ack_seq;
      tx_replay_valid <= replay_pulse;
      tx_replay_seq <= expected;
      tx_credit_valid <= export_valid;
      tx_credit_vc <= export_vc;
      tx_credit_count <= export_count;
    end
  end

  // partner fields
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tx_peer_valid <= 1'b0;
      tx_peer_ack_seq <= '0;
      tx_peer_replay <= 1'b0;
      tx_peer_replay_seq <= '0;
      tx_peer_credit_valid <= 1'b0;
      tx_peer_credit_vc <= '0;
      tx_peer_credit_total <= '0;
    end else begin
      tx_peer_valid <= peer_pulse;
      if (peer_pulse) begin
        tx_peer_ack_seq <= flit_ack;
        tx_peer_replay <= flit_replay;
        tx_peer_replay_seq <= flit_replay_seq;
        tx_peer_credit_valid <= flit_credit;
        tx_peer_credit_vc <= flit_credit_vc;
        tx_peer_credit_total <= flit_credit_total;
      end
    end
  end

endmodule
