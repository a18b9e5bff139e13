// Leading-zero count by a tree of halves; an all-zero input counts WIDTH
module pwl_leading_zero_count #(
  parameter int WIDTH = 74,
  parameter int COUNT_WIDTH = 7
) (
  input  logic [WIDTH-1:0]       data,
  output logic [COUNT_WIDTH-1:0] count
);

  localparam int SPAN = 1 << COUNT_WIDTH;

  // Pad with ones below so that an all-zero input counts WIDTH
  logic [SPAN-1:0] padded;

  generate
    if (SPAN > WIDTH) begin : g_pad
      assign padded = {data, {(SPAN - WIDTH){1'b1}}};
    end else begin : g_nopad
      assign padded = data;
    end
  endgenerate

  // Each node holds "block has a one" and the count within the block
  logic [SPAN-1:0] found [COUNT_WIDTH+1];
  logic [COUNT_WIDTH-1:0] partial [COUNT_WIDTH+1][SPAN];

  always_comb begin
    for (int i = 0; i < SPAN; i++) begin
      found[0][i] = padded[i];
      partial[0][i] = '0;
    end
    for (int level = 1; level <= COUNT_WIDTH; level++) begin
      for (int i = 0; i < (SPAN >> level); i++) begin
        found[level][i] = found[level-1][2*i+1] | found[level-1][2*i];
        partial[level][i] = found[level-1][2*i+1] ? partial[level-1][2*i+1]
                                                  : (partial[level-1][2*i] | (1 << (level - 1)));
      end
      for (int i = (SPAN >> level); i < SPAN; i++) begin
        found[level][i] = 1'b0;
        partial[level][i] = '0;
      end
    end
  end

  assign count = partial[COUNT_WIDTH][0];

endmodule
