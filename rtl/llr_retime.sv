module llr_retime (
  input  logic clock,
  input  logic reset_n,
  input  logic test_enable,
  input  logic in_valid,
  input  logic [llr_pkg::WORD_BITS-1:0] in_data,
  input  logic [llr_pkg::VC_BITS-1:0] in_vc,
  input  logic in_first,
  input  logic in_last,
  input  logic in_commit,
  input  logic in_drop,
  output logic out_valid,
  output logic [llr_pkg::WORD_BITS-1:0] out_data,
  output logic [llr_pkg::VC_BITS-1:0] out_vc,
  output logic out_first,
  output logic out_last,
  output logic out_commit,
  output logic out_drop
);

  // control
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_commit <= 1'b0;
      out_drop <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_first <= in_first;
      out_last <= in_last;
      out_commit <= in_commit;
      out_drop <= in_drop;
    end
  end

  // data, gated by valid
  llr_gated_register #(.WIDTH(llr_pkg::WORD_BITS + llr_pkg::VC_BITS)) u_data_register (
    .clock(clock),
    .enable(in_valid),
    .test_enable(test_enable),
    .data_in({in_vc, in_data}),
    .data_out({out_vc, out_data})
  );

endmodule
