`timescale 1ns/1ps

module llr_reset_x_tb;

  import llr_pkg::*;

  localparam int PORTS = PORT_COUNT;
  localparam real CORE_HALF_NS = 0.470588;
  localparam real RING_HALF_NS = 2.0;
  localparam real RING_PHASE_NS = 1.3;
  localparam int MAX_REPORTS = 20;

  // A reset length of 0 leaves that reset high from the start.
  real core_reset_ns = 80.0;
  real ring_reset_ns = 80.0;
  int check_cycles = 1000;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;

  initial begin
    forever #(CORE_HALF_NS) core_clk = ~core_clk;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // dut
  logic [PORTS-1:0] fec_valid;
  logic [PORTS-1:0][WORD_BITS-1:0] fec_data;
  logic [PORTS-1:0][SIDE_BITS-1:0] fec_side;
  logic [PORTS-1:0] xbar_valid;
  logic [PORTS-1:0][WORD_BITS-1:0] xbar_data;
  logic [PORTS-1:0][VC_BITS-1:0] xbar_vc;
  logic [PORTS-1:0] xbar_first;
  logic [PORTS-1:0] xbar_last;
  logic [PORTS-1:0] xbar_commit;
  logic [PORTS-1:0] xbar_drop;
  logic [PORTS-1:0] egr_in_valid;
  logic [PORTS-1:0][EGRESS_BITS-1:0] egr_in_data;
  logic [PORTS-1:0] egr_out_valid;
  logic [PORTS-1:0][EGRESS_BITS-1:0] egr_out_data;
  logic [PORTS-1:0] tx_ack_valid;
  logic [PORTS-1:0][SEQ_BITS-1:0] tx_ack_seq;
  logic [PORTS-1:0] tx_replay_valid;
  logic [PORTS-1:0][SEQ_BITS-1:0] tx_replay_seq;
  logic [PORTS-1:0] tx_credit_valid;
  logic [PORTS-1:0][VC_BITS-1:0] tx_credit_vc;
  logic [PORTS-1:0][EXPORT_COUNT_BITS-1:0] tx_credit_count;
  logic [PORTS-1:0] tx_peer_valid;
  logic [PORTS-1:0][SEQ_BITS-1:0] tx_peer_ack_seq;
  logic [PORTS-1:0] tx_peer_replay;
  logic [PORTS-1:0][SEQ_BITS-1:0] tx_peer_replay_seq;
  logic [PORTS-1:0] tx_peer_credit_valid;
  logic [PORTS-1:0][VC_BITS-1:0] tx_peer_credit_vc;
  logic [PORTS-1:0][CREDIT_TOTAL_BITS-1:0] tx_peer_credit_total;
  logic [PORTS-1:0] cb_valid;
  logic [PORTS-1:0][VC_BITS-1:0] cb_vc;
  logic ring_in_valid;
  logic ring_in_resp;
  logic [RING_NODE_BITS-1:0] ring_in_node;
  logic [RING_ADDR_BITS-1:0] ring_in_addr;
  logic ring_in_write;
  logic [RING_DATA_BITS-1:0] ring_in_data;
  logic [1:0] ring_in_status;
  logic ring_out_valid;
  logic ring_out_resp;
  logic [RING_NODE_BITS-1:0] ring_out_node;
  logic [RING_ADDR_BITS-1:0] ring_out_addr;
  logic ring_out_write;
  logic [RING_DATA_BITS-1:0] ring_out_data;
  logic [1:0] ring_out_status;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  llr_top dut (.*);

  // idle inputs
  // Every data field that a low valid qualifies is driven unknown, so that no idle payload can hide
  // a control output that depends on it.
  initial begin
    fec_valid = '0;
    fec_data = 'x;
    fec_side = 'x;
    egr_in_valid = '0;
    egr_in_data = 'x;
    cb_valid = '0;
    cb_vc = 'x;
    ring_in_valid = 1'b0;
    ring_in_resp = 1'bx;
    ring_in_node = 'x;
    ring_in_addr = 'x;
    ring_in_write = 1'bx;
    ring_in_data = 'x;
    ring_in_status = 'x;
    scan_en = 1'b0;
    scan_in = 'x;
  end

  // checks
  int errors = 0;
  int core_checks = 0;
  int ring_checks = 0;
  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;

  task automatic report(input string name, input int port, input logic [EGRESS_BITS-1:0] value);
    errors++;
    if (errors <= MAX_REPORTS) begin
      if (port >= 0) begin
        $display("RESET X: %t: %s[%0d] is unknown (%0h)", $realtime, name, port, value);
      end else begin
        $display("RESET X: %t: %s is unknown (%0h)", $realtime, name, value);
      end
    end
  endtask

  // Control outputs must be known in every cycle. A data field may be unknown only while the valid
  // that qualifies it is low.
  task automatic control(input string name, input int port, input logic [EGRESS_BITS-1:0] value);
    if ($isunknown(value)) report(name, port, value);
  endtask

  task automatic data(input string name, input int port, input logic valid, input logic [EGRESS_BITS-1:0] value);
    if (valid === 1'b1 && $isunknown(value)) report(name, port, value);
  endtask

  always @(negedge core_clk) begin
    if (core_checking) begin
      core_checks++;
      for (int p = 0; p < PORTS; p++) begin
        control("xbar_valid", p, xbar_valid[p]);
        control("xbar_first", p, xbar_first[p]);
        control("xbar_last", p, xbar_last[p]);
        control("xbar_commit", p, xbar_commit[p]);
        control("xbar_drop", p, xbar_drop[p]);
        control("egr_out_valid", p, egr_out_valid[p]);
        control("tx_ack_valid", p, tx_ack_valid[p]);
        control("tx_ack_seq", p, tx_ack_seq[p]);
        control("tx_replay_valid", p, tx_replay_valid[p]);
        control("tx_credit_valid", p, tx_credit_valid[p]);
        control("tx_peer_valid", p, tx_peer_valid[p]);
        control("tx_peer_replay", p, tx_peer_replay[p]);
        control("tx_peer_credit_valid", p, tx_peer_credit_valid[p]);

        data("xbar_data", p, xbar_valid[p], xbar_data[p]);
        data("xbar_vc", p, xbar_valid[p], xbar_vc[p]);
        data("egr_out_data", p, egr_out_valid[p], egr_out_data[p]);
        data("tx_replay_seq", p, tx_replay_valid[p], tx_replay_seq[p]);
        data("tx_credit_vc", p, tx_credit_valid[p], tx_credit_vc[p]);
        data("tx_credit_count", p, tx_credit_valid[p], tx_credit_count[p]);
        data("tx_peer_ack_seq", p, tx_peer_valid[p], tx_peer_ack_seq[p]);
        data("tx_peer_replay_seq", p, tx_peer_valid[p], tx_peer_replay_seq[p]);
        data("tx_peer_credit_vc", p, tx_peer_valid[p], tx_peer_credit_vc[p]);
        data("tx_peer_credit_total", p, tx_peer_valid[p], tx_peer_credit_total[p]);
      end
      control("scan_out", -1, scan_out);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_checks++;
      control("ring_out_valid", -1, ring_out_valid);
      control("ring_out_resp", -1, ring_out_resp);
      control("ring_out_write", -1, ring_out_write);
      control("ring_out_status", -1, ring_out_status);
      data("ring_out_node", -1, ring_out_valid, ring_out_node);
      data("ring_out_addr", -1, ring_out_valid, ring_out_addr);
      data("ring_out_data", -1, ring_out_valid, ring_out_data);
    end
  end

  // reset sequence
  // Each domain's outputs are judged from the release of its own reset at the pins, and from the
  // start where that reset is never asserted.
  initial begin
    void'($value$plusargs("core_reset_ns=%f", core_reset_ns));
    void'($value$plusargs("ring_reset_ns=%f", ring_reset_ns));
    void'($value$plusargs("cycles=%d", check_cycles));
    $timeformat(-9, 3, " ns", 0);
    $display("RESET X: core reset %0.1f ns, ring reset %0.1f ns", core_reset_ns, ring_reset_ns);

    core_rst_n = core_reset_ns > 0.0 ? 1'b0 : 1'b1;
    ring_rst_n = ring_reset_ns > 0.0 ? 1'b0 : 1'b1;
    if (core_reset_ns <= 0.0) core_checking = 1'b1;
    if (ring_reset_ns <= 0.0) ring_checking = 1'b1;
    fork
      if (core_reset_ns > 0.0) begin
        #(core_reset_ns);
        core_rst_n = 1'b1;
        core_checking = 1'b1;
      end
      if (ring_reset_ns > 0.0) begin
        #(ring_reset_ns);
        ring_rst_n = 1'b1;
        ring_checking = 1'b1;
      end
    join

    repeat (check_cycles) @(posedge core_clk);
    @(negedge core_clk);
    #(0.1);
    if (errors == 0 && core_checks > 0 && ring_checks > 0) begin
      $display("RESET X PASS: %0d core and %0d ring cycles checked", core_checks, ring_checks);
    end else begin
      $display("RESET X FAIL: %0d unknown values in %0d core and %0d ring cycles",
               errors, core_checks, ring_checks);
    end
    $finish;
  end

endmodule
