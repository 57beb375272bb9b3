module llr_ring_ctrl (
  input  logic clock,
  input  logic reset_n,
  input  logic ring_in_valid,
  input  logic ring_in_resp,
  input  logic [7:0] ring_in_node,
  input  logic [7:0] ring_in_addr,
  input  logic ring_in_write,
  input  logic [31:0] ring_in_data,
  input  logic [1:0] ring_in_status,
  output logic ring_out_valid,
  output logic ring_out_resp,
  output logic [7:0] ring_out_node,
  output logic [7:0] ring_out_addr,
  output logic ring_out_write,
  output logic [31:0] ring_out_data,
  output logic [1:0] ring_out_status,
  output logic inner_out_valid,
  output logic inner_out_resp,
  output logic [7:0] inner_out_node,
  output logic [7:0] inner_out_addr,
  output logic inner_out_write,
  output logic [31:0] inner_out_data,
  output logic [1:0] inner_out_status,
  input  logic inner_in_valid,
  input  logic inner_in_resp,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0] inner_in_node,
  input  logic [7:0] inner_in_addr,
  input  logic inner_in_write,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] inner_in_data,
  input  logic [1:0] inner_in_status
);

  import llr_pkg::*;

  logic own;
  logic pass;
  logic local_unit;
  logic accept;
  logic refuse;
  logic [1:0] refuse_status;
  logic finish;
  logic send_result;

  logic busy;
  logic result_ready;
  logic [7:0] held_node;
  logic [7:0] held_addr;
  logic held_write;
  logic [31:0] result_data;
  logic [1:0] result_status;

  // outer ring decisions
  assign own = ring_in_valid && !ring_in_resp && ring_in_node[7:4] == 4'd0;
  assign pass = ring_in_valid && !own;
  assign local_unit = ring_in_node[3:0] <= 4'(RING_TOP_UNIT);
  assign accept = own && local_unit && !busy;
  assign refuse = own && !accept;
  assign refuse_status = local_unit ? RING_BUSY : RING_NO_REGISTER;
  assign finish = inner_in_valid && busy && !result_ready;
  assign send_result = result_ready && !ring_in_valid;

  // access in service
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      busy <= 1'b0;
      result_ready <= 1'b0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
      end else if (send_result) begin
        busy <= 1'b0;
      end

      if (finish) begin
        result_ready <= 1'b1;
      end else if (send_result) begin
        result_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (accept) begin
      held_node <= ring_in_node;
      held_addr <= ring_in_addr;
      held_write <= ring_in_write;
    end
  end

  // a request that comes back round the inner ring unanswered has no register
  always_ff @(posedge clock) begin
    if (finish) begin
      result_data <= inner_in_data;
      result_status <= inner_in_resp ? inner_in_status : RING_NO_REGISTER;
    end
  end

  // inner ring output
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      inner_out_valid <= 1'b0;
      inner_out_resp <= 1'b0;
      inner_out_node <= '0;
      inner_out_addr <= '0;
      inner_out_write <= 1'b0;
      inner_out_data <= '0;
      inner_out_status <= '0;
    end else begin
      inner_out_valid <= accept;
      inner_out_resp <= 1'b0;
      inner_out_node <= {4'd0, ring_in_node[3:0]};
      inner_out_addr <= ring_in_addr;
      inner_out_write <= ring_in_write;
      inner_out_data <= ring_in_data;
      inner_out_status <= RING_OK;
    end
  end

  // outer ring output, one register per hop
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_resp <= 1'b0;
      ring_out_node <= '0;
      ring_out_addr <= '0;
      ring_out_write <= 1'b0;
      ring_out_data <= '0;
      ring_out_status <= '0;
    end else if (pass) begin
      ring_out_valid <= 1'b1;
      ring_out_resp <= ring_in_resp;
      ring_out_node <= ring_in_resp ? ring_in_node : {ring_in_node[7:4] - 4'd1, ring_in_node[3:0]};
      ring_out_addr <= ring_in_addr;
      ring_out_write <= ring_in_write;
      ring_out_data <= ring_in_data;
      ring_out_status <= ring_in_status;
    end else if (refuse) begin
      ring_out_valid <= 1'b1;
      ring_out_resp <= 1'b1;
      ring_out_node <= ring_in_node;
      ring_out_addr <= ring_in_addr;
      ring_out_write <= ring_in_write;
      ring_out_data <= '0;
      ring_out_status <= refuse_status;
    end else if (send_result) begin
      ring_out_valid <= 1'b1;
      ring_out_resp <= 1'b1;
      ring_out_node <= held_node;
      ring_out_addr <= held_addr;
      ring_out_write <= held_write;
      ring_out_data <= result_data;
      ring_out_status <= result_status;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_resp <= 1'b0;
      ring_out_node <= '0;
      ring_out_addr <= '0;
      ring_out_write <= 1'b0;
      ring_out_data <= '0;
      ring_out_status <= '0;
    end
  end

endmodule
