module llr_crc_row #(
  parameter int WIDTH = 64,
  parameter logic [WIDTH-1:0] MASK = '1
) (
  input  logic [WIDTH-1:0] data,
  output logic result
);

  function automatic int count_ones(logic [WIDTH-1:0] mask);
    int count = 0;
    for (int i = 0; i < WIDTH; i++) begin
      count += int'(mask[i]);
    end
    return count;
  endfunction

  function automatic int index_of(logic [WIDTH-1:0] mask, int rank);
    int seen = 0;
    int index = 0;
    for (int i = 0; i < WIDTH; i++) begin
      if (mask[i]) begin
        if (seen == rank) begin
          index = i;
        end
        seen++;
      end
    end
    return index;
  endfunction

  localparam int COUNT = count_ones(MASK);

  if (COUNT == 0) begin : empty
    assign result = 1'b0;
  end else begin : tree
    logic [COUNT-1:0] picked;

    for (genvar k = 0; k < COUNT; k++) begin : pick
      assign picked[k] = data[index_of(MASK, k)];
    end

    llr_xor_tree #(.WIDTH(COUNT)) reduce (
      .data(picked),
      .result(result)
    );
  end

endmodule
