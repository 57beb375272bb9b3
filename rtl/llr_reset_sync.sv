module llr_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  output logic reset_out_n
);

  // both edges of the outside reset are taken through the chain
  llr_sync #(.STAGES(3), .RESET_VALUE(1'b0)) u_sync (
    .clock(clock),
    .reset_n(1'b1),
    .data_in(reset_in_n),
    .data_out(reset_out_n)
  );

endmodule
