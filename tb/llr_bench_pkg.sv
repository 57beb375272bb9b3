`timescale 1ns/1ps

package llr_bench_pkg;

  import llr_pkg::*;

  localparam int FLIT_BITS = 4 * WORD_BITS;
  localparam int SEQ_MODULUS = 1 << SEQ_BITS;

  typedef logic [FLIT_BITS-1:0] flit_t;

  // crc-32 byte table, reflected polynomial
  function automatic logic [31:0] crc_table_entry(input logic [7:0] index);
    logic [31:0] remainder;
    remainder = {24'h0, index};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (remainder[0])
        remainder = (remainder >> 1) ^ 32'hEDB8_8320;
      else
        remainder = remainder >> 1;
    end
    return remainder;
  endfunction

  logic [31:0] crc_table [256];

  function automatic void crc_init();
    for (int index = 0; index < 256; index++)
      crc_table[index] = crc_table_entry(8'(index));
  endfunction

  function automatic logic [31:0] crc_register(input flit_t flit, input int byte_count);
    logic [31:0] register;
    register = CRC_INIT;
    for (int index = 0; index < byte_count; index++)
      register = (register >> 8) ^ crc_table[register[7:0] ^ flit[8*index +: 8]];
    return register;
  endfunction

  function automatic logic [31:0] flit_crc(input flit_t flit);
    return ~crc_register(flit, 252);
  endfunction

  function automatic logic [31:0] flit_residue(input flit_t flit);
    return crc_register(flit, 256);
  endfunction

  function automatic flit_t seal(input flit_t flit);
    flit_t sealed;
    sealed = flit;
    sealed[FLIT_BITS-1 -: 32] = flit_crc(flit);
    return sealed;
  endfunction

  function automatic logic [31:0] crc_of_string(input string text);
    logic [31:0] register;
    register = CRC_INIT;
    for (int index = 0; index < text.len(); index++)
      register = (register >> 8) ^ crc_table[register[7:0] ^ 8'(text[index])];
    return ~register;
  endfunction

  // header fields
  typedef struct packed {
    logic control;
    logic [3:0] vc;
    logic [11:0] seq;
    logic [11:0] ack;
    logic replay;
    logic [11:0] replay_seq;
    logic credit;
    logic [3:0] credit_vc;
    logic [7:0] credit_total;
  } header_t;

  function automatic logic [63:0] header_bits(input header_t header);
    logic [63:0] bits;
    bits = '0;
    bits[HDR_CONTROL] = header.control;
    bits[HDR_VC_LSB +: VC_BITS] = header.vc;
    bits[HDR_SEQ_LSB +: SEQ_BITS] = header.seq;
    bits[HDR_ACK_LSB +: SEQ_BITS] = header.ack;
    bits[HDR_REPLAY] = header.replay;
    bits[HDR_REPLAY_SEQ_LSB +: SEQ_BITS] = header.replay_seq;
    bits[HDR_CREDIT] = header.credit;
    bits[HDR_CREDIT_VC_LSB +: VC_BITS] = header.credit_vc;
    bits[HDR_CREDIT_TOTAL_LSB +: CREDIT_TOTAL_BITS] = header.credit_total;
    return bits;
  endfunction

  function automatic header_t header_of(input logic [63:0] bits);
    header_t header;
    header.control = bits[HDR_CONTROL];
    header.vc = bits[HDR_VC_LSB +: VC_BITS];
    header.seq = bits[HDR_SEQ_LSB +: SEQ_BITS];
    header.ack = bits[HDR_ACK_LSB +: SEQ_BITS];
    header.replay = bits[HDR_REPLAY];
    header.replay_seq = bits[HDR_REPLAY_SEQ_LSB +: SEQ_BITS];
    header.credit = bits[HDR_CREDIT];
    header.credit_vc = bits[HDR_CREDIT_VC_LSB +: VC_BITS];
    header.credit_total = bits[HDR_CREDIT_TOTAL_LSB +: CREDIT_TOTAL_BITS];
    return header;
  endfunction

  // sequence distance, modulo 4096
  function automatic int seq_diff(input logic [11:0] later, input logic [11:0] earlier);
    return int'(12'(later - earlier));
  endfunction

endpackage
