module llr_seq_check
  import llr_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic test_enable,

  input  logic frame_last,
  input  logic frame_abort,
  input  logic frame_uncorrectable,
  input  logic crc_good,

  input  logic header_control,
  input  logic [VC_BITS-1:0] header_vc,
  input  logic header_vc_known,
  input  logic [SEQ_BITS-1:0] header_seq,
  input  logic [SEQ_BITS-1:0] header_ack,
  input  logic header_replay,
  input  logic [SEQ_BITS-1:0] header_replay_seq,
  input  logic header_credit,
  input  logic [VC_BITS-1:0] header_credit_vc,
  input  logic [CREDIT_TOTAL_BITS-1:0] header_credit_total,

  input  logic [VC_COUNT-1:0] held_empty,
  input  logic [15:0] replay_timeout,

  output logic decision_commit,
  output logic decision_drop,
  output logic accept_pulse,
  output logic replay_pulse,
  output logic peer_pulse,
  output logic [SEQ_BITS-1:0] expected,
  output logic [SEQ_BITS-1:0] ack_seq,
  output logic replay_wait,

  output logic crc_error_event,
  output logic seq_error_event,
  output logic duplicate_event,
  output logic port_error_event,
  output logic control_event,
  output logic dropped_event,

  output logic [VC_BITS-1:0] flit_vc,
  output logic [SEQ_BITS-1:0] flit_ack,
  output logic flit_replay,
  output logic [SEQ_BITS-1:0] flit_replay_seq,
  output logic flit_credit,
  output logic [VC_BITS-1:0] flit_credit_vc,
  output logic [CREDIT_TOTAL_BITS-1:0] flit_credit_total
);

  // edge 2: flit end and header of the ending flit
  logic last;
  logic abort;
  logic uncorrectable;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      last <= 1'b0;
      abort <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      last <= frame_last;
      abort <= frame_abort;
      uncorrectable <= frame_uncorrectable;
    end
  end

  // the sequence comparison is taken while the last word is in stage 1.
  // the previous flit's decision has updated the expected number by then.
  logic [SEQ_BITS-1:0] distance;
  logic flit_control;
  logic flit_vc_known;
  logic seq_equal;
  logic seq_behind;
  logic seq_ahead;
  logic flit_clock;

  assign distance = header_seq - expected;

  llr_clock_gate flit_gate (
    .clock(clock),
    .enable(frame_last),
    .test_enable(test_enable),
    .gated_clock(flit_clock)
  );

  always_ff @(posedge flit_clock) begin
    flit_control <= header_control;
    flit_vc <= header_vc;
    flit_vc_known <= header_vc_known;
    seq_equal <= distance == '0;
    seq_behind <= distance[SEQ_BITS-1];
    seq_ahead <= distance != '0 && !distance[SEQ_BITS-1];
    flit_ack <= header_ack;
    flit_replay <= header_replay;
    flit_replay_seq <= header_replay_seq;
    flit_credit <= header_credit;
    flit_credit_vc <= header_credit_vc;
    flit_credit_total <= header_credit_total;
  end

  // edge 3: decision
  logic good;
  logic crc_bad;
  logic bad;
  logic data_good;
  logic accept;
  logic ahead;
  logic held_miss;
  logic port_error;
  logic commit;
  logic [15:0] timer;
  logic expired;
  logic raise;

  assign good = last & crc_good & ~uncorrectable;
  assign crc_bad = last & ~(crc_good & ~uncorrectable);
  assign bad = crc_bad | abort;
  assign data_good = good & ~flit_control;
  assign accept = data_good & seq_equal;
  assign ahead = data_good & seq_ahead;

  always_comb begin
    held_miss = 1'b0;
    for (int v = 0; v < VC_COUNT; v++) begin
      held_miss |= (flit_vc == VC_BITS'(v)) & held_empty[v];
    end
  end

  assign port_error = accept & (~flit_vc_known | held_miss);
  assign commit = accept & ~port_error;
  assign expired = replay_wait & (timer >= replay_timeout);
  assign raise = (~replay_wait & (bad | ahead)) | (expired & ~accept);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      expected <= '0;
      ack_seq <= '1;
      replay_wait <= 1'b0;
      timer <= '0;
    end else begin
      if (accept) begin
        expected <= expected + 1'b1;
        ack_seq <= expected;
      end
      replay_wait <= ~accept & (replay_wait | bad | ahead);
      if (raise) begin
        timer <= 16'd1;
      end else if (replay_wait) begin
        timer <= timer + 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      decision_commit <= 1'b0;
      decision_drop <= 1'b0;
      accept_pulse <= 1'b0;
      replay_pulse <= 1'b0;
      peer_pulse <= 1'b0;
      crc_error_event <= 1'b0;
      seq_error_event <= 1'b0;
      duplicate_event <= 1'b0;
      port_error_event <= 1'b0;
      control_event <= 1'b0;
      dropped_event <= 1'b0;
    end else begin
      decision_commit <= commit;
      decision_drop <= last & ~commit;
      accept_pulse <= accept;
      replay_pulse <= raise;
      peer_pulse <= good;
      crc_error_event <= crc_bad;
      seq_error_event <= ahead;
      duplicate_event <= data_good & seq_behind;
      port_error_event <= port_error;
      control_event <= good & flit_control;
      dropped_event <= data_good & flit_vc_known & ~seq_equal;
    end
  end

endmodule
