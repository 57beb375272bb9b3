module llr_ring_node (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic in_valid,
  input  logic in_resp,
  input  logic [7:0] in_node,
  input  logic [7:0] in_addr,
  input  logic in_write,
  input  logic [31:0] in_data,
  input  logic [1:0] in_status,
  output logic out_valid,
  output logic out_resp,
  output logic [7:0] out_node,
  output logic [7:0] out_addr,
  output logic out_write,
  output logic [31:0] out_data,
  output logic [1:0] out_status,
  output logic reg_valid,
  output logic [7:0] reg_addr,
  output logic reg_write,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic [1:0] reg_status
);

  import llr_pkg::*;

  logic own;
  logic forward;
  logic refuse;
  logic accept;
  logic start;
  logic complete;
  logic abandon;
  logic send;

  logic busy;
  logic req;
  logic answered;
  logic [7:0] held_node;
  logic [7:0] held_addr;
  logic held_write;
  logic [31:0] held_data;
  logic [31:0] answer_data;
  logic [1:0] answer_status;

  logic ack_ring;
  logic core_rst_ring_n;
  logic core_in_reset;

  logic req_core;
  logic ack;
  logic [31:0] read_data;
  logic [1:0] read_status;

  // crossings into ring_clk
  llr_sync #(.STAGES(3), .RESET_VALUE(1'b0)) u_ack_sync (
    .clock(ring_clk),
    .reset_n(ring_rst_n),
    .data_in(ack),
    .data_out(ack_ring)
  );

  // the core side counts as in reset until the synchronizer has filled
  llr_sync #(.STAGES(3), .RESET_VALUE(1'b0)) u_core_reset_sync (
    .clock(ring_clk),
    .reset_n(ring_rst_n),
    .data_in(core_rst_n),
    .data_out(core_rst_ring_n)
  );

  assign core_in_reset = !core_rst_ring_n;

  // ring side decisions
  assign own = in_valid && !in_resp && in_node == '0;
  assign forward = in_valid && !own;
  assign refuse = own && (busy || core_in_reset);
  assign accept = own && !busy && !core_in_reset;
  assign start = busy && !req && !answered && !ack_ring && !core_in_reset;
  assign complete = req && ack_ring && !core_in_reset;
  assign abandon = busy && !answered && core_in_reset;
  assign send = answered && !in_valid;

  // handshake state
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      busy <= 1'b0;
      req <= 1'b0;
      answered <= 1'b0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
      end else if (send) begin
        busy <= 1'b0;
      end

      if (start) begin
        req <= 1'b1;
      end else if (complete || abandon) begin
        req <= 1'b0;
      end

      if (complete || abandon) begin
        answered <= 1'b1;
      end else if (send) begin
        answered <= 1'b0;
      end
    end
  end

  // The held request has no reset, so that a ring reset cannot change the address or data
  // while the core side may still strobe the access during its synchronizer delay.
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      held_node <= in_node;
      held_addr <= in_addr;
      held_write <= in_write;
      held_data <= in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (complete) begin
      answer_data <= read_data;
      answer_status <= read_status;
    end else if (abandon) begin
      answer_data <= '0;
      answer_status <= RING_RESET;
    end
  end

  // ring output, one register per hop
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_resp <= 1'b0;
      out_node <= '0;
      out_addr <= '0;
      out_write <= 1'b0;
      out_data <= '0;
      out_status <= '0;
    end else if (forward) begin
      out_valid <= 1'b1;
      out_resp <= in_resp;
      out_node <= in_resp ? in_node : in_node - 8'd1;
      out_addr <= in_addr;
      out_write <= in_write;
      out_data <= in_data;
      out_status <= in_status;
    end else if (refuse) begin
      out_valid <= 1'b1;
      out_resp <= 1'b1;
      out_node <= in_node;
      out_addr <= in_addr;
      out_write <= in_write;
      out_data <= '0;
      out_status <= core_in_reset ? RING_RESET : RING_BUSY;
    end else if (send) begin
      out_valid <= 1'b1;
      out_resp <= 1'b1;
      out_node <= held_node;
      out_addr <= held_addr;
      out_write <= held_write;
      out_data <= answer_data;
      out_status <= answer_status;
    end else begin
      out_valid <= 1'b0;
      out_resp <= 1'b0;
      out_node <= '0;
      out_addr <= '0;
      out_write <= 1'b0;
      out_data <= '0;
      out_status <= '0;
    end
  end

  // crossing into core_clk
  llr_sync #(.STAGES(3), .RESET_VALUE(1'b0)) u_req_sync (
    .clock(core_clk),
    .reset_n(core_rst_n),
    .data_in(req),
    .data_out(req_core)
  );

  // core side access
  assign reg_valid = req_core && !ack && core_rst_n;
  assign reg_addr = held_addr;
  assign reg_write = held_write;
  assign reg_wdata = held_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ack <= 1'b0;
    end else if (reg_valid) begin
      ack <= 1'b1;
    end else if (!req_core) begin
      ack <= 1'b0;
    end
  end

  // The answer has no reset, so that it stays stable through a core reset while the ring
  // side may still sample it on an acknowledge that has not yet fallen.
  always_ff @(posedge core_clk) begin
    if (reg_valid) begin
      read_data <= reg_rdata;
      read_status <= reg_status;
    end
  end

endmodule
