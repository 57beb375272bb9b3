module llr_credit_pool (
  input  logic clock,
  input  logic reset_n,
  input  logic [llr_pkg::PORT_COUNT-1:0] cb_valid,
  input  logic [llr_pkg::PORT_COUNT-1:0][llr_pkg::VC_BITS-1:0] cb_vc,
  input  logic [llr_pkg::PORT_COUNT-1:0] req_valid,
  input  logic [llr_pkg::PORT_COUNT-1:0][llr_pkg::VC_BITS-1:0] req_vc,
  output logic [llr_pkg::PORT_COUNT-1:0] grant_valid,
  output logic [llr_pkg::PORT_COUNT-1:0][llr_pkg::VC_BITS-1:0] grant_vc,
  output logic [llr_pkg::PORT_COUNT-1:0] ret_valid,
  output logic [llr_pkg::PORT_COUNT-1:0][llr_pkg::VC_BITS-1:0] ret_vc,
  input  logic [7:0] loan_limit,
  output logic [llr_pkg::VC_COUNT-1:0][llr_pkg::CREDIT_BITS-1:0] free
);

  import llr_pkg::*;

  localparam int COUNT_BITS = $clog2(PORT_COUNT + 1);
  localparam int LOAN_BITS = $clog2(POOL_CREDITS + 1);

  function automatic logic [PORT_COUNT-1:0] lowest_port(input logic [PORT_COUNT-1:0] bits);
    logic [PORT_COUNT-1:0] lowest;
    for (int i = 0; i < PORT_COUNT; i++) begin
      lowest[i] = bits[i] && !(|(bits & PORT_COUNT'((1 << i) - 1)));
    end
    return lowest;
  endfunction

  function automatic logic [VC_COUNT-1:0] lowest_vc(input logic [VC_COUNT-1:0] bits);
    logic [VC_COUNT-1:0] lowest;
    for (int i = 0; i < VC_COUNT; i++) begin
      lowest[i] = bits[i] && !(|(bits & VC_COUNT'((1 << i) - 1)));
    end
    return lowest;
  endfunction

  function automatic logic [VC_BITS-1:0] vc_index(input logic [VC_COUNT-1:0] one_hot);
    logic [VC_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < VC_COUNT; i++) begin
      index = index | (one_hot[i] ? VC_BITS'(i) : VC_BITS'(0));
    end
    return index;
  endfunction

  // A balanced tree of adds, pairs first: a chain of one add a port was the pool's longest path
  // after placement. The tree needs a power-of-two port count (checked below).
  function automatic logic [COUNT_BITS-1:0] count_ones(input logic [PORT_COUNT-1:0] bits);
    logic [COUNT_BITS-1:0] sums [PORT_COUNT];
    for (int i = 0; i < PORT_COUNT; i++) begin
      sums[i] = COUNT_BITS'(bits[i]);
    end
    for (int width = PORT_COUNT; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        sums[i] = sums[2 * i] + sums[2 * i + 1];
      end
    end
    return sums[0];
  endfunction

  if ((PORT_COUNT & (PORT_COUNT - 1)) != 0) begin : gen_port_count_check
    $error("llr_credit_pool: count_ones needs a power-of-two PORT_COUNT");
  end

  logic [PORT_COUNT-1:0][VC_BITS-1:0] returned_vc;

  logic [7:0] limit;
  logic [7:0] limit_less_one;
  logic limit_zero;

  logic [VC_COUNT-1:0][PORT_COUNT-1:0] return_hit;
  logic [VC_COUNT-1:0][PORT_COUNT-1:0] holding;
  logic [VC_COUNT-1:0][PORT_COUNT-1:0] granted;
  logic [VC_COUNT-1:0][PORT_COUNT-1:0] deliver;

  // cb input register. Each return is decoded to its VC before the register, so that the
  // repayment and the grant paths start from a register bit, not from a compare.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      return_hit <= '0;
      returned_vc <= '0;
    end else begin
      for (int v = 0; v < VC_COUNT; v++) begin
        for (int p = 0; p < PORT_COUNT; p++) begin
          return_hit[v][p] <= cb_valid[p] && cb_vc[p] == VC_BITS'(v);
        end
      end
      returned_vc <= cb_vc;
    end
  end

  // A written limit reaches the grant two cycles later, through these registers and the
  // room flags, to keep the limit compare off the grant path.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      limit <= LOAN_LIMIT_RESET;
      limit_less_one <= LOAN_LIMIT_RESET - 8'd1;
      limit_zero <= LOAN_LIMIT_RESET == 8'd0;
    end else begin
      limit <= loan_limit;
      limit_less_one <= loan_limit - 8'd1;
      limit_zero <= loan_limit == 8'd0;
    end
  end

  for (genvar v = 0; v < VC_COUNT; v++) begin : gen_vc
    logic [PORT_COUNT-1:0] requested;
    logic [PORT_COUNT-1:0] room;
    logic [PORT_COUNT-1:0] after_last;
    logic [COUNT_BITS-1:0] repaid;
    logic [PORT_COUNT-1:0] request_hit;
    logic [PORT_COUNT-1:0] repay;
    logic [PORT_COUNT-1:0] eligible;
    logic [PORT_COUNT-1:0] later;
    logic [PORT_COUNT-1:0] first_later;
    logic [PORT_COUNT-1:0] first_any;
    logic use_later;
    logic [PORT_COUNT-1:0] grant;
    logic grant_any;

    // round-robin grant, both searches in parallel
    assign eligible = requested & room;
    assign later = eligible & after_last;
    assign first_later = lowest_port(later);
    assign first_any = lowest_port(eligible);
    assign use_later = |later;
    assign grant_any = |eligible && free[v] != '0;
    assign grant = {PORT_COUNT{grant_any}}
                 & (({PORT_COUNT{use_later}} & first_later) | ({PORT_COUNT{!use_later}} & first_any));

    for (genvar p = 0; p < PORT_COUNT; p++) begin : gen_port
      logic [LOAN_BITS-1:0] loans;
      logic raise;
      logic lower;
      logic keep;

      assign request_hit[p] = req_valid[p] && req_vc[p] == VC_BITS'(v);
      assign repay[p] = return_hit[v][p] && holding[v][p];
      assign raise = grant[p] && !repay[p];
      assign lower = repay[p] && !grant[p];
      assign keep = !raise && !lower;

      // The next count is an and-or of precomputed values, so that the late grant only
      // selects and synthesis cannot fold it into the adder's input.
      always_ff @(posedge clock) begin
        if (!reset_n) begin
          loans <= '0;
          holding[v][p] <= 1'b0;
          room[p] <= 1'b0;
        end else begin
          loans <= ({LOAN_BITS{raise}} & (loans + LOAN_BITS'(1)))
                 | ({LOAN_BITS{lower}} & (loans - LOAN_BITS'(1)))
                 | ({LOAN_BITS{keep}} & loans);
          holding[v][p] <= raise
                        || (lower && loans != LOAN_BITS'(1))
                        || (keep && holding[v][p]);
          room[p] <= (raise && !limit_zero && 8'(loans) < limit_less_one)
                  || (lower && 8'(loans) <= limit)
                  || (keep && 8'(loans) < limit);
        end
      end
    end

    // requests and round-robin position
    always_ff @(posedge clock) begin
      if (!reset_n) begin
        requested <= '0;
        after_last <= '0;
      end else begin
        requested <= (requested & ~grant) | request_hit;
        if (grant_any) begin
          after_last <= ~((grant << 1) - PORT_COUNT'(1));
        end
      end
    end

    // Repayments reach free one cycle after the loan count falls, to keep the popcount
    // and the add apart. A grant never sees more than free holds.
    always_ff @(posedge clock) begin
      if (!reset_n) begin
        repaid <= '0;
        free[v] <= CREDIT_BITS'(POOL_CREDITS);
      end else begin
        repaid <= count_ones(repay);
        if (grant_any) begin
          free[v] <= free[v] + CREDIT_BITS'(repaid) - 8'd1;
        end else begin
          free[v] <= free[v] + CREDIT_BITS'(repaid);
        end
      end
    end

    // grants wait for the port's lane
    always_ff @(posedge clock) begin
      if (!reset_n) begin
        granted[v] <= '0;
      end else begin
        granted[v] <= (granted[v] & ~deliver[v]) | grant;
      end
    end
  end

  // one grant a port each cycle, lowest vc first
  for (genvar p = 0; p < PORT_COUNT; p++) begin : gen_lane
    logic [VC_COUNT-1:0] waiting;
    logic [VC_COUNT-1:0] chosen;
    logic [VC_COUNT-1:0] stray;

    for (genvar v = 0; v < VC_COUNT; v++) begin : gen_vc_bit
      assign waiting[v] = granted[v][p];
      assign deliver[v][p] = chosen[v];
      assign stray[v] = return_hit[v][p] && !holding[v][p];
    end

    assign chosen = lowest_vc(waiting);

    // outputs to the tile
    always_ff @(posedge clock) begin
      if (!reset_n) begin
        grant_valid[p] <= 1'b0;
        grant_vc[p] <= '0;
        ret_valid[p] <= 1'b0;
        ret_vc[p] <= '0;
      end else begin
        grant_valid[p] <= |waiting;
        grant_vc[p] <= vc_index(chosen);
        ret_valid[p] <= |stray;
        ret_vc[p] <= returned_vc[p];
      end
    end
  end

endmodule
