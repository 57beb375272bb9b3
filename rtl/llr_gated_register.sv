module llr_gated_register #(
  parameter int WIDTH = 512,
  parameter int SLICE_BITS = 64
) (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // one clock gate a slice
  // each gate drives at most SLICE_BITS flip-flops, so the tree builder can place it beside
  // them and keep the gated branch close to the free ones in latency
  localparam int SLICES = (WIDTH + SLICE_BITS - 1) / SLICE_BITS;

  for (genvar s = 0; s < SLICES; s++) begin : slice
    localparam int LOW = s * SLICE_BITS;
    localparam int BITS = (LOW + SLICE_BITS > WIDTH) ? WIDTH - LOW : SLICE_BITS;
    logic gated_clock;
    logic [BITS-1:0] stored;

    llr_clock_gate gate (
      .clock(clock),
      .enable(enable),
      .test_enable(test_enable),
      .gated_clock(gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      stored <= data_in[LOW +: BITS];
    end

    assign data_out[LOW +: BITS] = stored;
  end

endmodule
