// Sklansky prefix: generate and propagate of every bit group [i:0]
module pwl_prefix_carry #(
  parameter int WIDTH = 74
) (
  input  logic [WIDTH-1:0] generate_bits,
  input  logic [WIDTH-1:0] propagate_bits,
  output logic [WIDTH-1:0] group_generate,
  output logic [WIDTH-1:0] group_propagate
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] level_generate [LEVELS+1];
  logic [WIDTH-1:0] level_propagate [LEVELS+1];

  // At each level a bit in the upper half of its block takes the top of the lower half
  always_comb begin
    level_generate[0] = generate_bits;
    level_propagate[0] = propagate_bits;
    for (int level = 1; level <= LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (((i >> (level - 1)) & 1) == 1) begin
          level_generate[level][i] = level_generate[level-1][i]
                                   | (level_propagate[level-1][i]
                                      & level_generate[level-1][((i >> (level - 1)) << (level - 1)) - 1]);
          level_propagate[level][i] = level_propagate[level-1][i]
                                    & level_propagate[level-1][((i >> (level - 1)) << (level - 1)) - 1];
        end else begin
          level_generate[level][i] = level_generate[level-1][i];
          level_propagate[level][i] = level_propagate[level-1][i];
        end
      end
    end
  end

  assign group_generate = level_generate[LEVELS];
  assign group_propagate = level_propagate[LEVELS];

endmodule
