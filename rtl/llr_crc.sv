module llr_crc
  import llr_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic test_enable,
  input  logic word_valid,
  input  logic [WORD_BITS-1:0] word_data,
  input  logic frame_valid,
  input  logic frame_first,
  output logic crc_good
);

  localparam int SLICES = 8;
  localparam int SLICE_BITS = WORD_BITS / SLICES;
  localparam int CRC_BITS = 32;

  // 0x04c11db7 bit-reversed, for the lsb-first register
  localparam logic [CRC_BITS-1:0] POLY_REFLECTED = 32'hEDB8_8320;

  function automatic logic [CRC_BITS-1:0] crc_step(logic [CRC_BITS-1:0] value);
    return value[0] ? (value >> 1) ^ POLY_REFLECTED : value >> 1;
  endfunction

  // column i of the word matrix is the remainder left by a single one at bit i from a zero start.
  // start bit k meets data bit k, so columns 0 to 31 are also the matrix that advances the remainder by a word.
  function automatic logic [SLICE_BITS-1:0] fold_mask(int low, logic [4:0] row);
    logic [CRC_BITS-1:0] column = POLY_REFLECTED;
    logic [SLICE_BITS-1:0] mask = '0;
    for (int i = WORD_BITS - 1; i >= 0; i--) begin
      if (i >= low && i < low + SLICE_BITS) begin
        mask[i-low] = column[row];
      end
      column = crc_step(column);
    end
    return mask;
  endfunction

  function automatic logic [CRC_BITS-1:0] advance_mask(logic [4:0] row);
    logic [CRC_BITS-1:0] column = POLY_REFLECTED;
    logic [CRC_BITS-1:0] mask = '0;
    for (int i = WORD_BITS - 1; i >= 0; i--) begin
      if (i < CRC_BITS) begin
        mask[i] = column[row];
      end
      column = crc_step(column);
    end
    return mask;
  endfunction

  function automatic logic [CRC_BITS-1:0] advance(logic [CRC_BITS-1:0] value);
    logic [CRC_BITS-1:0] result = '0;
    for (int row = 0; row < CRC_BITS; row++) begin
      result[row] = ^(advance_mask(5'(row)) & value);
    end
    return result;
  endfunction

  localparam logic [CRC_BITS-1:0] INIT_ADVANCED = advance(CRC_INIT);

  // edge 1: partial fold
  logic [SLICES-1:0][CRC_BITS-1:0] term_next;
  logic [SLICES-1:0][CRC_BITS-1:0] term;

  for (genvar s = 0; s < SLICES; s++) begin : slice
    for (genvar r = 0; r < CRC_BITS; r++) begin : row
      llr_crc_row #(
        .WIDTH(SLICE_BITS),
        .MASK(fold_mask(s * SLICE_BITS, r))
      ) fold (
        .data(word_data[s*SLICE_BITS +: SLICE_BITS]),
        .result(term_next[s][r])
      );
    end
  end

  llr_gated_register #(.WIDTH(SLICES * CRC_BITS)) term_register (
    .clock(clock),
    .enable(word_valid),
    .test_enable(test_enable),
    .data_in(term_next),
    .data_out(term)
  );

  // edge 2: remainder and residue
  logic [CRC_BITS-1:0] remainder;
  logic [CRC_BITS-1:0] advanced;
  logic [CRC_BITS-1:0] term_sum;
  logic [CRC_BITS-1:0] remainder_next;
  logic remainder_clock;

  for (genvar r = 0; r < CRC_BITS; r++) begin : row
    logic [SLICES-1:0] column;

    llr_crc_row #(
      .WIDTH(CRC_BITS),
      .MASK(advance_mask(r))
    ) feedback (
      .data(remainder),
      .result(advanced[r])
    );

    for (genvar s = 0; s < SLICES; s++) begin : gather
      assign column[s] = term[s][r];
    end

    llr_xor_tree #(.WIDTH(SLICES)) sum (
      .data(column),
      .result(term_sum[r])
    );
  end

  assign remainder_next = (frame_first ? INIT_ADVANCED : advanced) ^ term_sum;

  llr_clock_gate remainder_gate (
    .clock(clock),
    .enable(frame_valid),
    .test_enable(test_enable),
    .gated_clock(remainder_clock)
  );

  always_ff @(posedge remainder_clock) begin
    remainder <= remainder_next;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      crc_good <= 1'b0;
    end else begin
      crc_good <= remainder_next == CRC_RESIDUE;
    end
  end

endmodule
