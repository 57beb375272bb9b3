module llr_tile
  import llr_pkg::*;
(
  input  logic core_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,

  input  logic fec_valid,
  input  logic [WORD_BITS-1:0] fec_data,
  input  logic [SIDE_BITS-1:0] fec_side,

  output logic xbar_valid,
  output logic [WORD_BITS-1:0] xbar_data,
  output logic [VC_BITS-1:0] xbar_vc,
  output logic xbar_first,
  output logic xbar_last,
  output logic xbar_commit,
  output logic xbar_drop,

  input  logic egr_in_valid,
  input  logic [EGRESS_BITS-1:0] egr_in_data,
  output logic egr_out_valid,
  output logic [EGRESS_BITS-1:0] egr_out_data,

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
  output logic [CREDIT_TOTAL_BITS-1:0] tx_peer_credit_total,

  output logic pool_req_valid,
  output logic [VC_BITS-1:0] pool_req_vc,
  input  logic pool_grant_valid,
  input  logic [VC_BITS-1:0] pool_grant_vc,
  input  logic pool_ret_valid,
  input  logic [VC_BITS-1:0] pool_ret_vc,

  input  logic ring_in_valid,
  input  logic ring_in_resp,
  input  logic [RING_NODE_BITS-1:0] ring_in_node,
  input  logic [RING_ADDR_BITS-1:0] ring_in_addr,
  input  logic ring_in_write,
  input  logic [RING_DATA_BITS-1:0] ring_in_data,
  input  logic [1:0] ring_in_status,
  output logic ring_out_valid,
  output logic ring_out_resp,
  output logic [RING_NODE_BITS-1:0] ring_out_node,
  output logic [RING_ADDR_BITS-1:0] ring_out_addr,
  output logic ring_out_write,
  output logic [RING_DATA_BITS-1:0] ring_out_data,
  output logic [1:0] ring_out_status,

  input  logic scan_en,
  // scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

  // ingress
  logic word_valid;
  logic [WORD_BITS-1:0] word_data;
  logic frame_valid;
  logic frame_first;
  logic frame_last;
  logic frame_abort;
  logic frame_uncorrectable;
  logic framing_error;
  logic header_control;
  logic [VC_BITS-1:0] header_vc;
  logic header_vc_known;
  logic [VC_BITS-1:0] header_flit_vc;
  logic [SEQ_BITS-1:0] header_seq;
  logic [SEQ_BITS-1:0] header_ack;
  logic header_replay;
  logic [SEQ_BITS-1:0] header_replay_seq;
  logic header_credit;
  logic [VC_BITS-1:0] header_credit_vc;
  logic [CREDIT_TOTAL_BITS-1:0] header_credit_total;

  // local core reset
  // the reset is registered at the tile's east edge so that its fanout to every core
  // flip-flop has a whole cycle, instead of what is left after the top's reset pipeline
  logic core_reset_n;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  llr_ingress ingress (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .fec_valid(fec_valid),
    .fec_data(fec_data),
    .fec_side(fec_side),
    .word_valid(word_valid),
    .word_data(word_data),
    .frame_valid(frame_valid),
    .frame_first(frame_first),
    .frame_last(frame_last),
    .frame_abort(frame_abort),
    .frame_uncorrectable(frame_uncorrectable),
    .framing_error(framing_error),
    .header_control(header_control),
    .header_vc(header_vc),
    .header_vc_known(header_vc_known),
    .header_flit_vc(header_flit_vc),
    .header_seq(header_seq),
    .header_ack(header_ack),
    .header_replay(header_replay),
    .header_replay_seq(header_replay_seq),
    .header_credit(header_credit),
    .header_credit_vc(header_credit_vc),
    .header_credit_total(header_credit_total)
  );

  // crc
  logic crc_good;

  llr_crc crc (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .word_valid(word_valid),
    .word_data(word_data),
    .frame_valid(frame_valid),
    .frame_first(frame_first),
    .crc_good(crc_good)
  );

  // sequence check
  logic [VC_COUNT-1:0] held_empty;
  logic [15:0] replay_timeout;
  logic decision_commit;
  logic decision_drop;
  logic accept_pulse;
  logic replay_pulse;
  logic peer_pulse;
  logic [SEQ_BITS-1:0] expected;
  logic [SEQ_BITS-1:0] ack_seq;
  logic replay_wait;
  logic crc_error_event;
  logic seq_error_event;
  logic duplicate_event;
  logic port_error_event;
  logic control_event;
  logic dropped_event;
  logic [VC_BITS-1:0] flit_vc;
  logic [SEQ_BITS-1:0] flit_ack;
  logic flit_replay;
  logic [SEQ_BITS-1:0] flit_replay_seq;
  logic flit_credit;
  logic [VC_BITS-1:0] flit_credit_vc;
  logic [CREDIT_TOTAL_BITS-1:0] flit_credit_total;

  llr_seq_check seq_check (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .frame_last(frame_last),
    .frame_abort(frame_abort),
    .frame_uncorrectable(frame_uncorrectable),
    .crc_good(crc_good),
    .header_control(header_control),
    .header_vc(header_vc),
    .header_vc_known(header_vc_known),
    .header_seq(header_seq),
    .header_ack(header_ack),
    .header_replay(header_replay),
    .header_replay_seq(header_replay_seq),
    .header_credit(header_credit),
    .header_credit_vc(header_credit_vc),
    .header_credit_total(header_credit_total),
    .held_empty(held_empty),
    .replay_timeout(replay_timeout),
    .decision_commit(decision_commit),
    .decision_drop(decision_drop),
    .accept_pulse(accept_pulse),
    .replay_pulse(replay_pulse),
    .peer_pulse(peer_pulse),
    .expected(expected),
    .ack_seq(ack_seq),
    .replay_wait(replay_wait),
    .crc_error_event(crc_error_event),
    .seq_error_event(seq_error_event),
    .duplicate_event(duplicate_event),
    .port_error_event(port_error_event),
    .control_event(control_event),
    .dropped_event(dropped_event),
    .flit_vc(flit_vc),
    .flit_ack(flit_ack),
    .flit_replay(flit_replay),
    .flit_replay_seq(flit_replay_seq),
    .flit_credit(flit_credit),
    .flit_credit_vc(flit_credit_vc),
    .flit_credit_total(flit_credit_total)
  );

  // data pipeline
  llr_data_pipe data_pipe (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .word_valid(word_valid),
    .word_data(word_data),
    .frame_valid(frame_valid),
    .frame_first(frame_first),
    .frame_last(frame_last),
    .header_flit_vc(header_flit_vc),
    .decision_commit(decision_commit),
    .decision_drop(decision_drop),
    .xbar_valid(xbar_valid),
    .xbar_data(xbar_data),
    .xbar_vc(xbar_vc),
    .xbar_first(xbar_first),
    .xbar_last(xbar_last),
    .xbar_commit(xbar_commit),
    .xbar_drop(xbar_drop)
  );

  // credits
  logic loans_enabled;
  logic [CREDIT_BITS-1:0] loan_threshold;
  logic [VC_COUNT-1:0] committed_write;
  logic [VC_COUNT-1:0] dropped_write;
  logic export_valid;
  logic [VC_BITS-1:0] export_vc;
  logic [EXPORT_COUNT_BITS-1:0] export_count;
  logic [VC_COUNT-1:0][CREDIT_BITS-1:0] held;
  logic [VC_COUNT-1:0][CREDIT_BITS-1:0] pending;
  logic [VC_COUNT-1:0][31:0] committed_count;
  logic [VC_COUNT-1:0][31:0] dropped_count;
  logic reg_valid;
  logic [RING_ADDR_BITS-1:0] reg_addr;
  logic reg_write;
  logic [RING_DATA_BITS-1:0] reg_wdata;
  logic [RING_DATA_BITS-1:0] reg_rdata;
  logic [1:0] reg_status;

  llr_credits credits (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .pool_grant_valid(pool_grant_valid),
    .pool_grant_vc(pool_grant_vc),
    .pool_ret_valid(pool_ret_valid),
    .pool_ret_vc(pool_ret_vc),
    .pool_req_valid(pool_req_valid),
    .pool_req_vc(pool_req_vc),
    .commit_event(decision_commit),
    .dropped_event(dropped_event),
    .flit_vc(flit_vc),
    .loans_enabled(loans_enabled),
    .loan_threshold(loan_threshold),
    .committed_write(committed_write),
    .dropped_write(dropped_write),
    .write_data(reg_wdata),
    .held_empty(held_empty),
    .export_valid(export_valid),
    .export_vc(export_vc),
    .export_count(export_count),
    .held(held),
    .pending(pending),
    .committed_count(committed_count),
    .dropped_count(dropped_count)
  );

  // export to the transmit block
  llr_export export_registers (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .accept_pulse(accept_pulse),
    .ack_seq(ack_seq),
    .replay_pulse(replay_pulse),
    .expected(expected),
    .export_valid(export_valid),
    .export_vc(export_vc),
    .export_count(export_count),
    .peer_pulse(peer_pulse),
    .flit_ack(flit_ack),
    .flit_replay(flit_replay),
    .flit_replay_seq(flit_replay_seq),
    .flit_credit(flit_credit),
    .flit_credit_vc(flit_credit_vc),
    .flit_credit_total(flit_credit_total),
    .tx_ack_valid(tx_ack_valid),
    .tx_ack_seq(tx_ack_seq),
    .tx_replay_valid(tx_replay_valid),
    .tx_replay_seq(tx_replay_seq),
    .tx_credit_valid(tx_credit_valid),
    .tx_credit_vc(tx_credit_vc),
    .tx_credit_count(tx_credit_count),
    .tx_peer_valid(tx_peer_valid),
    .tx_peer_ack_seq(tx_peer_ack_seq),
    .tx_peer_replay(tx_peer_replay),
    .tx_peer_replay_seq(tx_peer_replay_seq),
    .tx_peer_credit_valid(tx_peer_credit_valid),
    .tx_peer_credit_vc(tx_peer_credit_vc),
    .tx_peer_credit_total(tx_peer_credit_total)
  );

  // egress pass-through
  llr_egress egress (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .egr_in_valid(egr_in_valid),
    .egr_in_data(egr_in_data),
    .egr_out_valid(egr_out_valid),
    .egr_out_data(egr_out_data)
  );

  // registers and ring node
  llr_tile_regs tile_regs (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .reg_valid(reg_valid),
    .reg_addr(reg_addr),
    .reg_write(reg_write),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_status(reg_status),
    .crc_error_event(crc_error_event),
    .seq_error_event(seq_error_event),
    .duplicate_event(duplicate_event),
    .framing_error_event(framing_error),
    .port_error_event(port_error_event),
    .replay_event(replay_pulse),
    .control_event(control_event),
    .expected(expected),
    .ack_seq(ack_seq),
    .replay_wait(replay_wait),
    .held(held),
    .pending(pending),
    .committed_count(committed_count),
    .dropped_count(dropped_count),
    .loans_enabled(loans_enabled),
    .replay_timeout(replay_timeout),
    .loan_threshold(loan_threshold),
    .committed_write(committed_write),
    .dropped_write(dropped_write)
  );

  llr_ring_node ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .in_valid(ring_in_valid),
    .in_resp(ring_in_resp),
    .in_node(ring_in_node),
    .in_addr(ring_in_addr),
    .in_write(ring_in_write),
    .in_data(ring_in_data),
    .in_status(ring_in_status),
    .out_valid(ring_out_valid),
    .out_resp(ring_out_resp),
    .out_node(ring_out_node),
    .out_addr(ring_out_addr),
    .out_write(ring_out_write),
    .out_data(ring_out_data),
    .out_status(ring_out_status),
    .reg_valid(reg_valid),
    .reg_addr(reg_addr),
    .reg_write(reg_write),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_status(reg_status)
  );

endmodule
