`timescale 1ns/1ps

module llr_top_tb;

  import llr_pkg::*;
  import llr_bench_pkg::*;

  localparam int PORTS = PORT_COUNT;
  localparam int DEPTH = 16;
  localparam int XBAR_LATENCY = 6;
  localparam int TX_LATENCY = 5;
  localparam int EGRESS_LATENCY = 2;
  // Outputs are not judged this many cycles after a reset edge, because the contract bounds the synchronizers
  // and reset pipelines only by the minimum reset length.
  localparam int RESET_SETTLE = 16;
  localparam int EGRESS_SETTLE = 18;
  localparam int RING_SETTLE = 12;
  localparam int TIMER_TOLERANCE = 2;
  localparam int REPLAY_BUFFER = 32;
  localparam int MAX_UNACKNOWLEDGED = 2048;
  localparam int REVERSE_INTERVAL = 4;
  localparam int ACK_TIMEOUT = 2000;
  localparam int ALIGN_STALE = 100;
  localparam int CREDIT_CEILING = PRIVATE_CREDITS * PORTS + POOL_CREDITS;
  localparam int MAX_ERRORS = 20;
  localparam real MIN_RESET_NS = 80.0;
  localparam real RING_HALF_NS = 2.0;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real period_ns = 0.941176;
  realtime core_half;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941176;
    core_half = period_ns / 2.0;
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    #1.3;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  int cycle = 0;
  int ring_cycle = 0;

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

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

  llr_top dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .fec_valid(fec_valid),
    .fec_data(fec_data),
    .fec_side(fec_side),
    .xbar_valid(xbar_valid),
    .xbar_data(xbar_data),
    .xbar_vc(xbar_vc),
    .xbar_first(xbar_first),
    .xbar_last(xbar_last),
    .xbar_commit(xbar_commit),
    .xbar_drop(xbar_drop),
    .egr_in_valid(egr_in_valid),
    .egr_in_data(egr_in_data),
    .egr_out_valid(egr_out_valid),
    .egr_out_data(egr_out_data),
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
    .tx_peer_credit_total(tx_peer_credit_total),
    .cb_valid(cb_valid),
    .cb_vc(cb_vc),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  bit trace = 1'b0;
  int trace_port = -1;
  int seed = 1;
  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (error_count == MAX_ERRORS) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  // random numbers
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random64() % 64'(high - low + 1));
  endfunction

  function automatic bit chance(input int per_mille);
    return per_mille > 0 && random_range(0, 999) < per_mille;
  endfunction

  function automatic logic [WORD_BITS-1:0] random_word();
    logic [WORD_BITS-1:0] word;
    for (int index = 0; index < WORD_BITS / 64; index++)
      word[64*index +: 64] = random64();
    return word;
  endfunction

  function automatic flit_t random_flit();
    flit_t flit;
    for (int index = 0; index < 4; index++)
      flit[WORD_BITS*index +: WORD_BITS] = random_word();
    return flit;
  endfunction

  // core reset state, seen from the bench
  typedef enum int {JUDGE_OFF, JUDGE_QUIET, JUDGE_ON} judge_t;
  judge_t core_judge = JUDGE_OFF;
  int core_assert_cycle = 0;
  int core_release_cycle = 0;
  int egress_relaxed_until = 0;

  // partner transmitter
  typedef enum int {PARTNER_RUN, PARTNER_GARBAGE, PARTNER_FRAMING} partner_mode_t;
  typedef enum int {EGRESS_IDLE, EGRESS_RANDOM, EGRESS_FULL, EGRESS_INVERT} egress_mode_t;

  typedef struct packed {
    logic no_credit;
    logic [3:0] vc;
    logic [11:0] seq;
    flit_t body;
  } sent_t;

  // reverse flit of the port's own transmit block, as the partner receives it
  typedef struct packed {
    int due;
    logic [11:0] ack;
    logic replay;
    logic [11:0] replay_seq;
    logic [3:0] credit_vc;
    logic [7:0] credit_total;
  } reverse_t;

  typedef enum int {
    INJECT_CRC, INJECT_HEADER_VC, INJECT_HEADER_SEQ, INJECT_HEADER_ACK, INJECT_HEADER_ANY,
    INJECT_UNCORRECTABLE, INJECT_EARLY, INJECT_LOSE,
    INJECT_STRAY, INJECT_DUPLICATE, INJECT_CONTROL, INJECT_CONTROL_BAD, INJECT_VC_RANGE,
    INJECT_NO_CREDIT, INJECT_AHEAD_EDGE, INJECT_BEHIND_EDGE, INJECT_RESERVED,
    INJECT_DROP_REPLAY, INJECT_CORRUPT_REPLAY, INJECT_ALIGN_REPLAY
  } inject_kind_t;

  typedef struct packed {
    int kind;
    int argument;
  } injection_t;

  partner_mode_t partner_mode [PORTS];
  bit partner_new [PORTS];
  int partner_budget [PORTS];
  int partner_gap [PORTS];
  int partner_control [PORTS];
  logic [15:0] partner_vc_mask [PORTS];
  bit partner_side_noise [PORTS];
  bit partner_virus [PORTS];
  int partner_phase [PORTS];
  bit partner_skip [PORTS];
  bit partner_ready [PORTS];
  bit framing_end [PORTS];
  int reverse_delay [PORTS];
  int ack_timeout [PORTS];

  sent_t replay_buffer [PORTS][$];
  sent_t sent_log [PORTS][$];
  int resend_index [PORTS];
  logic [11:0] next_seq [PORTS];
  int avail [PORTS][16];
  int vc_pointer [PORTS];
  injection_t injections [PORTS][$];
  int drop_replays [PORTS];
  bit align_armed [PORTS];
  int align_offset [PORTS];
  bit corrupt_replay [PORTS];
  int transmissions [PORTS];
  int echo_after [PORTS];
  int echo_distance [PORTS];
  bit echo_due [PORTS];
  logic [11:0] vanish_seq [PORTS];
  int vanish_count [PORTS];

  // partner's view of the reverse flits
  logic [11:0] partner_acked [PORTS];
  logic [7:0] partner_total [PORTS][16];
  int ack_progress [PORTS];
  int ack_timeouts [PORTS];
  int stale_requests [PORTS];
  int coincidences [PORTS];
  bit deferred_valid [PORTS];
  int deferred_due [PORTS];
  logic [11:0] deferred_seq [PORTS];

  // own transmit block
  reverse_t reverse_link [PORTS][$];
  logic [11:0] reverse_ack [PORTS];
  bit reverse_replay [PORTS];
  logic [11:0] reverse_replay_seq [PORTS];
  logic [7:0] reverse_total [PORTS][16];
  logic [7:0] reverse_sent_total [PORTS][16];
  int reverse_turn [PORTS];
  int lose_total_vc [PORTS];
  int lost_totals [PORTS];

  flit_t tx_flit [PORTS];
  logic [3:0] tx_uncorrectable [PORTS];
  logic [3:0] tx_start [PORTS];
  int tx_length [PORTS];
  int tx_index [PORTS];

  // receiver model
  bit rx_open [PORTS];
  int rx_position [PORTS];
  flit_t rx_flit [PORTS];
  bit rx_uncorrectable [PORTS];
  logic [3:0] rx_vc [PORTS];
  logic [11:0] rx_expected [PORTS];
  bit rx_wait [PORTS];
  logic [11:0] rx_ack [PORTS];
  int held [PORTS][16];
  int timeout [PORTS];
  bit rx_sync [PORTS];
  int sync_slack [PORTS];

  // model counters
  int count_crc [PORTS];
  int count_seq [PORTS];
  int count_duplicate [PORTS];
  int count_framing [PORTS];
  int count_port [PORTS];
  int count_replay [PORTS];
  int count_control [PORTS];
  int count_committed [PORTS][16];
  int count_dropped [PORTS][16];

  // expected outputs by cycle
  bit xbar_expect_valid [PORTS][DEPTH];
  logic [WORD_BITS-1:0] xbar_expect_data [PORTS][DEPTH];
  logic [3:0] xbar_expect_vc [PORTS][DEPTH];
  logic [3:0] xbar_expect_flags [PORTS][DEPTH];
  bit egress_expect_valid [PORTS][DEPTH];
  logic [EGRESS_BITS-1:0] egress_expect_data [PORTS][DEPTH];
  bit ack_expect [PORTS][DEPTH];
  bit replay_expect [PORTS][DEPTH];
  logic [11:0] replay_expect_seq [PORTS][DEPTH];
  bit peer_expect [PORTS][DEPTH];
  header_t peer_expect_header [PORTS][DEPTH];
  bit history_wait [PORTS][DEPTH];
  logic [11:0] history_expected [PORTS][DEPTH];
  logic [11:0] history_ack [PORTS][DEPTH];
  int last_replay [PORTS];
  logic [EGRESS_BITS-1:0] egress_last [PORTS];
  egress_mode_t egress_mode [PORTS];
  int egress_rate [PORTS];

  // recent drives, for the framing resynchronization
  bit drive_valid [PORTS][DEPTH];
  logic [WORD_BITS-1:0] drive_data [PORTS][DEPTH];
  logic [SIDE_BITS-1:0] drive_side [PORTS][DEPTH];

  // central buffer model
  typedef struct packed {
    int due;
    logic [3:0] vc;
  } return_t;

  bit buffer_open [PORTS];
  int buffer_position [PORTS];
  flit_t buffer_flit [PORTS];
  return_t buffer_returns [PORTS][$];
  logic [15:0] buffer_stall [PORTS];
  int buffer_delay_low [PORTS];
  int buffer_delay_high [PORTS];
  int buffer_garbage_vc [PORTS];
  int committed_flits [PORTS];
  int exported [PORTS][16];
  int returned [PORTS][16];
  int buffer_commits [PORTS][16];
  int export_count [PORTS][16];
  int first_export [PORTS][16];
  int second_export [PORTS][16];
  int last_export_cycle = 0;
  int loan_bound = int'(LOAN_LIMIT_RESET);

  // throughput measurement
  bit measure_on = 1'b0;
  int measure_first [PORTS];
  int measure_last [PORTS];
  longint measure_words [PORTS];

  function automatic real port_gbps(input int port);
    if (measure_first[port] < 0 || measure_last[port] < measure_first[port])
      return 0.0;
    return 512.0 * 1.0625 * real'(measure_words[port]) / real'(measure_last[port] - measure_first[port] + 1);
  endfunction

  function automatic real lowest_gbps();
    real lowest;
    lowest = port_gbps(0);
    for (int port = 1; port < PORTS; port++)
      if (port_gbps(port) < lowest)
        lowest = port_gbps(port);
    return lowest;
  endfunction

  task automatic measure_start();
    for (int port = 0; port < PORTS; port++) begin
      measure_first[port] = -1;
      measure_last[port] = -1;
      measure_words[port] = 0;
    end
    measure_on = 1'b1;
  endtask

  // model reset
  function automatic void model_reset(input int port);
    rx_open[port] = 1'b0;
    rx_position[port] = 0;
    rx_expected[port] = '0;
    rx_wait[port] = 1'b0;
    rx_ack[port] = 12'hFFF;
    rx_sync[port] = 1'b0;
    sync_slack[port] = 0;
    partner_ready[port] = 1'b0;
    timeout[port] = int'(REPLAY_TIMEOUT_RESET);
    count_crc[port] = 0;
    count_seq[port] = 0;
    count_duplicate[port] = 0;
    count_framing[port] = 0;
    count_port[port] = 0;
    count_replay[port] = 0;
    count_control[port] = 0;
    last_replay[port] = -1000000;
    for (int vc = 0; vc < 16; vc++) begin
      held[port][vc] = 0;
      count_committed[port][vc] = 0;
      count_dropped[port][vc] = 0;
      avail[port][vc] = 0;
      exported[port][vc] = 0;
      returned[port][vc] = 0;
      buffer_commits[port][vc] = 0;
      export_count[port][vc] = 0;
      first_export[port][vc] = 0;
      second_export[port][vc] = 0;
      partner_total[port][vc] = '0;
      reverse_total[port][vc] = '0;
      reverse_sent_total[port][vc] = '0;
    end
    for (int slot = 0; slot < DEPTH; slot++) begin
      xbar_expect_valid[port][slot] = 1'b0;
      ack_expect[port][slot] = 1'b0;
      replay_expect[port][slot] = 1'b0;
      peer_expect[port][slot] = 1'b0;
      history_wait[port][slot] = 1'b0;
      history_expected[port][slot] = '0;
      history_ack[port][slot] = 12'hFFF;
    end
    replay_buffer[port].delete();
    sent_log[port].delete();
    resend_index[port] = 0;
    next_seq[port] = '0;
    vc_pointer[port] = 0;
    drop_replays[port] = 0;
    align_armed[port] = 1'b0;
    corrupt_replay[port] = 1'b0;
    echo_after[port] = -1;
    echo_due[port] = 1'b0;
    vanish_count[port] = 0;
    partner_acked[port] = 12'hFFF;
    ack_progress[port] = 0;
    deferred_valid[port] = 1'b0;
    reverse_link[port].delete();
    reverse_ack[port] = 12'hFFF;
    reverse_replay[port] = 1'b0;
    reverse_turn[port] = 0;
    lose_total_vc[port] = -1;
    transmissions[port] = 0;
    tx_length[port] = 0;
    tx_index[port] = 0;
    buffer_open[port] = 1'b0;
    buffer_returns[port].delete();
    committed_flits[port] = 0;
  endfunction

  // flit decision
  function automatic void raise_replay(input int port, input int slot);
    replay_expect[port][slot] = 1'b1;
    replay_expect_seq[port][slot] = rx_expected[port];
    rx_wait[port] = 1'b1;
  endfunction

  function automatic void classify(input int port, input int xbar_slot, input int tx_slot);
    header_t header;
    bit good;
    bit drop;
    int behind;
    good = !rx_uncorrectable[port] && flit_residue(rx_flit[port]) == CRC_RESIDUE;
    header = header_of(rx_flit[port][63:0]);
    drop = 1'b1;
    if (!good) begin
      count_crc[port]++;
      if (!rx_wait[port])
        raise_replay(port, tx_slot);
    end else begin
      peer_expect[port][tx_slot] = 1'b1;
      peer_expect_header[port][tx_slot] = header;
      behind = seq_diff(rx_expected[port], header.seq);
      if (header.control) begin
        count_control[port]++;
      end else if (header.seq == rx_expected[port]) begin
        rx_expected[port] = rx_expected[port] + 1'b1;
        rx_ack[port] = header.seq;
        rx_wait[port] = 1'b0;
        ack_expect[port][tx_slot] = 1'b1;
        if (int'(header.vc) < VC_COUNT && held[port][header.vc] > 0) begin
          drop = 1'b0;
          held[port][header.vc]--;
          count_committed[port][header.vc]++;
        end else begin
          count_port[port]++;
        end
      end else if (behind >= 1 && behind <= 2048) begin
        count_duplicate[port]++;
        if (int'(header.vc) < VC_COUNT)
          count_dropped[port][header.vc]++;
      end else begin
        count_seq[port]++;
        if (int'(header.vc) < VC_COUNT)
          count_dropped[port][header.vc]++;
        if (!rx_wait[port])
          raise_replay(port, tx_slot);
      end
    end
    xbar_expect_flags[port][xbar_slot][1] = !drop;
    xbar_expect_flags[port][xbar_slot][0] = drop;
  endfunction

  // word intake
  function automatic void model_word(input int port, input int now, input logic [WORD_BITS-1:0] data,
                                     input logic [SIDE_BITS-1:0] side);
    int xbar_slot;
    int tx_slot;
    header_t header;
    xbar_slot = (now + XBAR_LATENCY) % DEPTH;
    tx_slot = (now + TX_LATENCY) % DEPTH;
    if (side[SIDE_START]) begin
      if (rx_open[port]) begin
        count_framing[port]++;
        if (!rx_wait[port])
          raise_replay(port, tx_slot);
      end
      header = header_of(data[63:0]);
      rx_open[port] = 1'b1;
      rx_position[port] = 0;
      rx_uncorrectable[port] = 1'b0;
      rx_vc[port] = (header.control || int'(header.vc) >= VC_COUNT) ? 4'd0 : header.vc;
    end else if (!rx_open[port]) begin
      count_framing[port]++;
      return;
    end
    rx_flit[port][WORD_BITS*rx_position[port] +: WORD_BITS] = data;
    if (side[SIDE_UNCORRECTABLE])
      rx_uncorrectable[port] = 1'b1;
    xbar_expect_valid[port][xbar_slot] = 1'b1;
    xbar_expect_data[port][xbar_slot] = data;
    xbar_expect_vc[port][xbar_slot] = rx_vc[port];
    xbar_expect_flags[port][xbar_slot] = {rx_position[port] == 0, rx_position[port] == 3, 2'b00};
    rx_position[port]++;
    if (rx_position[port] == 4) begin
      rx_open[port] = 1'b0;
      classify(port, xbar_slot, tx_slot);
    end
  endfunction

  function automatic void model_history(input int port, input int now);
    history_wait[port][now % DEPTH] = rx_wait[port];
    history_expected[port][now % DEPTH] = rx_expected[port];
    history_ack[port][now % DEPTH] = rx_ack[port];
  endfunction

  // flit construction
  function automatic flit_t make_flit(input bit control, input logic [3:0] vc, input logic [11:0] seq,
                                      input flit_t payload);
    header_t header;
    flit_t flit;
    header.control = control;
    header.vc = vc;
    header.seq = seq;
    header.ack = 12'(random64());
    header.replay = random64() % 2 == 1;
    header.replay_seq = 12'(random64());
    header.credit = random64() % 2 == 1;
    header.credit_vc = 4'(random64());
    header.credit_total = 8'(random64());
    flit = payload;
    flit[63:0] = header_bits(header) | (payload[63:0] & 64'hFC00_0000_0000_000E);
    return seal(flit);
  endfunction

  function automatic flit_t refresh(input flit_t body);
    header_t header;
    header = header_of(body[63:0]);
    return make_flit(header.control, header.vc, header.seq, body);
  endfunction

  function automatic flit_t flip(input flit_t flit, input int low, input int high);
    flit_t flipped;
    int position;
    flipped = flit;
    position = random_range(low, high);
    flipped[position] = ~flipped[position];
    return flipped;
  endfunction

  function automatic logic [11:0] partner_front(input int port);
    if (replay_buffer[port].size() > 0)
      return replay_buffer[port][0].seq;
    return next_seq[port];
  endfunction

  function automatic void start_transmission(input int port, input flit_t flit, input bit replayed);
    tx_flit[port] = flit;
    tx_uncorrectable[port] = '0;
    tx_start[port] = 4'b0001;
    tx_length[port] = 4;
    tx_index[port] = 0;
    transmissions[port]++;
  endfunction

  function automatic void apply_modifier(input int port, input injection_t injection);
    case (injection.kind)
      INJECT_CRC: tx_flit[port] = flip(tx_flit[port], 64, 2047);
      INJECT_HEADER_VC: tx_flit[port] = flip(tx_flit[port], HDR_VC_LSB, HDR_VC_LSB + 3);
      INJECT_HEADER_SEQ: tx_flit[port] = flip(tx_flit[port], HDR_SEQ_LSB, HDR_SEQ_LSB + 11);
      INJECT_HEADER_ACK: tx_flit[port] = flip(tx_flit[port], HDR_ACK_LSB, HDR_ACK_LSB + 11);
      INJECT_HEADER_ANY: tx_flit[port] = flip(tx_flit[port], 0, 63);
      INJECT_UNCORRECTABLE: tx_uncorrectable[port][random_range(0, 3)] = 1'b1;
      INJECT_EARLY: tx_length[port] = injection.argument;
      default: ;
    endcase
  endfunction

  function automatic bit is_modifier(input int kind);
    return kind == INJECT_CRC || kind == INJECT_HEADER_VC || kind == INJECT_HEADER_SEQ ||
           kind == INJECT_HEADER_ACK || kind == INJECT_HEADER_ANY || kind == INJECT_UNCORRECTABLE ||
           kind == INJECT_EARLY || kind == INJECT_LOSE;
  endfunction

  function automatic bit is_flag(input int kind);
    return kind == INJECT_DROP_REPLAY || kind == INJECT_CORRUPT_REPLAY || kind == INJECT_ALIGN_REPLAY;
  endfunction

  function automatic int pick_vc(input int port);
    for (int step = 0; step < 16; step++) begin
      int vc;
      vc = (vc_pointer[port] + step) % 16;
      if (partner_vc_mask[port][vc] && avail[port][vc] > 0) begin
        vc_pointer[port] = (vc + 1) % 16;
        return vc;
      end
    end
    return -1;
  endfunction

  function automatic sent_t new_entry(input int port, input int vc, input bit no_credit, input bit reserved);
    sent_t entry;
    flit_t body;
    body = random_flit();
    body[63:0] = '0;
    body[HDR_VC_LSB +: VC_BITS] = 4'(vc);
    body[HDR_SEQ_LSB +: SEQ_BITS] = next_seq[port];
    if (reserved) begin
      body[3:1] = 3'(random_range(1, 7));
      body[63:58] = 6'(random_range(1, 63));
    end
    entry.no_credit = no_credit;
    entry.vc = 4'(vc);
    entry.seq = next_seq[port];
    entry.body = body;
    next_seq[port] = next_seq[port] + 1'b1;
    if (partner_budget[port] > 0)
      partner_budget[port]--;
    replay_buffer[port].push_back(entry);
    sent_log[port].push_back(entry);
    if (replay_buffer[port].size() > MAX_UNACKNOWLEDGED)
      fail($sformatf("port %0d: partner holds %0d flits unacknowledged, above %0d", port, replay_buffer[port].size(),
                     MAX_UNACKNOWLEDGED));
    return entry;
  endfunction

  function automatic bit new_allowed(input int port);
    return partner_new[port] && partner_budget[port] != 0 && replay_buffer[port].size() < REPLAY_BUFFER &&
           resend_index[port] >= replay_buffer[port].size();
  endfunction

  // next transmission, none when tx_length stays 0
  function automatic void partner_boundary(input int port);
    injection_t injection;
    sent_t entry;
    int vc;
    bit lose;
    tx_length[port] = 0;
    tx_index[port] = 0;

    while (injections[port].size() > 0 && is_flag(injections[port][0].kind)) begin
      injection = injections[port].pop_front();
      case (injection.kind)
        INJECT_DROP_REPLAY: drop_replays[port]++;
        INJECT_CORRUPT_REPLAY: corrupt_replay[port] = 1'b1;
        INJECT_ALIGN_REPLAY: begin
          align_armed[port] = 1'b1;
          align_offset[port] = injection.argument;
        end
        default: ;
      endcase
    end

    // a duplicate right behind the flit just sent
    if (echo_due[port]) begin
      echo_due[port] = 1'b0;
      start_transmission(port, make_flit(1'b0, 4'(random_range(0, VC_COUNT - 1)),
                         next_seq[port] - 12'(echo_distance[port]), random_flit()), 1'b0);
      return;
    end

    // standalone flits, where one with a new sequence number waits for replays and credits
    if (injections[port].size() > 0 && !is_modifier(injections[port][0].kind) &&
        !(injections[port][0].kind inside {INJECT_VC_RANGE, INJECT_NO_CREDIT, INJECT_RESERVED} &&
          (!new_allowed(port) || (injections[port][0].kind == INJECT_RESERVED && pick_vc(port) < 0)))) begin
      injection = injections[port][0];
      case (injection.kind)
        INJECT_STRAY: begin
          start_transmission(port, random_flit(), 1'b0);
          tx_start[port] = 4'b0000;
          tx_length[port] = injection.argument;
        end
        INJECT_DUPLICATE:
          start_transmission(port, make_flit(1'b0, 4'(random_range(0, VC_COUNT - 1)),
                             partner_front(port) - 12'(1 + injection.argument), random_flit()), 1'b0);
        INJECT_CONTROL:
          start_transmission(port, make_flit(1'b1, 4'(random64()), 12'(random64()), random_flit()), 1'b0);
        INJECT_CONTROL_BAD:
          start_transmission(port, flip(make_flit(1'b1, 4'(random64()), 12'(random64()), random_flit()), 0, 2047),
                             1'b0);
        INJECT_AHEAD_EDGE:
          start_transmission(port, make_flit(1'b0, 4'(injection.argument), partner_front(port) + 12'd2047,
                             random_flit()), 1'b0);
        INJECT_BEHIND_EDGE:
          start_transmission(port, make_flit(1'b0, 4'(injection.argument), partner_front(port) + 12'd2048,
                             random_flit()), 1'b0);
        INJECT_VC_RANGE, INJECT_NO_CREDIT: begin
          entry = new_entry(port, injection.argument, 1'b1, 1'b0);
          start_transmission(port, refresh(entry.body), 1'b0);
        end
        INJECT_RESERVED: begin
          vc = pick_vc(port);
          avail[port][vc]--;
          entry = new_entry(port, vc, 1'b0, 1'b1);
          start_transmission(port, refresh(entry.body), 1'b0);
        end
        default: ;
      endcase
      void'(injections[port].pop_front());
      return;
    end

    // replay, then new data
    lose = 1'b0;
    if (resend_index[port] < replay_buffer[port].size()) begin
      entry = replay_buffer[port][resend_index[port]];
      resend_index[port]++;
      start_transmission(port, refresh(entry.body), 1'b1);
      if (corrupt_replay[port]) begin
        corrupt_replay[port] = 1'b0;
        tx_flit[port] = flip(tx_flit[port], 64, 2047);
      end
    end else if (new_allowed(port)) begin
      vc = pick_vc(port);
      if (vc >= 0) begin
        avail[port][vc]--;
        entry = new_entry(port, vc, 1'b0, 1'b0);
        resend_index[port] = replay_buffer[port].size();
        if (injections[port].size() > 0 && injections[port][0].kind == INJECT_LOSE) begin
          void'(injections[port].pop_front());
          lose = 1'b1;
        end else begin
          start_transmission(port, refresh(entry.body), 1'b0);
          if (vanish_count[port] > 0 && entry.seq == vanish_seq[port]) begin
            tx_start[port] = 4'b0000;
            vanish_seq[port] = vanish_seq[port] + 1'b1;
            vanish_count[port]--;
          end
          if (int'(entry.seq) == echo_after[port]) begin
            echo_after[port] = -1;
            echo_due[port] = 1'b1;
          end
        end
      end
    end
    if (lose) begin
      partner_boundary(port);
      return;
    end

    if (tx_length[port] == 0) begin
      if (chance(partner_control[port]))
        start_transmission(port, make_flit(1'b1, 4'(random64()), 12'(random64()), random_flit()), 1'b0);
      return;
    end

    if (injections[port].size() > 0 && is_modifier(injections[port][0].kind) &&
        injections[port][0].kind != INJECT_LOSE)
      apply_modifier(port, injections[port].pop_front());
    if (partner_virus[port] && transmissions[port] % 16 == 0) begin
      if (transmissions[port] % 64 == 0)
        tx_flit[port] = flip(tx_flit[port], 0, 63);
      else
        tx_flit[port] = flip(tx_flit[port], 64, 2047);
    end
  endfunction

  // own transmit block, one reverse flit every REVERSE_INTERVAL cycles with the VCs' credit totals in turn
  function automatic void reverse_depart(input int port, input int now);
    reverse_t flit;
    bit lost;
    if (now % REVERSE_INTERVAL != port % REVERSE_INTERVAL)
      return;
    flit.due = now + reverse_delay[port];
    flit.ack = reverse_ack[port];
    flit.replay = reverse_replay[port];
    flit.replay_seq = reverse_replay_seq[port];
    flit.credit_vc = 4'(reverse_turn[port]);
    flit.credit_total = reverse_total[port][reverse_turn[port]];
    reverse_replay[port] = 1'b0;
    reverse_turn[port] = (reverse_turn[port] + 1) % VC_COUNT;

    // losses on the reverse link
    lost = 1'b0;
    if (flit.replay && drop_replays[port] > 0) begin
      drop_replays[port]--;
      lost = 1'b1;
    end
    if (int'(flit.credit_vc) == lose_total_vc[port] &&
        flit.credit_total != reverse_sent_total[port][flit.credit_vc]) begin
      lost_totals[port]++;
      lost = 1'b1;
    end
    reverse_sent_total[port][flit.credit_vc] = flit.credit_total;
    if (!lost)
      reverse_link[port].push_back(flit);
  endfunction

  // partner's transmit block
  function automatic void partner_ack(input int port, input int now, input logic [11:0] ack);
    int advance;
    advance = seq_diff(ack, partner_acked[port]);
    if (advance < 1 || advance > MAX_UNACKNOWLEDGED)
      return;
    if (advance > replay_buffer[port].size())
      fail($sformatf("port %0d: acknowledgment %0d is beyond the flits sent", port, ack));
    for (int index = 0; index < advance && replay_buffer[port].size() > 0; index++) begin
      void'(replay_buffer[port].pop_front());
      if (resend_index[port] > 0)
        resend_index[port]--;
    end
    partner_acked[port] = ack;
    ack_progress[port] = now;
  endfunction

  // The acceptance falls after the timer's request and no later than the reverse flit that carries it.
  function automatic int stale_offset(input int port, input int expiry);
    int offset;
    offset = (port % REVERSE_INTERVAL - expiry % REVERSE_INTERVAL + REVERSE_INTERVAL) % REVERSE_INTERVAL;
    return offset == 0 ? 1 : offset;
  endfunction

  // a request outside the flit after the last acknowledgment to the next new flit is stale
  function automatic void partner_replay(input int port, input logic [11:0] seq);
    logic [11:0] first;
    first = partner_acked[port] + 1'b1;
    if (seq_diff(seq, first) > seq_diff(next_seq[port], first)) begin
      stale_requests[port]++;
      return;
    end
    resend_index[port] = seq_diff(seq, first);
    if (resend_index[port] < replay_buffer[port].size() && replay_buffer[port][resend_index[port]].seq != seq)
      fail($sformatf("port %0d: partner's replay buffer holds %0d where %0d was asked for", port,
                     replay_buffer[port][resend_index[port]].seq, seq));
  endfunction

  function automatic void partner_receive(input int port, input int now);
    reverse_t flit;
    int difference;
    int expiry;
    while (reverse_link[port].size() > 0 && reverse_link[port][0].due <= now) begin
      flit = reverse_link[port].pop_front();
      partner_ack(port, now, flit.ack);

      // An aligned replay starts so that its acceptance falls in the cycle of the next timer expiry.
      if (flit.replay) begin
        if (align_armed[port]) begin
          expiry = last_replay[port] + timeout[port];
          align_armed[port] = 1'b0;
          deferred_valid[port] = 1'b1;
          deferred_seq[port] = flit.replay_seq;
          deferred_due[port] = expiry - 3 - TX_LATENCY +
                               (align_offset[port] == ALIGN_STALE ? stale_offset(port, expiry) : align_offset[port]);
        end else begin
          partner_replay(port, flit.replay_seq);
        end
      end

      difference = int'(8'(flit.credit_total - partner_total[port][flit.credit_vc]));
      if (difference >= 1 && difference <= 127) begin
        avail[port][flit.credit_vc] += difference;
        partner_total[port][flit.credit_vc] = flit.credit_total;
        partner_ready[port] = 1'b1;
      end
    end

    if (deferred_valid[port] && deferred_due[port] <= now) begin
      deferred_valid[port] = 1'b0;
      partner_replay(port, deferred_seq[port]);
    end

    // acknowledgment timer
    if (replay_buffer[port].size() == 0) begin
      ack_progress[port] = now;
    end else if (now - ack_progress[port] >= ack_timeout[port]) begin
      ack_timeouts[port]++;
      ack_progress[port] = now;
      resend_index[port] = 0;
    end
  endfunction

  // checks of every output in one cycle
  function automatic void check_port(input int port, input int now);
    int slot;
    int tx_history;
    logic [3:0] flags;
    slot = now % DEPTH;
    tx_history = (now - TX_LATENCY) % DEPTH;

    if (core_judge == JUDGE_QUIET) begin
      if (xbar_valid[port] || egr_out_valid[port] || tx_ack_valid[port] || tx_replay_valid[port] ||
          tx_credit_valid[port] || tx_peer_valid[port])
        fail($sformatf("port %0d: output pulse while core reset is held", port));
      if (tx_ack_seq[port] != 12'hFFF)
        fail($sformatf("port %0d: tx_ack_seq %0d in reset, expected 4095", port, tx_ack_seq[port]));
      return;
    end
    if (core_judge != JUDGE_ON)
      return;

    // crossbar words
    if (rx_sync[port] && xbar_valid[port])
      resync(port, now);
    if (xbar_valid[port] != xbar_expect_valid[port][slot]) begin
      fail($sformatf("port %0d: xbar_valid %0d, expected %0d", port, xbar_valid[port], xbar_expect_valid[port][slot]));
    end else if (xbar_valid[port]) begin
      flags = {xbar_first[port], xbar_last[port], xbar_commit[port], xbar_drop[port]};
      if (xbar_data[port] != xbar_expect_data[port][slot])
        fail($sformatf("port %0d: xbar_data differs from the word sent %0d cycles earlier", port, XBAR_LATENCY));
      if (xbar_vc[port] != xbar_expect_vc[port][slot])
        fail($sformatf("port %0d: xbar_vc %0d, expected %0d", port, xbar_vc[port], xbar_expect_vc[port][slot]));
      if (flags != xbar_expect_flags[port][slot])
        fail($sformatf("port %0d: first/last/commit/drop %b, expected %b", port, flags, xbar_expect_flags[port][slot]));
    end
    xbar_expect_valid[port][slot] = 1'b0;

    // egress pass-through
    if (now < egress_relaxed_until) begin
      if (egr_out_valid[port] && !(egress_expect_valid[port][slot] &&
                                   egr_out_data[port] == egress_expect_data[port][slot]))
        fail($sformatf("port %0d: egress word after reset matches no input", port));
    end else if (egr_out_valid[port] != egress_expect_valid[port][slot]) begin
      fail($sformatf("port %0d: egr_out_valid %0d, expected %0d", port, egr_out_valid[port],
                     egress_expect_valid[port][slot]));
    end else if (egr_out_valid[port] && egr_out_data[port] != egress_expect_data[port][slot]) begin
      fail($sformatf("port %0d: egr_out_data differs from the word sent %0d cycles earlier", port, EGRESS_LATENCY));
    end

    // acknowledgment
    if (tx_ack_valid[port] != ack_expect[port][slot])
      fail($sformatf("port %0d: tx_ack_valid %0d, expected %0d (edge 5 after the last word)", port, tx_ack_valid[port],
                     ack_expect[port][slot]));
    if (tx_ack_seq[port] != history_ack[port][tx_history])
      fail($sformatf("port %0d: tx_ack_seq %0d, expected %0d", port, tx_ack_seq[port], history_ack[port][tx_history]));
    ack_expect[port][slot] = 1'b0;
    if (tx_ack_valid[port])
      reverse_ack[port] = tx_ack_seq[port];

    // timer expiry in the cycle of the acceptance that ends replay wait
    if (tx_ack_valid[port] && history_wait[port][(now - TX_LATENCY - 1) % DEPTH] &&
        now - last_replay[port] == timeout[port]) begin
      coincidences[port]++;
      if (tx_replay_valid[port])
        fail($sformatf("port %0d: replay request raised with the acceptance at the timer's expiry", port));
    end

    // replay requests, from a flit or from the timer
    if (replay_expect[port][slot]) begin
      if (!tx_replay_valid[port])
        fail($sformatf("port %0d: replay request for %0d missing at edge 5 after the flit", port,
                       replay_expect_seq[port][slot]));
      else if (tx_replay_seq[port] != replay_expect_seq[port][slot])
        fail($sformatf("port %0d: tx_replay_seq %0d, expected %0d", port, tx_replay_seq[port],
                       replay_expect_seq[port][slot]));
    end else if (tx_replay_valid[port]) begin
      if (!history_wait[port][tx_history])
        fail($sformatf("port %0d: replay request while not in replay wait", port));
      else if (now - last_replay[port] < timeout[port] - TIMER_TOLERANCE)
        fail($sformatf("port %0d: replay timer fired after %0d cycles, timeout %0d", port, now - last_replay[port],
                       timeout[port]));
      else if (tx_replay_seq[port] != history_expected[port][tx_history])
        fail($sformatf("port %0d: timer tx_replay_seq %0d, expected %0d", port, tx_replay_seq[port],
                       history_expected[port][tx_history]));
    end else if (history_wait[port][tx_history] && now - last_replay[port] > timeout[port] + TIMER_TOLERANCE) begin
      fail($sformatf("port %0d: no replay request %0d cycles into replay wait, timeout %0d", port,
                     now - last_replay[port], timeout[port]));
      last_replay[port] = now;
    end
    replay_expect[port][slot] = 1'b0;
    if (tx_replay_valid[port]) begin
      last_replay[port] = now;
      count_replay[port]++;
      reverse_replay[port] = 1'b1;
      reverse_replay_seq[port] = tx_replay_seq[port];
    end

    // partner's fields
    if (tx_peer_valid[port] != peer_expect[port][slot]) begin
      fail($sformatf("port %0d: tx_peer_valid %0d, expected %0d", port, tx_peer_valid[port], peer_expect[port][slot]));
    end else if (tx_peer_valid[port]) begin
      header_t expected;
      expected = peer_expect_header[port][slot];
      if (tx_peer_ack_seq[port] != expected.ack || tx_peer_replay[port] != expected.replay ||
          tx_peer_replay_seq[port] != expected.replay_seq || tx_peer_credit_valid[port] != expected.credit ||
          tx_peer_credit_vc[port] != expected.credit_vc || tx_peer_credit_total[port] != expected.credit_total)
        fail($sformatf("port %0d: tx_peer fields %0d %0d %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d %0d", port,
                       tx_peer_ack_seq[port], tx_peer_replay[port], tx_peer_replay_seq[port],
                       tx_peer_credit_valid[port], tx_peer_credit_vc[port], tx_peer_credit_total[port],
                       expected.ack, expected.replay, expected.replay_seq, expected.credit, expected.credit_vc,
                       expected.credit_total));
    end
    peer_expect[port][slot] = 1'b0;

    // credit exports
    if (tx_credit_valid[port])
      credit_export(port, now, int'(tx_credit_vc[port]), int'(tx_credit_count[port]));
  endfunction

  function automatic void credit_export(input int port, input int now, input int vc, input int count);
    int total;
    last_export_cycle = now;
    if (vc >= VC_COUNT || count < 1 || count > 15) begin
      fail($sformatf("port %0d: credit export of %0d on VC %0d", port, count, vc));
      return;
    end
    exported[port][vc] += count;
    held[port][vc] += count;
    export_count[port][vc]++;
    if (export_count[port][vc] == 1)
      first_export[port][vc] = count;
    if (export_count[port][vc] == 2)
      second_export[port][vc] = count;
    reverse_total[port][vc] = reverse_total[port][vc] + 8'(count);
    if (exported[port][vc] - returned[port][vc] > PRIVATE_CREDITS + loan_bound)
      fail($sformatf("port %0d VC %0d: %0d credits out, above %0d private and %0d loaned", port, vc,
                     exported[port][vc] - returned[port][vc], PRIVATE_CREDITS, loan_bound));
    total = 0;
    for (int other = 0; other < PORTS; other++)
      total += exported[other][vc] - returned[other][vc];
    if (total > CREDIT_CEILING)
      fail($sformatf("VC %0d: %0d credits out over all ports, above %0d", vc, total, CREDIT_CEILING));
  endfunction

  // first word taken after a core reset
  function automatic void resync(input int port, input int now);
    int first;
    int non_start;
    rx_sync[port] = 1'b0;
    first = now - XBAR_LATENCY;
    if (!drive_valid[port][first % DEPTH] || !drive_side[port][first % DEPTH][SIDE_START]) begin
      fail($sformatf("port %0d: first crossbar word after reset was not sent as a start word", port));
      return;
    end
    if (first - core_release_cycle > RESET_SETTLE + 4)
      fail($sformatf("port %0d: first word taken %0d cycles after reset", port, first - core_release_cycle));
    non_start = 0;
    for (int past = core_release_cycle; past < first; past++)
      if (first - past < DEPTH && drive_valid[port][past % DEPTH] && !drive_side[port][past % DEPTH][SIDE_START])
        non_start++;
    sync_slack[port] = non_start > 3 ? 3 : non_start;
    for (int past = first; past < now; past++) begin
      if (drive_valid[port][past % DEPTH])
        model_word(port, past, drive_data[port][past % DEPTH], drive_side[port][past % DEPTH]);
      model_history(port, past);
    end
  endfunction

  // central buffer model
  function automatic void buffer_observe(input int port, input int now);
    sent_t entry;
    logic [3:0] vc;
    header_t header;
    flit_t mask;
    if (core_judge != JUDGE_ON || !xbar_valid[port])
      return;
    if (xbar_first[port]) begin
      buffer_open[port] = 1'b1;
      buffer_position[port] = 0;
    end else if (!buffer_open[port]) begin
      return;
    end
    if (buffer_position[port] < 4)
      buffer_flit[port][WORD_BITS*buffer_position[port] +: WORD_BITS] = xbar_data[port];
    buffer_position[port]++;
    if (measure_on && measure_first[port] < 0)
      measure_first[port] = now;
    if (!xbar_last[port])
      return;
    buffer_open[port] = 1'b0;
    if (!xbar_commit[port])
      return;

    vc = xbar_vc[port];
    header = header_of(buffer_flit[port][63:0]);
    committed_flits[port]++;
    buffer_commits[port][vc]++;
    if (measure_on) begin
      measure_words[port] += 4;
      measure_last[port] = now;
    end
    buffer_returns[port].push_back('{now + random_range(buffer_delay_low[port], buffer_delay_high[port]), vc});

    while (sent_log[port].size() > 0 && sent_log[port][0].no_credit && sent_log[port][0].seq != header.seq)
      void'(sent_log[port].pop_front());
    if (sent_log[port].size() == 0) begin
      fail($sformatf("port %0d: committed flit %0d was never sent or is a duplicate", port, header.seq));
      return;
    end
    entry = sent_log[port].pop_front();
    mask = '1;
    mask[63:20] = '0;
    mask[FLIT_BITS-1 -: 32] = '0;
    if (entry.seq != header.seq || entry.vc != vc || header.control)
      fail($sformatf("port %0d: committed flit seq %0d VC %0d, expected seq %0d VC %0d in order", port, header.seq,
                     vc, entry.seq, entry.vc));
    else if ((buffer_flit[port] & mask) != (entry.body & mask))
      fail($sformatf("port %0d: committed flit %0d payload differs from the flit sent", port, header.seq));
    else if (entry.no_credit)
      fail($sformatf("port %0d: flit %0d sent without a credit was committed", port, header.seq));
  endfunction

  function automatic void buffer_drive(input int port, input int now);
    return_t item;
    cb_valid[port] = 1'b0;
    cb_vc[port] = 4'(random64());
    if (buffer_garbage_vc[port] > 0) begin
      buffer_garbage_vc[port]--;
      cb_valid[port] = 1'b1;
      cb_vc[port] = 4'(random_range(VC_COUNT, 15));
      return;
    end
    foreach (buffer_returns[port][index]) begin
      item = buffer_returns[port][index];
      if (item.due <= now && !buffer_stall[port][item.vc]) begin
        cb_valid[port] = 1'b1;
        cb_vc[port] = item.vc;
        returned[port][item.vc]++;
        buffer_returns[port].delete(index);
        return;
      end
    end
  endfunction

  // egress words
  function automatic void egress_drive(input int port, input int now);
    int slot;
    slot = (now + EGRESS_LATENCY) % DEPTH;
    case (egress_mode[port])
      EGRESS_IDLE: egr_in_valid[port] = 1'b0;
      EGRESS_RANDOM: egr_in_valid[port] = chance(egress_rate[port]);
      default: egr_in_valid[port] = 1'b1;
    endcase
    if (egress_mode[port] == EGRESS_INVERT) begin
      egr_in_data[port] = ~egress_last[port];
    end else begin
      for (int index = 0; index < EGRESS_BITS / 64; index++)
        egr_in_data[port][64*index +: 64] = random64();
    end
    egress_last[port] = egr_in_data[port];
    egress_expect_valid[port][slot] = egr_in_valid[port];
    egress_expect_data[port][slot] = egr_in_data[port];
  endfunction

  // fec words
  function automatic void fec_drive(input int port, input int now);
    int slot;
    slot = now % DEPTH;
    fec_valid[port] = 1'b0;
    fec_side[port] = '0;
    if (partner_side_noise[port])
      fec_side[port] = {46'(random64()), 2'b00};
    fec_data[port] = random_word();

    case (partner_mode[port])
      PARTNER_GARBAGE: begin
        fec_valid[port] = chance(700);
        fec_side[port][SIDE_START] = chance(300);
        fec_side[port][SIDE_UNCORRECTABLE] = chance(50);
        if (chance(500))
          fec_data[port][63:0] = header_bits('{control: 1'b0, vc: 4'(random_range(0, 7)), seq: 12'(random_range(0, 3)),
                                               default: '0});
      end
      PARTNER_FRAMING: begin
        if (tx_index[port] >= tx_length[port]) begin
          if (framing_end[port] && core_judge == JUDGE_ON)
            partner_mode[port] = PARTNER_RUN;
          else
            start_transmission(port, make_flit(1'b1, 4'(random64()), 12'(random64()), random_flit()), 1'b0);
        end
        if (partner_mode[port] == PARTNER_FRAMING) begin
          fec_valid[port] = 1'b1;
          fec_data[port] = tx_flit[port][WORD_BITS*tx_index[port] +: WORD_BITS];
          fec_side[port][SIDE_START] = tx_index[port] == 0;
          tx_index[port]++;
        end
      end
      PARTNER_RUN: begin
        if (partner_skip[port]) begin
          partner_skip[port] = 1'b0;
        end else if (partner_ready[port] && !chance(partner_gap[port])) begin
          if (tx_index[port] >= tx_length[port])
            partner_boundary(port);
          if (tx_index[port] < tx_length[port]) begin
            fec_valid[port] = 1'b1;
            fec_data[port] = tx_flit[port][WORD_BITS*tx_index[port] +: WORD_BITS];
            fec_side[port][SIDE_START] = tx_start[port][tx_index[port]];
            fec_side[port][SIDE_UNCORRECTABLE] = tx_uncorrectable[port][tx_index[port]];
            tx_index[port]++;
          end
        end
      end
      default: ;
    endcase

    drive_valid[port][slot] = fec_valid[port];
    drive_data[port][slot] = fec_data[port];
    drive_side[port][slot] = fec_side[port];

    xbar_expect_valid[port][(now + XBAR_LATENCY) % DEPTH] = 1'b0;
    ack_expect[port][(now + TX_LATENCY) % DEPTH] = 1'b0;
    replay_expect[port][(now + TX_LATENCY) % DEPTH] = 1'b0;
    peer_expect[port][(now + TX_LATENCY) % DEPTH] = 1'b0;
    if (core_judge == JUDGE_ON && !rx_sync[port] && fec_valid[port])
      model_word(port, now, fec_data[port], fec_side[port]);
    model_history(port, now);
  endfunction

  // one core cycle
  // Every output is sampled and every input driven at the falling edge, so a path of N edges shows as N cycles
  // and a netlist's clock tree cannot race the bench.
  bit core_reset_level = 1'b0;

  always @(negedge core_clk) begin
    int now;
    now = cycle;

    if (!core_rst_n && core_reset_level) begin
      core_reset_level = 1'b0;
      core_assert_cycle = now;
      if (trace)
        $display("trace core %0d reset asserted", now);
      core_judge = JUDGE_OFF;
      for (int port = 0; port < PORTS; port++) begin
        partner_mode[port] = partner_mode[port] == PARTNER_FRAMING ? PARTNER_FRAMING : PARTNER_GARBAGE;
        tx_length[port] = 0;
        tx_index[port] = 0;
      end
    end
    if (!core_rst_n && core_judge == JUDGE_OFF && now - core_assert_cycle >= RESET_SETTLE)
      core_judge = JUDGE_QUIET;
    if (core_rst_n && !core_reset_level) begin
      core_reset_level = 1'b1;
      core_release_cycle = now;
      if (trace)
        $display("trace core %0d reset released", now);
      core_judge = JUDGE_ON;
      egress_relaxed_until = now + EGRESS_SETTLE;
      loan_bound = int'(LOAN_LIMIT_RESET);
      for (int port = 0; port < PORTS; port++) begin
        model_reset(port);
        if (partner_mode[port] == PARTNER_FRAMING) begin
          rx_sync[port] = 1'b1;
          start_transmission(port, make_flit(1'b1, 4'(random64()), 12'(random64()), random_flit()), 1'b0);
          tx_index[port] = partner_phase[port];
        end else begin
          partner_mode[port] = PARTNER_RUN;
        end
      end
    end

    if (trace_port >= 0) begin
      int port;
      port = trace_port;
      if (fec_valid[port] || xbar_valid[port] || tx_ack_valid[port] || tx_replay_valid[port] || tx_peer_valid[port] ||
          tx_credit_valid[port])
        $display("trace core %0d in %0d %b seq %0d | out %0d %b%b%b%b vc %0d seq %0d | ack %0d %0d replay %0d %0d peer %0d credit %0d %0d %0d",
                 now, fec_valid[port], fec_side[port][1:0], fec_data[port][19:8], xbar_valid[port], xbar_first[port],
                 xbar_last[port], xbar_commit[port], xbar_drop[port], xbar_vc[port], xbar_data[port][19:8],
                 tx_ack_valid[port], tx_ack_seq[port], tx_replay_valid[port], tx_replay_seq[port], tx_peer_valid[port],
                 tx_credit_valid[port], tx_credit_vc[port], tx_credit_count[port]);
    end

    for (int port = 0; port < PORTS; port++) begin
      check_port(port, now);
      buffer_observe(port, now);
      reverse_depart(port, now);
      partner_receive(port, now);
      fec_drive(port, now);
      buffer_drive(port, now);
      egress_drive(port, now);
      if (core_judge != JUDGE_ON) begin
        cb_valid[port] = chance(300);
        cb_vc[port] = 4'(random64());
      end
    end
  end

  // register ring manager
  typedef struct packed {
    logic valid;
    logic resp;
    logic [7:0] node;
    logic [7:0] addr;
    logic write;
    logic [31:0] data;
    logic [1:0] status;
  } ring_packet_t;

  typedef struct packed {
    int id;
    int sent;
    logic [7:0] node;
    logic [7:0] addr;
    logic write;
  } ring_pending_t;

  ring_packet_t ring_queue [$];
  int ring_queue_id [$];
  ring_pending_t ring_pending [$];
  int ring_status [int];
  logic [31:0] ring_data [int];
  ring_packet_t ring_expect [DEPTH];
  bit ring_expect_valid [DEPTH];
  int ring_next_id = 0;
  judge_t ring_judge = JUDGE_OFF;
  bit ring_reset_level = 1'b0;
  int ring_assert_cycle = 0;
  int ring_release_cycle = 0;
  bit ring_idle_noise = 1'b0;
  // ring_clk cycles from a request's entry at ring_in to its response at ring_out, for each unit and
  // status; printed at the end of the run for the integration notes
  int ring_latency_min [int];
  int ring_latency_max [int];
  int ring_latency_count [int];

  always @(negedge ring_clk) begin
    int now;
    ring_packet_t seen;
    ring_packet_t packet;
    int id;
    int match;
    int latency;
    int latency_key;
    now = ring_cycle;

    if (!ring_rst_n && ring_reset_level) begin
      ring_reset_level = 1'b0;
      ring_assert_cycle = now;
      if (trace)
        $display("trace ring %0d reset asserted", now);
      ring_judge = JUDGE_OFF;
      foreach (ring_pending[index])
        ring_status[ring_pending[index].id] = -1;
      ring_pending.delete();
      for (int slot = 0; slot < DEPTH; slot++)
        ring_expect_valid[slot] = 1'b0;
    end
    if (!ring_rst_n && ring_judge == JUDGE_OFF && now - ring_assert_cycle >= RING_SETTLE)
      ring_judge = JUDGE_QUIET;
    if (ring_rst_n && !ring_reset_level) begin
      ring_reset_level = 1'b1;
      ring_release_cycle = now;
      if (trace)
        $display("trace ring %0d reset released", now);
      ring_judge = JUDGE_ON;
    end

    seen = '{ring_out_valid, ring_out_resp, ring_out_node, ring_out_addr, ring_out_write, ring_out_data,
             ring_out_status};
    if (trace && ring_out_valid)
      $display("trace ring %0d out %h", now, seen);
    if (ring_judge == JUDGE_QUIET && ring_out_valid)
      fail("ring: packet out while the ring reset is held");
    if (ring_judge == JUDGE_ON) begin
      if (ring_expect_valid[now % DEPTH]) begin
        if (seen != ring_expect[now % DEPTH])
          fail($sformatf("ring: passing packet %h, expected %h one cycle after it entered", seen,
                         ring_expect[now % DEPTH]));
      end else if (ring_out_valid) begin
        match = -1;
        foreach (ring_pending[index])
          if (match < 0 && ring_pending[index].node == ring_out_node && ring_pending[index].addr == ring_out_addr &&
              ring_pending[index].write == ring_out_write)
            match = index;
        if (!ring_out_resp || match < 0) begin
          fail($sformatf("ring: unexpected packet %h", seen));
        end else begin
          id = ring_pending[match].id;
          latency_key = 4 * int'(ring_pending[match].node[3:0]) + int'(ring_out_status);
          latency = now - ring_pending[match].sent;
          if (!ring_latency_count.exists(latency_key)) begin
            ring_latency_count[latency_key] = 0;
            ring_latency_min[latency_key] = latency;
            ring_latency_max[latency_key] = latency;
          end
          ring_latency_count[latency_key]++;
          if (latency < ring_latency_min[latency_key])
            ring_latency_min[latency_key] = latency;
          if (latency > ring_latency_max[latency_key])
            ring_latency_max[latency_key] = latency;
          ring_status[id] = int'(ring_out_status);
          ring_data[id] = ring_out_data;
          ring_pending.delete(match);
        end
      end
    end
    ring_expect_valid[now % DEPTH] = 1'b0;

    packet = '0;
    if (ring_idle_noise)
      packet = {1'b0, 52'(random64())};
    id = -1;
    if (ring_queue.size() > 0) begin
      packet = ring_queue.pop_front();
      id = ring_queue_id.pop_front();
    end
    {ring_in_valid, ring_in_resp, ring_in_node, ring_in_addr, ring_in_write, ring_in_data, ring_in_status} = packet;
    if (trace && packet.valid)
      $display("trace ring %0d in %h reset %0d", now, packet, ring_rst_n);
    if (packet.valid) begin
      if (packet.resp || packet.node[7:4] != 4'd0) begin
        if (ring_judge == JUDGE_ON && now - ring_release_cycle > RING_SETTLE) begin
          ring_expect_valid[(now + 1) % DEPTH] = 1'b1;
          ring_expect[(now + 1) % DEPTH] = packet;
          if (!packet.resp)
            ring_expect[(now + 1) % DEPTH].node[7:4] = packet.node[7:4] - 1'b1;
        end
      end else if (id >= 0 && ring_judge != JUDGE_ON) begin
        ring_status[id] = -1;
      end else if (id >= 0) begin
        ring_pending.push_back('{id, now, packet.node, packet.addr, packet.write});
      end
    end else if (id >= 0) begin
      ring_status[id] = -1;
    end
  end

  task automatic ring_access(input logic [7:0] node, input logic [7:0] addr, input bit write,
                             input logic [31:0] data, output int status, output logic [31:0] read_data,
                             input int limit = 400);
    int id;
    id = ring_next_id++;
    ring_queue.push_back('{1'b1, 1'b0, node, addr, write, data, 2'b00});
    ring_queue_id.push_back(id);
    status = -1;
    read_data = '0;
    for (int waited = 0; waited < limit; waited++) begin
      @(posedge ring_clk);
      if (ring_status.exists(id)) begin
        status = ring_status[id];
        if (ring_data.exists(id))
          read_data = ring_data[id];
        ring_status.delete(id);
        ring_data.delete(id);
        return;
      end
    end
    foreach (ring_pending[index])
      if (ring_pending[index].id == id) begin
        ring_pending.delete(index);
        break;
      end
  endtask

  task automatic ring_read(input int unit, input logic [7:0] addr, output logic [31:0] value);
    int status;
    ring_access(8'(unit), addr, 1'b0, '0, status, value);
    if (status != int'(RING_OK))
      fail($sformatf("ring: read of unit %0d address 0x%02h answered with status %0d", unit, addr, status));
  endtask

  task automatic ring_write(input int unit, input logic [7:0] addr, input logic [31:0] value);
    int status;
    logic [31:0] ignored;
    ring_access(8'(unit), addr, 1'b1, value, status, ignored);
    if (status != int'(RING_OK))
      fail($sformatf("ring: write of unit %0d address 0x%02h answered with status %0d", unit, addr, status));
  endtask

  task automatic ring_check(input int unit, input logic [7:0] addr, input logic [31:0] expected,
                            input string name, input logic [31:0] mask = '1);
    logic [31:0] value;
    ring_read(unit, addr, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("ring: unit %0d %s (0x%02h) reads 0x%08h, expected 0x%08h", unit, name, addr, value & mask,
                     expected & mask));
  endtask

  // sequencing helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  function automatic bit port_quiet(input int port);
    return replay_buffer[port].size() == 0 && tx_index[port] >= tx_length[port] &&
           buffer_returns[port].size() == 0 && injections[port].size() == 0 && !rx_wait[port];
  endfunction

  task automatic drain(input int limit = 20000);
    bit quiet;
    for (int port = 0; port < PORTS; port++) begin
      partner_new[port] = 1'b0;
      partner_control[port] = 0;
      injections[port].delete();
    end
    for (int waited = 0; waited < limit; waited += 8) begin
      wait_cycles(8);
      quiet = 1'b1;
      for (int port = 0; port < PORTS; port++) begin
        if (!port_quiet(port) || buffer_stall[port] != 0)
          quiet = 1'b0;
        if (rx_wait[port] && replay_buffer[port].size() == 0 && tx_index[port] >= tx_length[port] &&
            !partner_new[port]) begin
          partner_budget[port] = 1;
          partner_new[port] = 1'b1;
        end
      end
      if (quiet && cycle - last_export_cycle > 64)
        break;
    end
    for (int port = 0; port < PORTS; port++) begin
      if (!port_quiet(port))
        fail($sformatf("port %0d: traffic did not drain (%0d flits unacknowledged, %0d credits held back)", port,
                       replay_buffer[port].size(), buffer_returns[port].size()));
      while (sent_log[port].size() > 0 && sent_log[port][0].no_credit)
        void'(sent_log[port].pop_front());
      if (sent_log[port].size() > 0)
        fail($sformatf("port %0d: flit %0d was sent and acknowledged but never committed", port,
                       sent_log[port][0].seq));
    end
    wait_cycles(64);
  endtask

  task automatic traffic(input int ports, input int vc_mask, input int gap, input int control);
    for (int port = 0; port < PORTS; port++) begin
      if (!ports[port])
        continue;
      partner_new[port] = 1'b1;
      partner_budget[port] = -1;
      partner_vc_mask[port] = 16'(vc_mask);
      partner_gap[port] = gap;
      partner_control[port] = control;
    end
  endtask

  task automatic wait_commits(input int port, input int count, input int limit = 100000);
    int target;
    target = committed_flits[port] + count;
    for (int waited = 0; waited < limit && committed_flits[port] < target; waited++)
      wait_cycles(1);
    if (committed_flits[port] < target)
      fail($sformatf("port %0d: %0d flits committed, expected %0d", port, committed_flits[port], target));
  endtask

  task automatic wait_credits();
    for (int waited = 0; waited < 2000; waited++) begin
      bit ready;
      ready = 1'b1;
      for (int port = 0; port < PORTS; port++)
        for (int vc = 0; vc < VC_COUNT; vc++)
          if (exported[port][vc] < PRIVATE_CREDITS)
            ready = 1'b0;
      if (ready)
        break;
      wait_cycles(1);
    end
  endtask

  // asynchronous reset edges, kept clear of the core clock's edges
  task automatic async_offset();
    realtime offset;
    offset = real'(random_range(60, 880)) / 1000.0 * period_ns;
    #(offset);
  endtask

  task automatic core_reset(input real length_ns);
    async_offset();
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  // register checks
  task automatic check_counters(input int port, input bit per_vc);
    logic [31:0] seq_status;
    seq_status = {7'd0, rx_wait[port], rx_ack[port], rx_expected[port]};
    ring_check(port, REG_SEQ_STATUS, seq_status, "SEQ_STATUS");
    ring_check(port, REG_CRC_ERRORS, 32'(count_crc[port]), "CRC_ERRORS");
    ring_check(port, REG_SEQ_ERRORS, 32'(count_seq[port]), "SEQ_ERRORS");
    ring_check(port, REG_DUPLICATES, 32'(count_duplicate[port]), "DUPLICATES");
    if (sync_slack[port] == 0) begin
      ring_check(port, REG_FRAMING_ERRORS, 32'(count_framing[port]), "FRAMING_ERRORS");
    end else begin
      logic [31:0] value;
      ring_read(port, REG_FRAMING_ERRORS, value);
      if (value < 32'(count_framing[port]) || value > 32'(count_framing[port] + sync_slack[port]))
        fail($sformatf("ring: unit %0d FRAMING_ERRORS reads %0d, expected %0d to %0d", port, value,
                       count_framing[port], count_framing[port] + sync_slack[port]));
    end
    ring_check(port, REG_PORT_ERRORS, 32'(count_port[port]), "PORT_ERRORS");
    ring_check(port, REG_REPLAY_REQUESTS, 32'(count_replay[port]), "REPLAY_REQUESTS");
    ring_check(port, REG_CONTROL_FLITS, 32'(count_control[port]), "CONTROL_FLITS");
    if (per_vc)
      for (int vc = 0; vc < VC_COUNT; vc++) begin
        ring_check(port, REG_COMMITTED_BASE + 8'(vc), 32'(count_committed[port][vc]), $sformatf("COMMITTED[%0d]", vc));
        ring_check(port, REG_DROPPED_BASE + 8'(vc), 32'(count_dropped[port][vc]), $sformatf("DROPPED[%0d]", vc));
      end
  endtask

  // counters one event short of a carry into a chosen bit, or a random one when carry_bit is 0
  task automatic preset_counters(input int port, input bit per_vc, input int carry_bit);
    logic [31:0] value;
    for (int addr = REG_CRC_ERRORS; addr <= REG_CONTROL_FLITS; addr++) begin
      value = (32'd1 << random_range(1, 31)) - 32'd1;
      ring_write(port, 8'(addr), value);
      case (8'(addr))
        REG_CRC_ERRORS: count_crc[port] = int'(value);
        REG_SEQ_ERRORS: count_seq[port] = int'(value);
        REG_DUPLICATES: count_duplicate[port] = int'(value);
        REG_FRAMING_ERRORS: count_framing[port] = int'(value);
        REG_PORT_ERRORS: count_port[port] = int'(value);
        REG_REPLAY_REQUESTS: count_replay[port] = int'(value);
        default: count_control[port] = int'(value);
      endcase
    end
    if (!per_vc)
      return;
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      value = (32'd1 << random_range(1, 31)) - 32'd1;
      ring_write(port, REG_COMMITTED_BASE + 8'(vc), value);
      count_committed[port][vc] = int'(value);
      value = (32'd1 << (carry_bit > 0 ? carry_bit : random_range(1, 31))) - 32'd1;
      ring_write(port, REG_DROPPED_BASE + 8'(vc), value);
      count_dropped[port][vc] = int'(value);
    end
  endtask

  task automatic check_credit_registers(input int port);
    for (int vc = 0; vc < VC_COUNT; vc++)
      ring_check(port, REG_CREDITS_BASE + 8'(vc), {16'd0, 8'd0, 8'(held[port][vc])}, $sformatf("CREDITS[%0d]", vc));
  endtask

  // conservation at rest: every credit is held by a partner or free in the pool
  task automatic check_conservation();
    logic [31:0] free;
    int total;
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      ring_read(RING_TOP_UNIT, REG_POOL_FREE_BASE + 8'(vc), free);
      total = int'(free[7:0]);
      for (int port = 0; port < PORTS; port++) begin
        if (held[port][vc] != exported[port][vc] - buffer_commits[port][vc] ||
            returned[port][vc] != buffer_commits[port][vc])
          fail($sformatf("port %0d VC %0d: credit books disagree at rest", port, vc));
        if (avail[port][vc] != held[port][vc] && partner_vc_mask[port][vc] && partner_mode[port] == PARTNER_RUN)
          fail($sformatf("port %0d VC %0d: partner holds %0d credits, tile exported %0d net", port, vc,
                         avail[port][vc], held[port][vc]));
        if (held[port][vc] < PRIVATE_CREDITS || held[port][vc] > PRIVATE_CREDITS + loan_bound)
          fail($sformatf("port %0d VC %0d: %0d credits at rest, expected %0d plus loans", port, vc,
                         held[port][vc], PRIVATE_CREDITS));
        total += held[port][vc];
      end
      if (total != CREDIT_CEILING)
        fail($sformatf("VC %0d: partners hold and pool has %0d credits at rest, expected %0d", vc, total,
                       CREDIT_CEILING));
    end
  endtask

  task automatic check_defaults(input int port);
    ring_check(port, REG_TILE_ID, {16'd0, DESIGN_VERSION, 8'(VC_COUNT)}, "TILE_ID");
    ring_check(port, REG_CONTROL, 32'h1, "CONTROL", 32'h1);
    ring_check(port, REG_REPLAY_TIMEOUT, 32'(REPLAY_TIMEOUT_RESET), "REPLAY_TIMEOUT", 32'hFFFF);
    ring_check(port, REG_LOAN_THRESHOLD, 32'(LOAN_THRESHOLD_RESET), "LOAN_THRESHOLD", 32'hFF);
  endtask

  // ring register map
  `include "llr_ring_map.svh"

  localparam int STRAY_WORDS = 1200;

  function automatic bit map_holds(input int index, input int unit);
    return MAP_NODE[index] == MAP_TILE ? unit < MAP_TILE_UNITS : unit == MAP_POOL_UNIT;
  endfunction

  function automatic int map_find(input int node, input logic [7:0] address);
    for (int index = 0; index < MAP_SIZE; index++)
      if (MAP_NODE[index] == node && MAP_ADDRESS[index] == address)
        return index;
    fail($sformatf("ring map: no register at 0x%02h of node type %0d", address, node));
    return 0;
  endfunction

  // status fields and counters as the model has them
  function automatic logic [31:0] model_register(input int unit, input logic [7:0] address);
    int vc;
    int free;
    if (unit == MAP_POOL_UNIT) begin
      if (address < REG_POOL_FREE_BASE || address >= REG_POOL_FREE_BASE + 8'(VC_COUNT))
        return '0;
      vc = int'(address - REG_POOL_FREE_BASE);
      free = CREDIT_CEILING;
      for (int port = 0; port < PORTS; port++)
        free -= held[port][vc];
      return 32'(free);
    end
    vc = int'(address[4:0]);
    case (address)
      REG_SEQ_STATUS: return {7'd0, rx_wait[unit], rx_ack[unit], rx_expected[unit]};
      REG_CRC_ERRORS: return 32'(count_crc[unit]);
      REG_SEQ_ERRORS: return 32'(count_seq[unit]);
      REG_DUPLICATES: return 32'(count_duplicate[unit]);
      REG_FRAMING_ERRORS: return 32'(count_framing[unit]);
      REG_PORT_ERRORS: return 32'(count_port[unit]);
      REG_REPLAY_REQUESTS: return 32'(count_replay[unit]);
      REG_CONTROL_FLITS: return 32'(count_control[unit]);
      default: ;
    endcase
    if (address[7:5] == REG_COMMITTED_BASE[7:5])
      return 32'(count_committed[unit][vc]);
    if (address[7:5] == REG_DROPPED_BASE[7:5])
      return 32'(count_dropped[unit][vc]);
    if (address[7:5] == REG_CREDITS_BASE[7:5])
      return {16'd0, 8'd0, 8'(held[unit][vc])};
    return '0;
  endfunction

  function automatic void model_counter_set(input int unit, input logic [7:0] address, input logic [31:0] value);
    int vc;
    vc = int'(address[4:0]);
    case (address)
      REG_CRC_ERRORS: count_crc[unit] = int'(value);
      REG_SEQ_ERRORS: count_seq[unit] = int'(value);
      REG_DUPLICATES: count_duplicate[unit] = int'(value);
      REG_FRAMING_ERRORS: count_framing[unit] = int'(value);
      REG_PORT_ERRORS: count_port[unit] = int'(value);
      REG_REPLAY_REQUESTS: count_replay[unit] = int'(value);
      REG_CONTROL_FLITS: count_control[unit] = int'(value);
      default:
        if (address[7:5] == REG_COMMITTED_BASE[7:5])
          count_committed[unit][vc] = int'(value);
        else if (address[7:5] == REG_DROPPED_BASE[7:5])
          count_dropped[unit][vc] = int'(value);
        else
          fail($sformatf("ring map: 0x%02h is not a counter the model keeps", address));
    endcase
  endfunction

  // the map's fixed bits, with the live ones from the model
  function automatic logic [31:0] map_expected(input int index, input int unit);
    return (MAP_RESET[index] & ~MAP_LIVE[index]) | (model_register(unit, MAP_ADDRESS[index]) & MAP_LIVE[index]);
  endfunction

  task automatic map_check(input int unit, input int index, input logic [31:0] expected, input string when);
    logic [31:0] value;
    ring_read(unit, MAP_ADDRESS[index], value);
    if (value !== expected)
      fail($sformatf("ring map: unit %0d %s (0x%02h) %s reads 0x%08h, expected 0x%08h", unit, MAP_NAME[index],
                     MAP_ADDRESS[index], when, value, expected));
  endtask

  // reset values
  // A tile exports its pending credits within cycles of the reset, so CREDITS is read against the model, and
  // the credits that the map has pending and held at reset must be those the partner now holds.
  task automatic map_reset_check();
    logic [31:0] expected;
    for (int unit = 0; unit <= MAP_POOL_UNIT; unit++)
      for (int index = 0; index < MAP_SIZE; index++) begin
        if (!map_holds(index, unit))
          continue;
        expected = MAP_RESET[index];
        if (MAP_NODE[index] == MAP_TILE && MAP_ADDRESS[index][7:5] == REG_CREDITS_BASE[7:5]) begin
          expected = map_expected(index, unit);
          if (int'(MAP_RESET[index][15:8]) + int'(MAP_RESET[index][7:0]) != int'(expected[7:0]))
            fail($sformatf("ring map: %s resets to 0x%08h, which does not add up to the %0d credits exported",
                           MAP_NAME[index], MAP_RESET[index], expected[7:0]));
        end
        map_check(unit, index, expected, "after reset");
      end
  endtask

  // writability: every bit turned from its value, read back, then restored
  task automatic map_write_check(input int unit);
    logic [31:0] current [MAP_SIZE];
    for (int index = 0; index < MAP_SIZE; index++)
      if (map_holds(index, unit)) begin
        current[index] = map_expected(index, unit);
        ring_write(unit, MAP_ADDRESS[index], ~current[index]);
      end
    for (int index = 0; index < MAP_SIZE; index++)
      if (map_holds(index, unit))
        map_check(unit, index, (~current[index] & MAP_WRITABLE[index]) | (current[index] & ~MAP_WRITABLE[index]),
                  MAP_ACCESS[index] == MAP_RW ? "after a write" : "after a write it ignores");

    // in reverse, so that CONTROL enables loans again only after LOAN_THRESHOLD is back
    for (int index = MAP_SIZE - 1; index >= 0; index--)
      if (map_holds(index, unit) && MAP_ACCESS[index] == MAP_RW)
        ring_write(unit, MAP_ADDRESS[index], current[index]);
  endtask

  // collisions
  // The response to a write carries the counter as it stood in the write's cycle. With the model's count of every
  // event since, the written value, what the write found and what is read at rest give the events lost: the one
  // in the write's own cycle, if there was one.
  task automatic collide_write(input int unit, input int index, input logic [31:0] written, output logic [31:0] found);
    int status;
    if (!MAP_WRITE_WINS[index])
      fail($sformatf("ring map: %s has no collision rule", MAP_NAME[index]));
    ring_access(8'(unit), MAP_ADDRESS[index], 1'b1, written, status, found);
    if (status != int'(RING_OK))
      fail($sformatf("ring: write of unit %0d %s answered with status %0d", unit, MAP_NAME[index], status));
  endtask

  task automatic collide_result(input int unit, input int index, input logic [31:0] written, input logic [31:0] found,
                                output int lost);
    logic [31:0] value;
    logic [31:0] missing;
    ring_read(unit, MAP_ADDRESS[index], value);
    missing = written + model_register(unit, MAP_ADDRESS[index]) - found - value;
    lost = int'(missing);
    if (missing > 32'd1)
      fail($sformatf("ring: unit %0d %s written 0x%08h during events reads 0x%08h, %0d events from the write on",
                     unit, MAP_NAME[index], written, value, model_register(unit, MAP_ADDRESS[index]) - found));
    model_counter_set(unit, MAP_ADDRESS[index], value);
  endtask

  // a stray word in every cycle, so that each write meets an event
  task automatic collide_every_cycle();
    int index;
    int lost;
    int start [PORTS];
    logic [31:0] written [PORTS];
    logic [31:0] found [PORTS];
    index = map_find(MAP_TILE, REG_FRAMING_ERRORS);
    for (int port = 0; port < PORTS; port++) begin
      start[port] = count_framing[port];
      partner_gap[port] = 0;
      for (int word = 0; word < STRAY_WORDS; word += 3)
        inject(port, INJECT_STRAY, 3);
    end
    wait_cycles(32);
    for (int unit = 0; unit < MAP_TILE_UNITS; unit++) begin
      written[unit] = {8'(unit), 24'hF0_0000};
      collide_write(unit, index, written[unit], found[unit]);
    end
    for (int port = 0; port < PORTS; port++)
      wait_quiet(port);
    for (int unit = 0; unit < MAP_TILE_UNITS; unit++) begin
      if (int'(found[unit]) <= start[unit] || int'(found[unit]) >= count_framing[unit] - 1)
        fail($sformatf("ring: unit %0d FRAMING_ERRORS written outside the stray words", unit));
      collide_result(unit, index, written[unit], found[unit], lost);
      if (lost != 1)
        fail($sformatf("ring: unit %0d FRAMING_ERRORS written during an event in every cycle lost %0d events", unit,
                       lost));
    end
  endtask

  // commits on one VC every fourth cycle, VC after VC until some write has met one
  task automatic collide_commits();
    int index;
    int lost;
    int met;
    logic [31:0] written [PORTS];
    logic [31:0] found [PORTS];
    met = 0;
    for (int vc = 0; vc < VC_COUNT && met == 0; vc++) begin
      index = map_find(MAP_TILE, REG_COMMITTED_BASE + 8'(vc));
      traffic('1, 1 << vc, 0, 0);
      wait_cycles(200);
      for (int unit = 0; unit < MAP_TILE_UNITS; unit++) begin
        written[unit] = {8'(unit), 8'(vc), 16'hC000};
        collide_write(unit, index, written[unit], found[unit]);
      end
      drain();
      for (int unit = 0; unit < MAP_TILE_UNITS; unit++) begin
        collide_result(unit, index, written[unit], found[unit], lost);
        met += lost;
      end
    end
    if (met == 0)
      fail("ring: no COMMITTED write met a commit in its cycle");
  endtask

  // every counter of every tile written during traffic with errors
  task automatic collide_traffic();
    int lost;
    logic [31:0] written [PORTS][MAP_SIZE];
    logic [31:0] found [PORTS][MAP_SIZE];
    traffic('1, (1 << VC_COUNT) - 1, 0, 100);
    wait_cycles(200);
    for (int unit = 0; unit < MAP_TILE_UNITS; unit++)
      for (int index = 0; index < MAP_SIZE; index++) begin
        if (!map_holds(index, unit) || !MAP_WRITE_WINS[index])
          continue;
        if (injections[unit].size() == 0)
          case (random_range(0, 5))
            0: inject(unit, INJECT_CRC);
            1: inject(unit, INJECT_DUPLICATE, random_range(0, 3));
            2: inject(unit, INJECT_AHEAD_EDGE, random_range(0, VC_COUNT - 1));
            3: inject(unit, INJECT_STRAY, random_range(1, 3));
            4: inject(unit, INJECT_VC_RANGE, random_range(VC_COUNT, 15));
            default: inject(unit, INJECT_BEHIND_EDGE, random_range(0, VC_COUNT - 1));
          endcase
        written[unit][index] = {8'(unit), 8'(MAP_ADDRESS[index]), 16'(random64())};
        collide_write(unit, index, written[unit][index], found[unit][index]);
      end
    drain();
    for (int unit = 0; unit < MAP_TILE_UNITS; unit++)
      for (int index = 0; index < MAP_SIZE; index++)
        if (map_holds(index, unit) && MAP_WRITE_WINS[index])
          collide_result(unit, index, written[unit][index], found[unit][index], lost);
  endtask

  // crc check against the reference model's vectors
  task automatic crc_self_check();
    int file;
    int fields;
    string name;
    string verdict;
    logic [WORD_BITS-1:0] words [4];
    logic [31:0] crc;
    logic [31:0] residue;
    flit_t flit;
    int lines;
    if (crc_of_string("123456789") != 32'hCBF4_3926)
      fail("bench crc of 123456789 is wrong");
    file = $fopen("tests/cases/crc_vectors.txt", "r");
    if (file == 0) begin
      fail("cannot open tests/cases/crc_vectors.txt");
      return;
    end
    lines = 0;
    while (!$feof(file)) begin
      string line;
      if ($fgets(line, file) == 0)
        break;
      if (line.len() < 2 || line[0] == "#")
        continue;
      fields = $sscanf(line, "%s %h %h %h %h %h %h %s", name, words[0], words[1], words[2], words[3], crc, residue,
                       verdict);
      if (fields != 8) begin
        fail($sformatf("crc vector line unreadable: %s", line));
        continue;
      end
      for (int index = 0; index < 4; index++)
        flit[WORD_BITS*index +: WORD_BITS] = words[index];
      if (flit_crc(flit) != crc || flit_residue(flit) != residue ||
          (verdict == "good") != (flit_residue(flit) == CRC_RESIDUE))
        fail($sformatf("bench crc differs from the reference vector %s", name));
      lines++;
    end
    $fclose(file);
    if (lines < 10)
      fail($sformatf("only %0d crc vectors read", lines));
  endtask

  // initial state of every driver and model
  task automatic bench_init();
    scan_en = 1'b0;
    scan_in = '0;
    {ring_in_valid, ring_in_resp, ring_in_node, ring_in_addr, ring_in_write, ring_in_data, ring_in_status} = '0;
    for (int port = 0; port < PORTS; port++) begin
      fec_valid[port] = 1'b0;
      fec_data[port] = '0;
      fec_side[port] = '0;
      egr_in_valid[port] = 1'b0;
      egr_in_data[port] = '0;
      cb_valid[port] = 1'b0;
      cb_vc[port] = '0;
      partner_mode[port] = PARTNER_GARBAGE;
      partner_new[port] = 1'b0;
      partner_budget[port] = -1;
      partner_gap[port] = 0;
      partner_control[port] = 0;
      partner_vc_mask[port] = 16'((1 << VC_COUNT) - 1);
      partner_side_noise[port] = 1'b0;
      partner_virus[port] = 1'b0;
      partner_phase[port] = 0;
      partner_skip[port] = 1'b0;
      framing_end[port] = 1'b0;
      reverse_delay[port] = random_range(2, 12);
      ack_timeout[port] = ACK_TIMEOUT;
      ack_timeouts[port] = 0;
      stale_requests[port] = 0;
      coincidences[port] = 0;
      lost_totals[port] = 0;
      buffer_stall[port] = '0;
      buffer_delay_low[port] = 2;
      buffer_delay_high[port] = 24;
      buffer_garbage_vc[port] = 0;
      egress_mode[port] = EGRESS_RANDOM;
      egress_rate[port] = 900;
      egress_last[port] = '0;
      for (int slot = 0; slot < DEPTH; slot++) begin
        drive_valid[port][slot] = 1'b0;
        egress_expect_valid[port][slot] = 1'b0;
      end
      injections[port].delete();
      model_reset(port);
    end
    for (int slot = 0; slot < DEPTH; slot++)
      ring_expect_valid[slot] = 1'b0;
  endtask


  task automatic wait_quiet(input int port, input int limit = 4000);
    for (int waited = 0; waited < limit && !port_quiet(port); waited++) begin
      wait_cycles(1);
      if (rx_wait[port] && replay_buffer[port].size() == 0 && tx_index[port] >= tx_length[port] &&
          !partner_new[port]) begin
        partner_budget[port] = 1;
        partner_new[port] = 1'b1;
      end
    end
    if (!port_quiet(port))
      fail($sformatf("port %0d: did not come to rest", port));
  endtask

  task automatic inject(input int port, input int kind, input int argument = 0);
    injections[port].push_back('{kind, argument});
  endtask

  task automatic set_loan_limit(input int value);
    ring_write(RING_TOP_UNIT, REG_POOL_CONTROL, 32'(value));
    if (value > loan_bound)
      loan_bound = value;
  endtask

  task automatic set_timeout(input int port, input int value);
    ring_write(port, REG_REPLAY_TIMEOUT, 32'(value));
    timeout[port] = value;
  endtask

  // sustained workload
  task automatic test_workload();
    for (int port = 0; port < PORTS; port++)
      egress_mode[port] = EGRESS_FULL;
    wait_credits();
    measure_start();
    traffic('1, (1 << VC_COUNT) - 1, 0, 0);
    for (int port = 0; port < PORTS; port++)
      wait_commits(port, 2000 - committed_flits[port]);
    drain();
    measure_on = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      $display("port %0d: %0d words committed from cycle %0d to %0d, %.3f Gb/s", port, measure_words[port],
               measure_first[port], measure_last[port], port_gbps(port));
      if (port_gbps(port) < 544.0)
        fail($sformatf("port %0d: %.3f Gb/s, below the line rate of 544", port, port_gbps(port)));
    end
    for (int port = 0; port < PORTS; port++)
      check_counters(port, 1'b1);
    check_credit_registers(0);
    check_conservation();
    $display("FIGURE port_gbps %.3f", lowest_gbps());
  endtask

  // power virus
  task automatic test_virus();
    ring_idle_noise = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      egress_mode[port] = EGRESS_INVERT;
      partner_virus[port] = 1'b1;
      partner_side_noise[port] = 1'b1;
    end
    wait_credits();
    traffic('1, (1 << VC_COUNT) - 1, 0, 0);
    for (int port = 0; port < PORTS; port++)
      wait_commits(port, 1200 - committed_flits[port]);
    drain();
    for (int port = 0; port < PORTS; port++)
      check_counters(port, 1'b0);
  endtask

  // crc, sequence and framing errors over the 12-bit wrap
  task automatic test_errors();
    int kind;
    int port;
    wait_credits();
    traffic(8'hDE, (1 << VC_COUNT) - 1, 0, 20);
    preset_counters(0, 1'b1, 28);
    preset_counters(5, 1'b0, 0);
    traffic(8'h21, (1 << VC_COUNT) - 1, 0, 20);
    while (1) begin
      bit done;
      done = 1'b1;
      for (int other = 0; other < PORTS; other++)
        if (committed_flits[other] < 4200)
          done = 1'b0;
      if (done)
        break;
      wait_cycles(20);
      port = random_range(0, PORTS - 1);
      if (injections[port].size() > 0)
        continue;
      if (next_seq[port] >= 12'd4088 || next_seq[port] <= 12'd3) begin
        case (random_range(0, 3))
          0: inject(port, INJECT_LOSE);
          1: inject(port, INJECT_DUPLICATE, random_range(0, 3));
          2: inject(port, INJECT_CRC);
          default: inject(port, INJECT_HEADER_SEQ);
        endcase
        continue;
      end
      kind = random_range(0, 11);
      case (kind)
        0: inject(port, INJECT_CRC);
        1: begin
          inject(port, INJECT_CRC);
          inject(port, INJECT_CRC);
        end
        2: begin
          inject(port, INJECT_CRC);
          inject(port, INJECT_UNCORRECTABLE);
          inject(port, INJECT_CRC);
        end
        3: inject(port, INJECT_UNCORRECTABLE);
        4: inject(port, INJECT_LOSE);
        5: begin
          inject(port, INJECT_LOSE);
          inject(port, INJECT_LOSE);
        end
        6: inject(port, INJECT_DUPLICATE, random_range(0, 5));
        7: inject(port, INJECT_EARLY, random_range(1, 3));
        8: inject(port, INJECT_STRAY, random_range(1, 3));
        9: begin
          inject(port, INJECT_LOSE);
          inject(port, INJECT_CRC);
        end
        10: inject(port, INJECT_HEADER_SEQ);
        default: begin
          inject(port, INJECT_CRC);
          inject(port, INJECT_DUPLICATE, 0);
        end
      endcase
    end

    // a drop on every VC, across the carry of the preset DROPPED counters
    for (int vc = 0; vc < VC_COUNT; vc++)
      inject(0, INJECT_BEHIND_EDGE, vc);
    for (int waited = 0; waited < 2000 && injections[0].size() > 0; waited += 8)
      wait_cycles(8);
    drain();
    for (int other = 0; other < PORTS; other++)
      check_counters(other, other < 2);
    check_conservation();
  endtask

  // lost replay requests and corrupted replays, recovered by the replay timer
  task automatic test_replay_loss();
    int short_timeout;
    int requests [PORTS];
    wait_credits();
    short_timeout = 96;
    for (int port = 0; port < 6; port++)
      set_timeout(port, short_timeout);
    traffic('1, (1 << VC_COUNT) - 1, 0, 0);
    wait_cycles(200);

    // full replay buffer, request lost
    inject(1, INJECT_DROP_REPLAY);
    inject(1, INJECT_CRC);

    // corrupted replayed flit
    inject(2, INJECT_CORRUPT_REPLAY);
    inject(2, INJECT_CRC);

    // lost sequence error request, and a lost request with a corrupted replay
    inject(4, INJECT_DROP_REPLAY);
    inject(4, INJECT_CORRUPT_REPLAY);
    inject(4, INJECT_CRC);
    inject(5, INJECT_DROP_REPLAY);
    inject(5, INJECT_LOSE);

    // default timeout
    inject(6, INJECT_DROP_REPLAY);
    inject(6, INJECT_CRC);
    inject(7, INJECT_CORRUPT_REPLAY);
    inject(7, INJECT_HEADER_ACK);

    fork
      test_replay_idle(0);
      test_replay_aligned(3);
    join
    partner_budget[3] = -1;
    partner_budget[0] = -1;
    wait_cycles(1000);
    drain();
    if (coincidences[3] == 0)
      fail("port 3: no acceptance fell in the cycle of a timer expiry");
    for (int port = 0; port < PORTS; port++)
      $display("port %0d: %0d stale replay requests ignored, %0d acknowledgment time-outs", port,
               stale_requests[port], ack_timeouts[port]);

    // A timer period with bit 14 set runs out on every idle port. The partner has nothing to
    // resend for the request of a corrupted control flit, so the wait ends only on the next new flit.
    for (int port = 0; port < PORTS; port++) begin
      set_timeout(port, 16'h4000 + 16'(port * 5 + 3));
      ring_check(port, REG_REPLAY_TIMEOUT, 32'h4000 + 32'(port * 5 + 3), "REPLAY_TIMEOUT", 32'hFFFF);
      requests[port] = count_replay[port];
      inject(port, INJECT_CONTROL_BAD);
    end
    for (int waited = 0; waited < 20000; waited += 64) begin
      bit done;
      done = 1'b1;
      for (int port = 0; port < PORTS; port++)
        if (count_replay[port] - requests[port] < 2)
          done = 1'b0;
      if (done)
        break;
      wait_cycles(64);
    end
    for (int port = 0; port < PORTS; port++)
      if (count_replay[port] - requests[port] != 2)
        fail($sformatf("port %0d: %0d replay requests with a timer period of %0d, expected 2", port,
                       count_replay[port] - requests[port], timeout[port]));
    drain();
    for (int port = 0; port < PORTS; port++)
      check_counters(port, 1'b0);
  endtask

  // idle sender: lost requests, a replay wait that only the timer ends, and flits that vanish
  task automatic test_replay_idle(input int port);
    int requests;
    int timeouts;
    partner_new[port] = 1'b0;
    wait_quiet(port);
    for (int lost = 1; lost <= 2; lost++) begin
      for (int count = 0; count < lost; count++)
        inject(port, INJECT_DROP_REPLAY);
      inject(port, INJECT_CRC);
      partner_budget[port] = 1;
      partner_new[port] = 1'b1;
      wait_commits(port, 1);
      wait_quiet(port);
    end

    // The request of a corrupted control flit asks for a flit not yet sent. The next data flit is
    // corrupted in replay wait and raises nothing, so only the timer's request brings it again.
    requests = count_replay[port];
    inject(port, INJECT_CONTROL_BAD);
    wait_cycles(48);
    inject(port, INJECT_CRC);
    partner_budget[port] = 1;
    partner_new[port] = 1'b1;
    wait_commits(port, 1);
    if (count_replay[port] - requests != 2)
      fail($sformatf("port %0d: %0d replay requests for a corrupted control and data flit, expected 2", port,
                     count_replay[port] - requests));
    wait_quiet(port);

    // one and then two flits lost with their start words at the end of a burst
    ack_timeout[port] = 300;
    for (int count = 1; count <= 2; count++) begin
      timeouts = ack_timeouts[port];
      vanish_seq[port] = next_seq[port] + 12'(4 - count);
      vanish_count[port] = count;
      partner_budget[port] = 4;
      partner_new[port] = 1'b1;
      wait_commits(port, 4);
      wait_quiet(port);
      if (ack_timeouts[port] == timeouts)
        fail($sformatf("port %0d: %0d flits lost at the end of a burst came back without an acknowledgment time-out",
                       port, count));
    end
    ack_timeout[port] = ACK_TIMEOUT;
  endtask

  // replayed flit accepted around the timer expiry and in its cycle
  task automatic test_replay_aligned(input int port);
    int stale;
    partner_new[port] = 1'b0;
    wait_quiet(port);
    for (int offset = -3; offset <= 3; offset++)
      replay_aligned(port, offset);

    // a timer request that waits for a reverse flit while its flit is accepted
    stale = stale_requests[port];
    for (int attempt = 0; attempt < 4 && stale_requests[port] == stale; attempt++)
      replay_aligned(port, ALIGN_STALE);
    if (stale_requests[port] == stale)
      fail($sformatf("port %0d: no stale replay request reached the partner", port));
  endtask

  task automatic replay_aligned(input int port, input int offset);
    inject(port, INJECT_ALIGN_REPLAY, offset);
    inject(port, INJECT_CRC);
    partner_budget[port] = 1;
    partner_new[port] = 1'b1;
    wait_commits(port, 1);
    wait_quiet(port);
  endtask

  // header corruption, control flits and the sequence window edges
  task automatic test_header();
    bit done;
    wait_credits();

    // flit 1 followed at once by a duplicate of flit 0 or of flit 1
    for (int port = 0; port < PORTS; port++) begin
      echo_after[port] = 1;
      echo_distance[port] = port % 2 == 0 ? 2 : 1;
    end
    traffic(8'hFD, (1 << VC_COUNT) - 1, 0, 0);
    preset_counters(1, 1'b1, 0);
    traffic(8'h02, (1 << VC_COUNT) - 1, 0, 0);
    do begin
      wait_cycles(8);
      done = 1'b1;
      for (int port = 0; port < PORTS; port++)
        if (echo_after[port] >= 0 || echo_due[port])
          done = 1'b0;
    end while (!done);

    traffic('1, (1 << VC_COUNT) - 1, 100, 100);
    for (int round = 0; round < 3; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        inject(port, INJECT_HEADER_VC);
        inject(port, INJECT_CONTROL);
        inject(port, INJECT_VC_RANGE, random_range(VC_COUNT, 15));
        inject(port, INJECT_HEADER_SEQ);
        inject(port, INJECT_RESERVED);
        inject(port, INJECT_CONTROL_BAD);
        inject(port, INJECT_HEADER_ACK);
        inject(port, INJECT_HEADER_ANY);
        inject(port, INJECT_CONTROL);
        inject(port, INJECT_UNCORRECTABLE);
      end
      wait_cycles(1200);
    end

    // sequence window edges, from rest
    for (int port = 0; port < PORTS; port++)
      partner_new[port] = 1'b0;
    for (int port = 0; port < PORTS; port++)
      wait_quiet(port);
    for (int port = 0; port < PORTS; port++) begin
      inject(port, INJECT_BEHIND_EDGE, port % VC_COUNT);
      inject(port, INJECT_DUPLICATE, 0);
      inject(port, INJECT_AHEAD_EDGE, (port + 3) % VC_COUNT);
      partner_budget[port] = 2;
      partner_new[port] = 1'b1;
    end
    wait_cycles(600);
    drain();
    for (int port = 0; port < PORTS; port++)
      check_counters(port, port < 2);
  endtask

  // credits and pool lending at their limits
  task automatic test_credits();
    int held_before [PORTS][VC_COUNT];
    int returns_before [PORTS][VC_COUNT];
    logic [31:0] value;
    int total;
    int first_count;
    wait_credits();
    wait_cycles(64);
    first_count = PRIVATE_CREDITS < 15 ? PRIVATE_CREDITS : 15;
    for (int port = 0; port < PORTS; port++)
      for (int vc = 0; vc < VC_COUNT; vc++)
        if (exported[port][vc] != PRIVATE_CREDITS || first_export[port][vc] != first_count ||
            second_export[port][vc] != PRIVATE_CREDITS - first_count)
          fail($sformatf("port %0d VC %0d: %0d credits exported after reset as %0d and %0d, expected %0d as %0d and %0d",
                         port, vc, exported[port][vc], first_export[port][vc], second_export[port][vc],
                         PRIVATE_CREDITS, first_count, PRIVATE_CREDITS - first_count));
    check_credit_registers(0);
    check_credit_registers(5);
    for (int vc = 0; vc < VC_COUNT; vc++)
      ring_check(RING_TOP_UNIT, REG_POOL_FREE_BASE + 8'(vc), 32'(POOL_CREDITS), $sformatf("POOL_FREE[%0d]", vc));

    // Every port is on VC 0 with the central buffer holding every credit. Each reverse flit with a new
    // VC 0 total is lost, so the partner learns of its last credits only from a repeated total.
    for (int port = 0; port < PORTS; port++) begin
      buffer_stall[port] = 16'h0001;
      lose_total_vc[port] = 0;
    end
    traffic('1, 1, 0, 0);
    wait_cycles(1500);
    total = 0;
    for (int port = 0; port < PORTS; port++) begin
      total += exported[port][0];
      if (held[port][0] != 0)
        fail($sformatf("port %0d: %0d credits left on VC 0 with the central buffer full", port, held[port][0]));
      if (lost_totals[port] == 0)
        fail($sformatf("port %0d: no reverse flit with a new credit total was lost", port));
      lose_total_vc[port] = -1;
    end
    if (total != CREDIT_CEILING)
      fail($sformatf("VC 0: %0d credits exported with the pool drained, expected %0d", total, CREDIT_CEILING));
    ring_check(RING_TOP_UNIT, REG_POOL_FREE_BASE, 32'd0, "POOL_FREE[0]", 32'hFF);

    // no credit, an out-of-range return, and then every return in one cycle
    inject(0, INJECT_NO_CREDIT, 0);
    for (int port = 0; port < PORTS; port++)
      buffer_garbage_vc[port] = 4;
    wait_cycles(200);
    total = 0;
    for (int port = 0; port < PORTS; port++)
      total += exported[port][0];
    if (total != CREDIT_CEILING)
      fail($sformatf("VC 0: out-of-range returns released credits (%0d exported)", total));
    for (int port = 0; port < PORTS; port++)
      buffer_stall[port] = '0;
    wait_cycles(400);
    drain();
    check_conservation();

    // lowered loan limit, loans disabled, thresholds at zero and above the private allocation
    set_loan_limit(2);
    ring_check(RING_TOP_UNIT, REG_POOL_CONTROL, 32'd2, "POOL_CONTROL", 32'hFF);
    ring_write(4, REG_CONTROL, 32'd0);
    ring_write(5, REG_LOAN_THRESHOLD, 32'd0);
    ring_write(6, REG_LOAN_THRESHOLD, 32'd20);
    for (int port = 4; port < PORTS; port++)
      buffer_stall[port] = 16'h0002;
    traffic(8'hF0, 2, 0, 0);
    wait_cycles(1000);
    for (int port = 4; port < PORTS; port++) begin
      int expected;
      expected = port < 6 ? PRIVATE_CREDITS : PRIVATE_CREDITS + 2;
      if (exported[port][1] != expected)
        fail($sformatf("port %0d VC 1: %0d credits exported with loans limited, expected %0d", port,
                       exported[port][1], expected));
    end
    ring_check(RING_TOP_UNIT, REG_POOL_FREE_BASE + 8'd1, 32'(POOL_CREDITS - 4), "POOL_FREE[1]", 32'hFF);
    ring_read(4, REG_CREDITS_BASE + 8'd1, value);
    if (value[7:0] != 8'd0 || value[15:8] != 8'd0)
      fail($sformatf("port 4 CREDITS[1] reads 0x%04h with every credit used", value[15:0]));
    inject(4, INJECT_NO_CREDIT, 1);
    inject(5, INJECT_VC_RANGE, VC_COUNT + 3);
    wait_cycles(200);
    for (int port = 4; port < PORTS; port++)
      buffer_stall[port] = '0;
    wait_cycles(300);
    drain();
    check_conservation();
    set_loan_limit(int'(LOAN_LIMIT_RESET));
    ring_write(4, REG_CONTROL, 32'd1);
    ring_write(5, REG_LOAN_THRESHOLD, 32'(LOAN_THRESHOLD_RESET));
    ring_write(6, REG_LOAN_THRESHOLD, 32'(LOAN_THRESHOLD_RESET));

    // loans on each VC in turn, with the central buffer holding that VC and another VC flowing
    test_loan_rounds();

    // Every port asks for loans on every VC at once, and the limit is lowered while they are held.
    // A threshold above any total keeps a request waiting whenever a return repays a loan.
    set_loan_limit(0);
    for (int port = 0; port < PORTS; port++)
      for (int vc = 0; vc < VC_COUNT; vc++)
        held_before[port][vc] = held[port][vc] > PRIVATE_CREDITS + 4 ? held[port][vc] : PRIVATE_CREDITS + 4;
    for (int port = 0; port < PORTS; port++)
      ring_write(port, REG_LOAN_THRESHOLD, 32'd200);
    set_loan_limit(4);
    wait_cycles(200);
    check_loans(held_before);
    set_loan_limit(1);
    for (int port = 0; port < PORTS; port++)
      for (int vc = 0; vc < VC_COUNT; vc++) begin
        returns_before[port][vc] = returned[port][vc];
        held_before[port][vc] = PRIVATE_CREDITS + 1;
      end
    traffic('1, (1 << VC_COUNT) - 1, 700, 0);
    for (int waited = 0; waited < 8000; waited += 64) begin
      bit done;
      done = 1'b1;
      for (int port = 0; port < PORTS; port++)
        for (int vc = 0; vc < VC_COUNT; vc++)
          if (returned[port][vc] - returns_before[port][vc] < 6)
            done = 1'b0;
      if (done)
        break;
      wait_cycles(64);
    end
    drain();
    check_loans(held_before);
    for (int port = 0; port < PORTS; port++)
      ring_write(port, REG_LOAN_THRESHOLD, 32'(LOAN_THRESHOLD_RESET));
    set_loan_limit(int'(LOAN_LIMIT_RESET));

    // loans up to a threshold above the private allocation, at rest
    for (int port = 0; port < PORTS; port++)
      for (int vc = 0; vc < VC_COUNT; vc++)
        held_before[port][vc] = held[port][vc] > PRIVATE_CREDITS + 4 ? held[port][vc] : PRIVATE_CREDITS + 4;
    for (int port = 0; port < PORTS; port++)
      ring_write(port, REG_LOAN_THRESHOLD, 32'(PRIVATE_CREDITS + 4));
    wait_cycles(200);
    check_loans(held_before);
    for (int port = 0; port < PORTS; port++)
      ring_write(port, REG_LOAN_THRESHOLD, 32'(LOAN_THRESHOLD_RESET));

    // mixed traffic with slow and fast returns
    for (int port = 0; port < PORTS; port++) begin
      buffer_delay_low[port] = port < 4 ? 1 : 40;
      buffer_delay_high[port] = port < 4 ? 4 : 120;
    end
    traffic('1, (1 << VC_COUNT) - 1, 0, 0);
    wait_cycles(1500);
    drain();
    check_conservation();
    for (int port = 0; port < PORTS; port++)
      check_counters(port, port == 0 || port == 4);
  endtask

  // credits held at rest against the pool's free count
  task automatic check_loans(input int expected [PORTS][VC_COUNT]);
    logic [31:0] free;
    int lent;
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      lent = 0;
      for (int port = 0; port < PORTS; port++) begin
        if (held[port][vc] != expected[port][vc])
          fail($sformatf("port %0d VC %0d: %0d credits held at rest, expected %0d", port, vc, held[port][vc],
                         expected[port][vc]));
        lent += expected[port][vc] - PRIVATE_CREDITS;
      end
      ring_read(RING_TOP_UNIT, REG_POOL_FREE_BASE + 8'(vc), free);
      if (int'(free[7:0]) != POOL_CREDITS - lent)
        fail($sformatf("VC %0d: POOL_FREE reads %0d with %0d credits lent, expected %0d", vc, free[7:0], lent,
                       POOL_CREDITS - lent));
    end
  endtask

  task automatic test_loan_rounds();
    int lenders;
    int loan_vc [PORTS];
    int other_vc;
    int waited;
    bit done;
    lenders = VC_COUNT < PORTS ? VC_COUNT : PORTS;
    for (int round = 0; round < VC_COUNT; round++) begin
      for (int port = 0; port < lenders; port++) begin
        loan_vc[port] = (round + port) % VC_COUNT;
        other_vc = (loan_vc[port] + VC_COUNT / 2) % VC_COUNT;
        buffer_stall[port] = 16'(1 << loan_vc[port]);
        buffer_delay_low[port] = 1;
        buffer_delay_high[port] = 4;
        traffic(1 << port, (1 << loan_vc[port]) | (1 << other_vc), 0, 0);
      end

      // every private and loaned credit of the stalled VC used
      waited = 0;
      do begin
        wait_cycles(16);
        waited += 16;
        done = 1'b1;
        for (int port = 0; port < lenders; port++)
          if (held[port][loan_vc[port]] != 0 ||
              exported[port][loan_vc[port]] - returned[port][loan_vc[port]] != PRIVATE_CREDITS + loan_bound)
            done = 1'b0;
      end while (!done && waited < 3000);
      for (int port = 0; port < lenders; port++)
        if (held[port][loan_vc[port]] != 0 ||
            exported[port][loan_vc[port]] - returned[port][loan_vc[port]] != PRIVATE_CREDITS + loan_bound)
          fail($sformatf("port %0d VC %0d: %0d credits out and %0d held with the central buffer full, expected %0d",
                         port, loan_vc[port], exported[port][loan_vc[port]] - returned[port][loan_vc[port]],
                         held[port][loan_vc[port]], PRIVATE_CREDITS + loan_bound));

      // a flit without a credit on the stalled VC while the other VC commits
      for (int port = 0; port < lenders; port++)
        inject(port, INJECT_NO_CREDIT, loan_vc[port]);
      wait_cycles(150);
      ring_check(round % lenders, REG_CREDITS_BASE + 8'(loan_vc[round % lenders]), 32'd0,
                 $sformatf("CREDITS[%0d] with every credit used", loan_vc[round % lenders]));
      for (int port = 0; port < lenders; port++)
        buffer_stall[port] = '0;
      drain();
    end
    check_conservation();
  endtask

  // idle gaps on every interface, and the throughput figure's response to one idle cycle
  task automatic test_gaps();
    real rate;
    ring_idle_noise = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      partner_side_noise[port] = 1'b1;
      egress_mode[port] = EGRESS_RANDOM;
      egress_rate[port] = 500;
      buffer_delay_low[port] = 1;
      buffer_delay_high[port] = 60;
    end
    wait_credits();
    traffic('1, (1 << VC_COUNT) - 1, 300, 150);
    fork
      begin
        logic [31:0] value;
        for (int access = 0; access < 16; access++) begin
          wait_ring(random_range(1, 40));
          ring_read(access % PORTS, REG_TILE_ID, value);
        end
      end
      wait_cycles(3000);
    join
    for (int port = 0; port < PORTS; port++)
      inject(port, INJECT_CRC);
    wait_cycles(1000);
    drain();

    for (int port = 0; port < PORTS; port++) begin
      egress_mode[port] = EGRESS_FULL;
      buffer_delay_high[port] = 20;
    end
    measure_start();
    traffic('1, (1 << VC_COUNT) - 1, 0, 0);
    for (int port = 0; port < PORTS; port++)
      wait_commits(port, 100);
    partner_skip[3] = 1'b1;
    for (int port = 0; port < PORTS; port++)
      wait_commits(port, 100);
    drain();
    measure_on = 1'b0;
    for (int port = 0; port < PORTS; port++)
      $display("port %0d: %0d words committed from cycle %0d to %0d", port, measure_words[port],
               measure_first[port], measure_last[port]);
    rate = port_gbps(3);
    $display("port_gbps with one idle cycle on port 3: %.3f", rate);
    if (rate >= 544.0)
      fail($sformatf("one idle cycle on port 3 left its rate at %.3f", rate));
    if (lowest_gbps() != rate)
      fail("one idle cycle on port 3 did not lower the lowest port's rate");
    for (int port = 0; port < PORTS; port++)
      if (port != 3 && port_gbps(port) != 544.0)
        fail($sformatf("port %0d: %.3f Gb/s at full rate", port, port_gbps(port)));
    for (int port = 0; port < PORTS; port++)
      check_counters(port, 1'b0);
    check_conservation();
  endtask

  // every register of the ring, from the ring map
  task automatic test_ring();
    int status;
    logic [31:0] value;
    logic [7:0] unlisted [8];
    int first_status;
    int second_status;
    wait_credits();
    wait_cycles(64);

    map_reset_check();

    // addresses and units that do not exist
    unlisted = '{8'h0C, 8'h3F, REG_COMMITTED_BASE + 8'(VC_COUNT), 8'h5F, REG_DROPPED_BASE + 8'(VC_COUNT), 8'h7F,
                 REG_CREDITS_BASE + 8'(VC_COUNT), 8'hFF};
    for (int index = 0; index < 8; index++) begin
      ring_access(8'(index), unlisted[index], 1'b0, '0, status, value);
      if (status != int'(RING_NO_REGISTER))
        fail($sformatf("ring: unit %0d address 0x%02h answered with status %0d, expected 2", index, unlisted[index],
                       status));
      ring_access(8'(index), unlisted[7 - index], 1'b1, 32'hFFFF_FFFF, status, value);
      if (status != int'(RING_NO_REGISTER))
        fail($sformatf("ring: write to unit %0d address 0x%02h answered with status %0d, expected 2", index,
                       unlisted[7 - index], status));
    end
    foreach (unlisted[index]) begin
      if (unlisted[index] == REG_POOL_ID || unlisted[index] == REG_POOL_CONTROL)
        continue;
      ring_access(8'(RING_TOP_UNIT), index == 0 ? 8'h02 : unlisted[index], 1'(index % 2), '0, status, value);
      if (status != int'(RING_NO_REGISTER))
        fail($sformatf("ring: top address 0x%02h answered with status %0d, expected 2", unlisted[index], status));
    end
    for (int unit = RING_TOP_UNIT + 1; unit < 16; unit++) begin
      ring_access(8'(unit), 8'(random64()), 1'(unit % 2), 32'(random64()), status, value);
      if (status != int'(RING_NO_REGISTER))
        fail($sformatf("ring: unit %0d answered with status %0d, expected 2", unit, status));
    end

    // writability
    for (int unit = 0; unit <= MAP_POOL_UNIT; unit++)
      map_write_check(unit);
    for (int port = 0; port < PORTS; port++)
      check_counters(port, 1'b1);

    // counters wrap at 32 bits
    ring_write(1, REG_COMMITTED_BASE + 8'd2, 32'hFFFF_FFFE);
    count_committed[1][2] = 32'hFFFF_FFFE;
    ring_write(2, REG_CRC_ERRORS, 32'hFFFF_FFFF);
    count_crc[2] = 32'hFFFF_FFFF;
    partner_vc_mask[1] = 16'h0004;
    partner_budget[1] = 3;
    partner_new[1] = 1'b1;
    inject(2, INJECT_CRC);
    partner_budget[2] = 2;
    partner_new[2] = 1'b1;
    wait_commits(1, 3);
    wait_commits(2, 2);
    wait_quiet(1);
    wait_quiet(2);
    ring_check(1, REG_COMMITTED_BASE + 8'd2, 32'd1, "COMMITTED[2] after the wrap");
    ring_check(2, REG_CRC_ERRORS, 32'd0, "CRC_ERRORS after the wrap");
    check_counters(1, 1'b1);
    check_counters(2, 1'b0);

    // passing packets, alone and around an own access
    for (int index = 0; index < 24; index++)
      ring_queue.push_back('{1'b1, 1'(index % 3 == 0), 8'(random_range(16, 255)), 8'(random64()), 1'(random64()),
                             32'(random64()), 2'(random64())});
    for (int index = 0; index < 24; index++)
      ring_queue_id.push_back(-1);
    wait_ring(40);
    fork
      ring_access(8'd7, REG_TILE_ID, 1'b0, '0, first_status, value);
      begin
        wait_ring(2);
        for (int index = 0; index < 30; index++) begin
          ring_queue.push_back('{1'b1, 1'(index % 2), 8'(random_range(16, 255)), 8'(random64()), 1'(random64()),
                                 32'(random64()), 2'(random64())});
          ring_queue_id.push_back(-1);
        end
      end
    join
    if (first_status != int'(RING_OK) || value != {16'd0, DESIGN_VERSION, 8'(VC_COUNT)})
      fail($sformatf("ring: access among passing packets answered status %0d data 0x%08h", first_status, value));

    // a second request while one is served
    fork
      ring_access(8'd7, REG_SEQ_STATUS, 1'b0, '0, first_status, value);
      begin
        logic [31:0] busy_value;
        wait_ring(1);
        ring_access(8'd0, REG_TILE_ID, 1'b0, '0, second_status, busy_value);
      end
    join
    if (first_status != int'(RING_OK))
      fail($sformatf("ring: first of two requests answered with status %0d", first_status));
    if (second_status != int'(RING_BUSY))
      fail($sformatf("ring: request during another answered with status %0d, expected 3", second_status));

    // writes that meet counter events
    collide_every_cycle();
    collide_commits();
    collide_traffic();
    for (int port = 0; port < PORTS; port++)
      check_counters(port, 1'b1);

    // accesses during traffic on every port
    traffic('1, (1 << VC_COUNT) - 1, 50, 50);
    for (int port = 0; port < PORTS; port++) begin
      ring_write(port, REG_LOAN_THRESHOLD, 32'd6);
      ring_check(port, REG_LOAN_THRESHOLD, 32'd6, "LOAN_THRESHOLD", 32'hFF);
    end
    drain();
    for (int port = 0; port < PORTS; port++)
      check_counters(port, 1'b0);
    check_conservation();
  endtask

  // first ring access after a reset
  logic [31:0] first_value;

  task automatic first_access(input int unit, input bit core_side, input bit ring_side,
                              input logic [7:0] addr = REG_TILE_ID);
    int status;
    logic [31:0] value;
    ring_access(8'(unit), addr, 1'b0, '0, status, value, 150);
    if (status == int'(RING_OK)) begin
      if (addr == REG_TILE_ID && value != {16'd0, DESIGN_VERSION, 8'(VC_COUNT)})
        fail($sformatf("ring: first access after reset read 0x%08h", value));
    end else if (!(status == int'(RING_RESET) && core_side) && !(status == -1 && ring_side)) begin
      fail($sformatf("ring: first access after reset answered with status %0d", status));
    end
    for (int attempt = 0; attempt < 40 && status != int'(RING_OK); attempt++) begin
      wait_ring(4);
      ring_access(8'(unit), addr, 1'b0, '0, status, value, 150);
    end
    first_value = value;
    if (status != int'(RING_OK))
      fail($sformatf("ring: unit %0d not served after reset (status %0d)", unit, status));
  endtask

  // core reset alone in mid-traffic
  task automatic test_reset_core();
    int status [3];
    logic [31:0] value [3];
    int lead;
    bit served;
    wait_credits();
    traffic('1, (1 << VC_COUNT) - 1, 0, 0);
    for (int round = 0; round < 3; round++) begin
      int unit;
      unit = round * 3;
      wait_cycles(random_range(300, 700));
      inject(round, INJECT_CRC);
      wait_cycles(random_range(0, 20));
      lead = random_range(0, 3);
      served = 1'b0;
      fork
        begin
          ring_access(8'(unit), REG_REPLAY_TIMEOUT, 1'b1, 32'h0777, status[0], value[0]);
          wait_ring(lead + 8);
          ring_access(8'((unit + 1) % PORTS), REG_TILE_ID, 1'b0, '0, status[1], value[1]);
          ring_access(8'(RING_TOP_UNIT), REG_POOL_FREE_BASE, 1'b0, '0, status[2], value[2]);
          served = 1'b1;
        end
        begin
          wait_ring(lead);
          async_offset();
          core_rst_n = 1'b0;
          #(MIN_RESET_NS);
          wait (served);
          async_offset();
          core_rst_n = 1'b1;
          first_access(unit, 1'b1, 1'b0);
        end
      join
      if (status[0] != int'(RING_OK) && status[0] != int'(RING_RESET))
        fail($sformatf("ring: access in flight at core reset answered with status %0d", status[0]));
      if (status[1] != int'(RING_RESET))
        fail($sformatf("ring: tile access during core reset answered with status %0d, expected 1", status[1]));
      if (!(status[2] == int'(RING_RESET) || (status[2] == int'(RING_OK) && value[2][7:0] == 8'(POOL_CREDITS))))
        fail($sformatf("ring: pool access during core reset answered status %0d data 0x%08h", status[2], value[2]));
      check_defaults(unit);
      ring_check(RING_TOP_UNIT, REG_POOL_CONTROL, 32'(LOAN_LIMIT_RESET), "POOL_CONTROL", 32'hFF);
      wait_credits();
    end
    wait_cycles(600);
    drain();
    for (int port = 0; port < PORTS; port++)
      check_counters(port, port == 0);
    check_conservation();
  endtask

  // ring reset alone in mid-traffic
  task automatic test_reset_ring();
    int lead;
    int status;
    logic [31:0] value;
    wait_credits();
    traffic('1, (1 << VC_COUNT) - 1, 0, 20);
    for (int round = 0; round < 4; round++) begin
      int unit;
      unit = round * 2 + 1;
      lead = random_range(0, 12);
      wait_cycles(random_range(200, 400));
      inject(unit, INJECT_CRC);
      fork
        ring_access(8'(unit), REG_LOAN_THRESHOLD, 1'b1, 32'(5 + round), status, value);
        begin
          wait_ring(lead);
          async_offset();
          ring_rst_n = 1'b0;

          // flits dropped while the ring reset is held
          #(20.0);
          inject(unit, INJECT_DUPLICATE, 0);
          inject(unit, INJECT_CRC);
          inject((unit + 1) % PORTS, INJECT_HEADER_SEQ);
          #(MIN_RESET_NS + real'(random_range(0, 40)));
          ring_rst_n = 1'b1;
          first_access(unit, 1'b0, 1'b1);
        end
        begin
          wait_ring(lead + RING_SETTLE + 2);
          ring_queue.push_back('{1'b1, 1'b0, 8'h35, 8'h11, 1'b1, 32'h1234_5678, 2'b00});
          ring_queue_id.push_back(-1);
        end
      join
      if (status != -1 && status != int'(RING_OK))
        fail($sformatf("ring: access in flight at ring reset answered with status %0d", status));
      ring_read(unit, REG_LOAN_THRESHOLD, value);
      if (value[7:0] != LOAN_THRESHOLD_RESET && value[7:0] != 8'(5 + round))
        fail($sformatf("ring: LOAN_THRESHOLD written across a ring reset reads %0d", value[7:0]));
      ring_write(unit, REG_LOAN_THRESHOLD, 32'(LOAN_THRESHOLD_RESET));
      ring_queue.push_back('{1'b1, 1'b1, 8'h01, 8'h22, 1'b0, 32'h8765_4321, 2'b01});
      ring_queue_id.push_back(-1);
      check_defaults(unit);
    end
    wait_cycles(400);
    drain();
    for (int port = 0; port < PORTS; port++)
      check_counters(port, port == 0);
    check_conservation();
  endtask

  // minimum-length resets in every cycle of a ring-to-core transfer
  task automatic test_reset_min();
    int status;
    logic [31:0] value;
    realtime started;
    realtime span;
    int steps;
    bit answered;
    logic [15:0] timeout_value [PORTS];
    wait_credits();
    traffic(8'h03, (1 << VC_COUNT) - 1, 200, 50);
    for (int port = 0; port < PORTS; port++)
      timeout_value[port] = REPLAY_TIMEOUT_RESET;
    started = $realtime;
    ring_write(5, REG_REPLAY_TIMEOUT, 32'(REPLAY_TIMEOUT_RESET));
    span = $realtime - started;
    steps = int'(span / period_ns) + 4;
    $display("tile register access takes %.1f ns, %0d core cycles swept for each reset", span, steps);

    for (int kind = 0; kind < 3; kind++) begin
      int stride;
      stride = kind == 0 ? 1 : 4;
      for (int step = 0; step < steps; step += stride) begin
        int unit;
        logic [15:0] written;
        unit = (step + kind) % PORTS;
        written = 16'(200 + step + 100 * kind);
        answered = 1'b0;
        fork
          begin
            ring_access(8'(unit), REG_REPLAY_TIMEOUT, 1'b1, 32'(written), status, value);
            answered = 1'b1;
          end
          begin
            #(real'(step) * period_ns + 0.1);
            if (kind != 1)
              core_rst_n = 1'b0;
            if (kind != 0)
              ring_rst_n = 1'b0;
            #(MIN_RESET_NS);
            core_rst_n = 1'b1;
            ring_rst_n = 1'b1;
            wait (answered);
            first_access(unit, kind != 1, kind != 0, REG_REPLAY_TIMEOUT);
          end
        join
        value = first_value;
        if (kind == 0 && status != int'(RING_OK) && status != int'(RING_RESET))
          fail($sformatf("ring: access cut by a core reset answered with status %0d", status));
        if (kind != 0 && status != -1 && status != int'(RING_OK))
          fail($sformatf("ring: access cut by a ring reset answered with status %0d", status));
        if (kind == 1) begin
          if (value[15:0] != timeout_value[unit] && value[15:0] != written)
            fail($sformatf("ring: REPLAY_TIMEOUT written across a ring reset reads %0d", value[15:0]));
          timeout_value[unit] = value[15:0];
          timeout[unit] = int'(value[15:0]);
        end else begin
          for (int port = 0; port < PORTS; port++)
            timeout_value[port] = REPLAY_TIMEOUT_RESET;
          if (value[15:0] != REPLAY_TIMEOUT_RESET)
            fail($sformatf("ring: REPLAY_TIMEOUT after a core reset reads %0d", value[15:0]));
        end
        if (kind != 1)
          wait_credits();
      end
    end
    for (int port = 0; port < PORTS; port++)
      if (timeout_value[port] != REPLAY_TIMEOUT_RESET)
        set_timeout(port, REPLAY_TIMEOUT_RESET);
    wait_cycles(300);
    drain();
    for (int port = 0; port < PORTS; port++)
      check_counters(port, 1'b0);
    check_conservation();
  endtask

  // framing: reset released at each word position, early start words and stray words
  task automatic test_framing();
    wait_credits();
    traffic('1, (1 << VC_COUNT) - 1, 0, 50);
    for (int round = 0; round < 2; round++) begin
      wait_cycles(random_range(200, 400));
      for (int port = 0; port < PORTS; port++) begin
        partner_mode[port] = PARTNER_FRAMING;
        partner_phase[port] = (port + round) % 4;
        framing_end[port] = 1'b0;
      end
      core_reset(MIN_RESET_NS + 20.0);
      wait_cycles(60);
      for (int port = 0; port < PORTS; port++)
        framing_end[port] = 1'b1;
      wait_credits();
      for (int port = 0; port < PORTS; port++) begin
        inject(port, INJECT_EARLY, 1 + (port + round) % 3);
        inject(port, INJECT_STRAY, 1 + port % 3);
        inject(port, INJECT_EARLY, 3 - port % 3);
        inject(port, INJECT_UNCORRECTABLE);
        inject(port, INJECT_STRAY, 2);
      end
      wait_cycles(800);
    end
    drain();
    for (int port = 0; port < PORTS; port++)
      check_counters(port, 1'b0);
    check_conservation();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "virus": test_virus();
      "errors": test_errors();
      "replay_loss": test_replay_loss();
      "header": test_header();
      "credits": test_credits();
      "gaps": test_gaps();
      "ring": test_ring();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_min": test_reset_min();
      "framing": test_framing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // run
  initial begin
    real start_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("trace_port=%d", trace_port));
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    if (random_state == 0)
      random_state = 64'h1;
    crc_init();
    bench_init();
    crc_self_check();
    start_ns = test_name == "reset_min" ? MIN_RESET_NS : 200.0;
    fork
      begin
        #(start_ns);
        core_rst_n = 1'b1;
      end
      begin
        #(start_ns + 3.7);
        ring_rst_n = 1'b1;
      end
    join
    wait_ring(4 * RING_SETTLE);
    run_test();
    wait_cycles(16);
    $display("run %s ends at core cycle %0d", test_name, cycle);
    foreach (ring_latency_count[key])
      $display("ring latency unit %0d status %0d: %0d to %0d ring_clk cycles over %0d accesses", key / 4, key % 4,
               ring_latency_min[key], ring_latency_max[key], ring_latency_count[key]);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

  // watchdog
  initial begin
    int limit_us;
    limit_us = 400;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(real'(limit_us) * 1000.0);
    $display("BENCH FAIL watchdog: run %s still going after %0d us", test_name, limit_us);
    $finish;
  end

endmodule
