module llr_tile_regs
  import llr_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  input  logic reg_valid,
  input  logic [RING_ADDR_BITS-1:0] reg_addr,
  input  logic reg_write,
  input  logic [RING_DATA_BITS-1:0] reg_wdata,
  output logic [RING_DATA_BITS-1:0] reg_rdata,
  output logic [1:0] reg_status,

  input  logic crc_error_event,
  input  logic seq_error_event,
  input  logic duplicate_event,
  input  logic framing_error_event,
  input  logic port_error_event,
  input  logic replay_event,
  input  logic control_event,

  input  logic [SEQ_BITS-1:0] expected,
  input  logic [SEQ_BITS-1:0] ack_seq,
  input  logic replay_wait,
  input  logic [VC_COUNT-1:0][CREDIT_BITS-1:0] held,
  input  logic [VC_COUNT-1:0][CREDIT_BITS-1:0] pending,
  input  logic [VC_COUNT-1:0][31:0] committed_count,
  input  logic [VC_COUNT-1:0][31:0] dropped_count,

  output logic loans_enabled,
  output logic [15:0] replay_timeout,
  output logic [CREDIT_BITS-1:0] loan_threshold,
  output logic [VC_COUNT-1:0] committed_write,
  output logic [VC_COUNT-1:0] dropped_write
);

  localparam int PORT_COUNTERS = 7;

  logic write;
  logic [4:0] vc_index;
  logic committed_window;
  logic dropped_window;
  logic credits_window;

  assign write = reg_valid & reg_write;
  assign vc_index = reg_addr[4:0];
  assign committed_window = reg_addr[7:5] == REG_COMMITTED_BASE[7:5];
  assign dropped_window = reg_addr[7:5] == REG_DROPPED_BASE[7:5];
  assign credits_window = reg_addr[7:5] == REG_CREDITS_BASE[7:5];

  // control registers
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      loans_enabled <= 1'b1;
      replay_timeout <= REPLAY_TIMEOUT_RESET;
      loan_threshold <= LOAN_THRESHOLD_RESET;
    end else if (write) begin
      if (reg_addr == REG_CONTROL) begin
        loans_enabled <= reg_wdata[0];
      end
      if (reg_addr == REG_REPLAY_TIMEOUT) begin
        replay_timeout <= reg_wdata[15:0];
      end
      if (reg_addr == REG_LOAN_THRESHOLD) begin
        loan_threshold <= reg_wdata[CREDIT_BITS-1:0];
      end
    end
  end

  // port counters, a write wins over an event
  logic [PORT_COUNTERS-1:0] port_event;
  logic [PORT_COUNTERS-1:0][31:0] port_count;

  assign port_event = {
    control_event,
    replay_event,
    port_error_event,
    framing_error_event,
    duplicate_event,
    seq_error_event,
    crc_error_event
  };

  for (genvar i = 0; i < PORT_COUNTERS; i++) begin : port_counter
    logic hit;

    assign hit = write & (reg_addr == REG_CRC_ERRORS + 8'(i));

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        port_count[i] <= '0;
      end else if (hit) begin
        port_count[i] <= reg_wdata;
      end else if (port_event[i]) begin
        port_count[i] <= port_count[i] + 1'b1;
      end
    end
  end

  for (genvar v = 0; v < VC_COUNT; v++) begin : vc_write
    assign committed_write[v] = write & committed_window & (vc_index == 5'(v));
    assign dropped_write[v] = write & dropped_window & (vc_index == 5'(v));
  end

  // read
  logic known;

  always_comb begin
    known = 1'b1;
    reg_rdata = '0;
    case (reg_addr)
      REG_TILE_ID: reg_rdata = {16'd0, DESIGN_VERSION, 8'(VC_COUNT)};
      REG_CONTROL: reg_rdata = {31'd0, loans_enabled};
      REG_REPLAY_TIMEOUT: reg_rdata = {16'd0, replay_timeout};
      REG_LOAN_THRESHOLD: reg_rdata = {{(RING_DATA_BITS - CREDIT_BITS){1'b0}}, loan_threshold};
      REG_SEQ_STATUS: reg_rdata = {7'd0, replay_wait, ack_seq, expected};
      default: begin
        known = 1'b0;
        for (int i = 0; i < PORT_COUNTERS; i++) begin
          if (reg_addr == REG_CRC_ERRORS + 8'(i)) begin
            known = 1'b1;
            reg_rdata = port_count[i];
          end
        end
        for (int v = 0; v < VC_COUNT; v++) begin
          if (vc_index == 5'(v)) begin
            if (committed_window) begin
              known = 1'b1;
              reg_rdata = committed_count[v];
            end
            if (dropped_window) begin
              known = 1'b1;
              reg_rdata = dropped_count[v];
            end
            if (credits_window) begin
              known = 1'b1;
              reg_rdata = {16'd0, pending[v], held[v]};
            end
          end
        end
      end
    endcase
  end

  assign reg_status = known ? RING_OK : RING_NO_REGISTER;

endmodule
