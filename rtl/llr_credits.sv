module llr_credits
  import llr_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  input  logic pool_grant_valid,
  input  logic [VC_BITS-1:0] pool_grant_vc,
  input  logic pool_ret_valid,
  input  logic [VC_BITS-1:0] pool_ret_vc,
  output logic pool_req_valid,
  output logic [VC_BITS-1:0] pool_req_vc,

  input  logic commit_event,
  input  logic dropped_event,
  input  logic [VC_BITS-1:0] flit_vc,

  input  logic loans_enabled,
  input  logic [CREDIT_BITS-1:0] loan_threshold,

  input  logic [VC_COUNT-1:0] committed_write,
  input  logic [VC_COUNT-1:0] dropped_write,
  input  logic [31:0] write_data,

  output logic [VC_COUNT-1:0] held_empty,
  output logic export_valid,
  output logic [VC_BITS-1:0] export_vc,
  output logic [EXPORT_COUNT_BITS-1:0] export_count,

  output logic [VC_COUNT-1:0][CREDIT_BITS-1:0] held,
  output logic [VC_COUNT-1:0][CREDIT_BITS-1:0] pending,
  output logic [VC_COUNT-1:0][31:0] committed_count,
  output logic [VC_COUNT-1:0][31:0] dropped_count
);

  localparam logic [EXPORT_COUNT_BITS-1:0] EXPORT_MAX = '1;

  // pool input register
  logic grant_valid;
  logic [VC_BITS-1:0] grant_vc;
  logic ret_valid;
  logic [VC_BITS-1:0] ret_vc;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      grant_valid <= 1'b0;
      grant_vc <= '0;
      ret_valid <= 1'b0;
      ret_vc <= '0;
    end else begin
      grant_valid <= pool_grant_valid;
      grant_vc <= pool_grant_vc;
      ret_valid <= pool_ret_valid;
      ret_vc <= pool_ret_vc;
    end
  end

  // per-vc events
  logic [VC_COUNT-1:0] grant_hit;
  logic [VC_COUNT-1:0] ret_hit;
  logic [VC_COUNT-1:0] commit_hit;
  logic [VC_COUNT-1:0] dropped_hit;
  logic [VC_COUNT-1:0][1:0] arrivals;
  logic [VC_COUNT-1:0][EXPORT_COUNT_BITS-1:0] available;

  for (genvar v = 0; v < VC_COUNT; v++) begin : event_decode
    assign grant_hit[v] = grant_valid & (grant_vc == VC_BITS'(v));
    assign ret_hit[v] = ret_valid & (ret_vc == VC_BITS'(v));
    assign commit_hit[v] = commit_event & (flit_vc == VC_BITS'(v));
    assign dropped_hit[v] = dropped_event & (flit_vc == VC_BITS'(v));
    assign arrivals[v] = {1'b0, grant_hit[v]} + {1'b0, ret_hit[v]};
    assign held_empty[v] = held[v] == '0;
    assign available[v] = (pending[v] > CREDIT_BITS'(EXPORT_MAX)) ? EXPORT_MAX : pending[v][EXPORT_COUNT_BITS-1:0];
  end

  // export round robin
  // waiting (pending not 0) and the pointer's thermometer mask are registers, to keep the
  // zero detect and the pointer compare off the path into the counters
  logic [VC_COUNT-1:0] waiting;
  logic [VC_COUNT-1:0] from_pointer;
  logic [VC_COUNT-1:0] waiting_ahead;
  logic [VC_COUNT-1:0] first_ahead;
  logic [VC_COUNT-1:0] first_waiting;
  logic [VC_COUNT-1:0] export_select;
  logic [VC_COUNT-1:0] after_select;

  assign waiting_ahead = waiting & from_pointer;

  always_comb begin
    logic seen_ahead;
    logic seen_waiting;
    seen_ahead = 1'b0;
    seen_waiting = 1'b0;
    for (int v = 0; v < VC_COUNT; v++) begin
      first_ahead[v] = waiting_ahead[v] & ~seen_ahead;
      first_waiting[v] = waiting[v] & ~seen_waiting;
      seen_ahead |= waiting_ahead[v];
      seen_waiting |= waiting[v];
    end
  end

  assign export_select = (waiting_ahead != '0) ? first_ahead : first_waiting;
  assign export_valid = waiting != '0;

  always_comb begin
    logic seen;
    seen = 1'b0;
    export_vc = '0;
    export_count = '0;
    for (int v = 0; v < VC_COUNT; v++) begin
      after_select[v] = seen;
      seen |= export_select[v];
      export_vc |= export_select[v] ? VC_BITS'(v) : '0;
      export_count |= export_select[v] ? available[v] : '0;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      from_pointer <= '1;
    end else if (export_valid) begin
      from_pointer <= after_select;
    end
  end

  // held, pending and their sum
  // both outcomes of an export are formed per vc, so the round robin only drives the final select
  logic [VC_COUNT-1:0][CREDIT_BITS-1:0] total;

  for (genvar v = 0; v < VC_COUNT; v++) begin : counter
    logic [CREDIT_BITS-1:0] pending_kept;
    logic [CREDIT_BITS-1:0] pending_spent;
    logic [CREDIT_BITS-1:0] held_kept;
    logic [CREDIT_BITS-1:0] held_spent;

    assign pending_kept = pending[v] + CREDIT_BITS'(arrivals[v]);
    assign pending_spent = pending[v] - CREDIT_BITS'(available[v]) + CREDIT_BITS'(arrivals[v]);
    assign held_kept = held[v] - CREDIT_BITS'(commit_hit[v]);
    assign held_spent = held[v] + CREDIT_BITS'(available[v]) - CREDIT_BITS'(commit_hit[v]);

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        pending[v] <= CREDIT_BITS'(PRIVATE_CREDITS);
        waiting[v] <= PRIVATE_CREDITS != 0;
        held[v] <= '0;
        total[v] <= CREDIT_BITS'(PRIVATE_CREDITS);
      end else begin
        pending[v] <= export_select[v] ? pending_spent : pending_kept;
        waiting[v] <= export_select[v] ? pending_spent != '0 : pending_kept != '0;
        held[v] <= export_select[v] ? held_spent : held_kept;
        total[v] <= total[v] + CREDIT_BITS'(arrivals[v]) - CREDIT_BITS'(commit_hit[v]);
      end
    end
  end

  // loan requests
  logic [VC_COUNT-1:0] outstanding;
  logic [VC_COUNT-1:0] candidate;
  logic [VC_COUNT-1:0] request;
  logic [VC_BITS-1:0] request_vc;

  for (genvar v = 0; v < VC_COUNT; v++) begin : loan
    assign candidate[v] = loans_enabled & (total[v] < loan_threshold) & ~outstanding[v];
  end

  always_comb begin
    logic found;
    found = 1'b0;
    request = '0;
    request_vc = '0;
    for (int v = 0; v < VC_COUNT; v++) begin
      if (!found && candidate[v]) begin
        found = 1'b1;
        request[v] = 1'b1;
        request_vc = VC_BITS'(v);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      outstanding <= '0;
      pool_req_valid <= 1'b0;
      pool_req_vc <= '0;
    end else begin
      outstanding <= (outstanding & ~grant_hit) | request;
      pool_req_valid <= request != '0;
      pool_req_vc <= request_vc;
    end
  end

  // committed and dropped flits, a write wins over an event
  for (genvar v = 0; v < VC_COUNT; v++) begin : flit_counter
    always_ff @(posedge clock) begin
      if (!reset_n) begin
        committed_count[v] <= '0;
        dropped_count[v] <= '0;
      end else begin
        if (committed_write[v]) begin
          committed_count[v] <= write_data;
        end else if (commit_hit[v]) begin
          committed_count[v] <= committed_count[v] + 1'b1;
        end
        if (dropped_write[v]) begin
          dropped_count[v] <= write_data;
        end else if (dropped_hit[v]) begin
          dropped_count[v] <= dropped_count[v] + 1'b1;
        end
      end
    end
  end

endmodule
