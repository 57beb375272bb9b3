module llr_sync #(
  parameter int STAGES = 3,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clock,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic [STAGES-1:0] chain;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      chain <= {STAGES{RESET_VALUE}};
    end else begin
      chain <= {chain[STAGES-2:0], data_in};
    end
  end

  assign data_out = chain[STAGES-1];

endmodule
