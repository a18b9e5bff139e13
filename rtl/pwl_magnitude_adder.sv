// Carry-save pair to magnitude, with a late increment when a subtraction comes out positive
module pwl_magnitude_adder (
  input  logic [74:0] x,
  input  logic [74:0] y,
  input  logic        subtract,
  input  logic        sticky,
  output logic [73:0] magnitude,
  output logic        negative
);

  localparam int WIDTH = 74;

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bits;
  logic [WIDTH-1:0] group_generate;
  logic [WIDTH-1:0] group_propagate;

  assign propagate = x[WIDTH-1:0] ^ y[WIDTH-1:0];
  assign generate_bits = x[WIDTH-1:0] & y[WIDTH-1:0];

  pwl_prefix_carry #(
    .WIDTH (WIDTH)
  ) u_prefix (
    .generate_bits   (generate_bits),
    .propagate_bits  (propagate),
    .group_generate  (group_generate),
    .group_propagate (group_propagate)
  );

  // Sign of the sum without increment
  // In a subtraction the addend was complemented without its +1. A negative sum needs an
  // addend above the product, so no addend bits were lost and its magnitude is the complement.
  // A positive one takes the +1 here, unless addend bits were lost below the window, in which
  // case the sum is already the floor of the exact value.
  logic sign_bit;
  logic carry_in;
  logic [WIDTH-1:0] carries;

  assign sign_bit = x[WIDTH] ^ y[WIDTH] ^ group_generate[WIDTH-1];
  assign negative = subtract & sign_bit;
  assign carry_in = subtract & ~sticky & ~sign_bit;

  always_comb begin
    carries[0] = carry_in;
    for (int i = 1; i < WIDTH; i++) begin
      carries[i] = group_generate[i-1] | (group_propagate[i-1] & carry_in);
    end
  end

  assign magnitude = propagate ^ carries ^ {WIDTH{negative}};

endmodule
