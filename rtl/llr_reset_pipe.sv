module llr_reset_pipe #(
  parameter int STAGES = 2
) (
  input  logic clock,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clock) begin
    stage[0] <= reset_in_n;
    for (int i = 1; i < STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign reset_out_n = stage[STAGES-1];

endmodule
