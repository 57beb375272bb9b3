module llr_top
  import llr_pkg::*;
(
  input  logic core_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,

  input  logic [PORT_COUNT-1:0] fec_valid,
  input  logic [PORT_COUNT-1:0][WORD_BITS-1:0] fec_data,
  input  logic [PORT_COUNT-1:0][SIDE_BITS-1:0] fec_side,

  output logic [PORT_COUNT-1:0] xbar_valid,
  output logic [PORT_COUNT-1:0][WORD_BITS-1:0] xbar_data,
  output logic [PORT_COUNT-1:0][VC_BITS-1:0] xbar_vc,
  output logic [PORT_COUNT-1:0] xbar_first,
  output logic [PORT_COUNT-1:0] xbar_last,
  output logic [PORT_COUNT-1:0] xbar_commit,
  output logic [PORT_COUNT-1:0] xbar_drop,

  input  logic [PORT_COUNT-1:0] egr_in_valid,
  input  logic [PORT_COUNT-1:0][EGRESS_BITS-1:0] egr_in_data,
  output logic [PORT_COUNT-1:0] egr_out_valid,
  output logic [PORT_COUNT-1:0][EGRESS_BITS-1:0] egr_out_data,

  output logic [PORT_COUNT-1:0] tx_ack_valid,
  output logic [PORT_COUNT-1:0][SEQ_BITS-1:0] tx_ack_seq,
  output logic [PORT_COUNT-1:0] tx_replay_valid,
  output logic [PORT_COUNT-1:0][SEQ_BITS-1:0] tx_replay_seq,
  output logic [PORT_COUNT-1:0] tx_credit_valid,
  output logic [PORT_COUNT-1:0][VC_BITS-1:0] tx_credit_vc,
  output logic [PORT_COUNT-1:0][EXPORT_COUNT_BITS-1:0] tx_credit_count,
  output logic [PORT_COUNT-1:0] tx_peer_valid,
  output logic [PORT_COUNT-1:0][SEQ_BITS-1:0] tx_peer_ack_seq,
  output logic [PORT_COUNT-1:0] tx_peer_replay,
  output logic [PORT_COUNT-1:0][SEQ_BITS-1:0] tx_peer_replay_seq,
  output logic [PORT_COUNT-1:0] tx_peer_credit_valid,
  output logic [PORT_COUNT-1:0][VC_BITS-1:0] tx_peer_credit_vc,
  output logic [PORT_COUNT-1:0][CREDIT_TOTAL_BITS-1:0] tx_peer_credit_total,

  input  logic [PORT_COUNT-1:0] cb_valid,
  input  logic [PORT_COUNT-1:0][VC_BITS-1:0] cb_vc,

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
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int RESET_PIPE_STAGES = 2;

  // The controller leaves reset four ring cycles after the nodes, so that each node's
  // core-reset synchronizer has filled before the first access can reach it.
  localparam int CONTROLLER_RESET_STAGES = RESET_PIPE_STAGES + 4;

  localparam int HOPS = PORT_COUNT + 2;

  logic core_reset_n;
  logic ring_reset_n;
  logic [PORT_COUNT-1:0] tile_core_reset_n;
  logic [PORT_COUNT-1:0] tile_ring_reset_n;
  logic [PORT_COUNT-1:0] retime_reset_n;
  logic pool_reset_n;
  logic node_ring_reset_n;
  logic controller_reset_n;

  logic [PORT_COUNT-1:0] tile_xbar_valid;
  logic [PORT_COUNT-1:0][WORD_BITS-1:0] tile_xbar_data;
  logic [PORT_COUNT-1:0][VC_BITS-1:0] tile_xbar_vc;
  logic [PORT_COUNT-1:0] tile_xbar_first;
  logic [PORT_COUNT-1:0] tile_xbar_last;
  logic [PORT_COUNT-1:0] tile_xbar_commit;
  logic [PORT_COUNT-1:0] tile_xbar_drop;

  logic [PORT_COUNT-1:0] pool_req_valid;
  logic [PORT_COUNT-1:0][VC_BITS-1:0] pool_req_vc;
  logic [PORT_COUNT-1:0] pool_grant_valid;
  logic [PORT_COUNT-1:0][VC_BITS-1:0] pool_grant_vc;
  logic [PORT_COUNT-1:0] pool_ret_valid;
  logic [PORT_COUNT-1:0][VC_BITS-1:0] pool_ret_vc;
  logic [VC_COUNT-1:0][CREDIT_BITS-1:0] pool_free;
  logic [7:0] loan_limit;

  logic pool_reg_valid;
  logic [RING_ADDR_BITS-1:0] pool_reg_addr;
  logic pool_reg_write;
  logic [RING_DATA_BITS-1:0] pool_reg_wdata;
  logic [RING_DATA_BITS-1:0] pool_reg_rdata;
  logic [1:0] pool_reg_status;

  // inner ring, hop 0 from the controller to tile 0, hop 9 from the top node back
  logic [HOPS-1:0] hop_valid;
  logic [HOPS-1:0] hop_resp;
  logic [HOPS-1:0][RING_NODE_BITS-1:0] hop_node;
  logic [HOPS-1:0][RING_ADDR_BITS-1:0] hop_addr;
  logic [HOPS-1:0] hop_write;
  logic [HOPS-1:0][RING_DATA_BITS-1:0] hop_data;
  logic [HOPS-1:0][1:0] hop_status;

  logic [PORT_COUNT:0][SCAN_CHAINS-1:0] scan_link;

  // reset synchronizers
  llr_reset_sync u_core_reset_sync (
    .clock(core_clk),
    .reset_in_n(core_rst_n),
    .reset_out_n(core_reset_n)
  );

  llr_reset_sync u_ring_reset_sync (
    .clock(ring_clk),
    .reset_in_n(ring_rst_n),
    .reset_out_n(ring_reset_n)
  );

  // tiles
  assign scan_link[0] = scan_in;
  assign scan_out = scan_link[PORT_COUNT];

  for (genvar i = 0; i < PORT_COUNT; i++) begin : gen_tile
    llr_reset_pipe #(.STAGES(RESET_PIPE_STAGES)) u_core_reset_pipe (
      .clock(core_clk),
      .reset_in_n(core_reset_n),
      .reset_out_n(tile_core_reset_n[i])
    );

    llr_reset_pipe #(.STAGES(RESET_PIPE_STAGES)) u_ring_reset_pipe (
      .clock(ring_clk),
      .reset_in_n(ring_reset_n),
      .reset_out_n(tile_ring_reset_n[i])
    );

    llr_tile u_tile (
      .core_clk(core_clk),
      .ring_clk(ring_clk),
      .core_rst_n(tile_core_reset_n[i]),
      .ring_rst_n(tile_ring_reset_n[i]),
      .fec_valid(fec_valid[i]),
      .fec_data(fec_data[i]),
      .fec_side(fec_side[i]),
      .xbar_valid(tile_xbar_valid[i]),
      .xbar_data(tile_xbar_data[i]),
      .xbar_vc(tile_xbar_vc[i]),
      .xbar_first(tile_xbar_first[i]),
      .xbar_last(tile_xbar_last[i]),
      .xbar_commit(tile_xbar_commit[i]),
      .xbar_drop(tile_xbar_drop[i]),
      .egr_in_valid(egr_in_valid[i]),
      .egr_in_data(egr_in_data[i]),
      .egr_out_valid(egr_out_valid[i]),
      .egr_out_data(egr_out_data[i]),
      .tx_ack_valid(tx_ack_valid[i]),
      .tx_ack_seq(tx_ack_seq[i]),
      .tx_replay_valid(tx_replay_valid[i]),
      .tx_replay_seq(tx_replay_seq[i]),
      .tx_credit_valid(tx_credit_valid[i]),
      .tx_credit_vc(tx_credit_vc[i]),
      .tx_credit_count(tx_credit_count[i]),
      .tx_peer_valid(tx_peer_valid[i]),
      .tx_peer_ack_seq(tx_peer_ack_seq[i]),
      .tx_peer_replay(tx_peer_replay[i]),
      .tx_peer_replay_seq(tx_peer_replay_seq[i]),
      .tx_peer_credit_valid(tx_peer_credit_valid[i]),
      .tx_peer_credit_vc(tx_peer_credit_vc[i]),
      .tx_peer_credit_total(tx_peer_credit_total[i]),
      .pool_req_valid(pool_req_valid[i]),
      .pool_req_vc(pool_req_vc[i]),
      .pool_grant_valid(pool_grant_valid[i]),
      .pool_grant_vc(pool_grant_vc[i]),
      .pool_ret_valid(pool_ret_valid[i]),
      .pool_ret_vc(pool_ret_vc[i]),
      .ring_in_valid(hop_valid[i]),
      .ring_in_resp(hop_resp[i]),
      .ring_in_node(hop_node[i]),
      .ring_in_addr(hop_addr[i]),
      .ring_in_write(hop_write[i]),
      .ring_in_data(hop_data[i]),
      .ring_in_status(hop_status[i]),
      .ring_out_valid(hop_valid[i+1]),
      .ring_out_resp(hop_resp[i+1]),
      .ring_out_node(hop_node[i+1]),
      .ring_out_addr(hop_addr[i+1]),
      .ring_out_write(hop_write[i+1]),
      .ring_out_data(hop_data[i+1]),
      .ring_out_status(hop_status[i+1]),
      .scan_en(scan_en),
      .scan_in(scan_link[i]),
      .scan_out(scan_link[i+1])
    );
  end

  // crossbar retiming
  for (genvar i = 0; i < PORT_COUNT; i++) begin : gen_retime
    llr_reset_pipe #(.STAGES(RESET_PIPE_STAGES)) u_reset_pipe (
      .clock(core_clk),
      .reset_in_n(core_reset_n),
      .reset_out_n(retime_reset_n[i])
    );

    llr_retime u_retime (
      .clock(core_clk),
      .reset_n(retime_reset_n[i]),
      .test_enable(scan_en),
      .in_valid(tile_xbar_valid[i]),
      .in_data(tile_xbar_data[i]),
      .in_vc(tile_xbar_vc[i]),
      .in_first(tile_xbar_first[i]),
      .in_last(tile_xbar_last[i]),
      .in_commit(tile_xbar_commit[i]),
      .in_drop(tile_xbar_drop[i]),
      .out_valid(xbar_valid[i]),
      .out_data(xbar_data[i]),
      .out_vc(xbar_vc[i]),
      .out_first(xbar_first[i]),
      .out_last(xbar_last[i]),
      .out_commit(xbar_commit[i]),
      .out_drop(xbar_drop[i])
    );
  end

  // credit pool and its registers
  llr_reset_pipe #(.STAGES(RESET_PIPE_STAGES)) u_pool_reset_pipe (
    .clock(core_clk),
    .reset_in_n(core_reset_n),
    .reset_out_n(pool_reset_n)
  );

  llr_credit_pool u_credit_pool (
    .clock(core_clk),
    .reset_n(pool_reset_n),
    .cb_valid(cb_valid),
    .cb_vc(cb_vc),
    .req_valid(pool_req_valid),
    .req_vc(pool_req_vc),
    .grant_valid(pool_grant_valid),
    .grant_vc(pool_grant_vc),
    .ret_valid(pool_ret_valid),
    .ret_vc(pool_ret_vc),
    .loan_limit(loan_limit),
    .free(pool_free)
  );

  llr_pool_regs u_pool_regs (
    .clock(core_clk),
    .reset_n(pool_reset_n),
    .reg_valid(pool_reg_valid),
    .reg_addr(pool_reg_addr),
    .reg_write(pool_reg_write),
    .reg_wdata(pool_reg_wdata),
    .reg_rdata(pool_reg_rdata),
    .reg_status(pool_reg_status),
    .free(pool_free),
    .loan_limit(loan_limit)
  );

  // top register node, unit 8
  llr_reset_pipe #(.STAGES(RESET_PIPE_STAGES)) u_node_reset_pipe (
    .clock(ring_clk),
    .reset_in_n(ring_reset_n),
    .reset_out_n(node_ring_reset_n)
  );

  llr_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(node_ring_reset_n),
    .core_clk(core_clk),
    .core_rst_n(pool_reset_n),
    .in_valid(hop_valid[PORT_COUNT]),
    .in_resp(hop_resp[PORT_COUNT]),
    .in_node(hop_node[PORT_COUNT]),
    .in_addr(hop_addr[PORT_COUNT]),
    .in_write(hop_write[PORT_COUNT]),
    .in_data(hop_data[PORT_COUNT]),
    .in_status(hop_status[PORT_COUNT]),
    .out_valid(hop_valid[PORT_COUNT+1]),
    .out_resp(hop_resp[PORT_COUNT+1]),
    .out_node(hop_node[PORT_COUNT+1]),
    .out_addr(hop_addr[PORT_COUNT+1]),
    .out_write(hop_write[PORT_COUNT+1]),
    .out_data(hop_data[PORT_COUNT+1]),
    .out_status(hop_status[PORT_COUNT+1]),
    .reg_valid(pool_reg_valid),
    .reg_addr(pool_reg_addr),
    .reg_write(pool_reg_write),
    .reg_wdata(pool_reg_wdata),
    .reg_rdata(pool_reg_rdata),
    .reg_status(pool_reg_status)
  );

  // ring controller
  llr_reset_pipe #(.STAGES(CONTROLLER_RESET_STAGES)) u_controller_reset_pipe (
    .clock(ring_clk),
    .reset_in_n(ring_reset_n),
    .reset_out_n(controller_reset_n)
  );

  llr_ring_ctrl u_ring_ctrl (
    .clock(ring_clk),
    .reset_n(controller_reset_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_resp(ring_in_resp),
    .ring_in_node(ring_in_node),
    .ring_in_addr(ring_in_addr),
    .ring_in_write(ring_in_write),
    .ring_in_data(ring_in_data),
    .ring_in_status(ring_in_status),
    .ring_out_valid(ring_out_valid),
    .ring_out_resp(ring_out_resp),
    .ring_out_node(ring_out_node),
    .ring_out_addr(ring_out_addr),
    .ring_out_write(ring_out_write),
    .ring_out_data(ring_out_data),
    .ring_out_status(ring_out_status),
    .inner_out_valid(hop_valid[0]),
    .inner_out_resp(hop_resp[0]),
    .inner_out_node(hop_node[0]),
    .inner_out_addr(hop_addr[0]),
    .inner_out_write(hop_write[0]),
    .inner_out_data(hop_data[0]),
    .inner_out_status(hop_status[0]),
    .inner_in_valid(hop_valid[PORT_COUNT+1]),
    .inner_in_resp(hop_resp[PORT_COUNT+1]),
    .inner_in_node(hop_node[PORT_COUNT+1]),
    .inner_in_addr(hop_addr[PORT_COUNT+1]),
    .inner_in_write(hop_write[PORT_COUNT+1]),
    .inner_in_data(hop_data[PORT_COUNT+1]),
    .inner_in_status(hop_status[PORT_COUNT+1])
  );

endmodule
