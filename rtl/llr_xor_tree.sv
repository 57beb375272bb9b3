module llr_xor_tree #(
  parameter int WIDTH = 2
) (
  input  logic [WIDTH-1:0] data,
  output logic result
);

  localparam int LOW = WIDTH / 2;
  localparam int HIGH = WIDTH - LOW;

  if (WIDTH == 1) begin : leaf
    assign result = data[0];
  end else if (WIDTH == 2) begin : pair
    assign result = data[0] ^ data[1];
  end else begin : halves
    logic low_result;
    logic high_result;

    llr_xor_tree #(.WIDTH(LOW)) low_tree (
      .data(data[LOW-1:0]),
      .result(low_result)
    );

    llr_xor_tree #(.WIDTH(HIGH)) high_tree (
      .data(data[WIDTH-1:LOW]),
      .result(high_result)
    );

    assign result = low_result ^ high_result;
  end

endmodule
