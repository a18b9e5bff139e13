// FP32 fused multiply-add with one rounding to nearest even and flush to zero, in five register
// stages. The first stage forms the Booth product and the aligned addend as one carry-save pair,
// the second adds the pair to a magnitude with a late end-around increment, the third normalises
// by a leading-zero count, and the fourth rounds and picks zero, infinity or NaN where needed.
// The addend sits in a 74-bit window whose top starts two bits above the product, so a larger
// addend is clamped there, and addend bits shifted out below the product only set a sticky bit.
module pwl_fma #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 valid_in,
  input  logic [31:0]          a,
  input  logic [31:0]          b,
  input  logic [31:0]          c,
  input  logic [TAG_WIDTH-1:0] tag_in,
  output logic                 valid_out,
  output logic [31:0]          result,
  output logic [TAG_WIDTH-1:0] tag_out
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // Valid pipeline
  logic [4:0] valid_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[3:0], valid_in};
    end
  end

  assign valid_out = valid_stage[4];

  // Stage 1 register: operands
  logic [31:0] a_1;
  logic [31:0] b_1;
  logic [31:0] c_1;
  logic [TAG_WIDTH-1:0] tag_1;

  always_ff @(posedge clk) begin
    a_1 <= a;
    b_1 <= b;
    c_1 <= c;
    tag_1 <= tag_in;
  end

  // Operand fields, subnormals read as zero
  logic [7:0] a_exponent;
  logic [7:0] b_exponent;
  logic [7:0] c_exponent;
  logic a_zero;
  logic b_zero;
  logic c_zero;
  logic a_infinite;
  logic b_infinite;
  logic c_infinite;
  logic a_nan;
  logic b_nan;
  logic c_nan;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [23:0] c_significand;

  assign a_exponent = a_1[30:23];
  assign b_exponent = b_1[30:23];
  assign c_exponent = c_1[30:23];

  assign a_zero = (a_exponent == 8'd0);
  assign b_zero = (b_exponent == 8'd0);
  assign c_zero = (c_exponent == 8'd0);

  assign a_infinite = (a_exponent == 8'hFF) & (a_1[22:0] == '0);
  assign b_infinite = (b_exponent == 8'hFF) & (b_1[22:0] == '0);
  assign c_infinite = (c_exponent == 8'hFF) & (c_1[22:0] == '0);

  assign a_nan = (a_exponent == 8'hFF) & (a_1[22:0] != '0);
  assign b_nan = (b_exponent == 8'hFF) & (b_1[22:0] != '0);
  assign c_nan = (c_exponent == 8'hFF) & (c_1[22:0] != '0);

  assign a_significand = {~a_zero, a_1[22:0] & {23{~a_zero}}};
  assign b_significand = {~b_zero, b_1[22:0] & {23{~b_zero}}};
  assign c_significand = {~c_zero, c_1[22:0] & {23{~c_zero}}};

  // Signs and special results
  logic product_sign;
  logic subtract;
  logic product_zero;
  logic product_infinite;
  logic special_nan;
  logic special_infinite;
  logic infinite_sign;
  logic zero_sign;

  assign product_sign = a_1[31] ^ b_1[31];
  assign subtract = product_sign ^ c_1[31];
  assign product_zero = a_zero | b_zero;
  assign product_infinite = a_infinite | b_infinite;

  assign special_nan = a_nan | b_nan | c_nan
                     | (product_infinite & product_zero)
                     | (product_infinite & c_infinite & subtract);
  assign special_infinite = product_infinite | c_infinite;
  assign infinite_sign = product_infinite ? product_sign : c_1[31];
  assign zero_sign = product_zero & c_zero & product_sign & c_1[31];

  // Alignment shift and exponent base
  // shift = ea + eb - ec - 100 puts the addend LSB at window bit 50 - shift. A shift of zero
  // or less clamps the addend to the top of the window, which a zero product also forces so
  // that the addend passes through unchanged. The biased result exponent is the base less the
  // leading-zero count of the 74-bit sum: ec when clamped, else ea + eb - 100.
  logic signed [9:0] shift_amount;
  logic shift_not_positive;
  logic shift_beyond;
  logic align_top;
  logic signed [9:0] exponent_base;

  assign shift_amount = $signed({2'b00, a_exponent}) + $signed({2'b00, b_exponent})
                      - $signed({2'b00, c_exponent}) - 10'sd100;
  assign shift_not_positive = shift_amount[9] | (shift_amount == 10'sd0);
  assign shift_beyond = ~shift_amount[9] & (shift_amount >= 10'sd74);
  assign align_top = product_zero | (~c_zero & shift_not_positive);
  assign exponent_base = align_top ? $signed({2'b00, c_exponent})
                                   : $signed({2'b00, a_exponent}) + $signed({2'b00, b_exponent})
                                     - 10'sd100;

  // Addend window
  logic [73:0] addend_shifted;
  logic [73:0] addend_window;
  logic [74:0] addend_row;

  assign addend_shifted = {c_significand, 50'd0} >> shift_amount[6:0];

  always_comb begin
    if (align_top) begin
      addend_window = {c_significand, 50'd0};
    end else if (shift_beyond) begin
      addend_window = '0;
    end else begin
      addend_window = addend_shifted;
    end
  end

  assign addend_row = {1'b0, addend_window} ^ {75{subtract}};

  // Sticky for addend bits below the window
  // A set bit is lost when its window position 50 - shift + k is negative, so the lowest set
  // bit k = trailing zeros decides, without shifting the bits out.
  logic [4:0] trailing_zeros;
  logic addend_lost;
  logic addend_sticky;

  always_comb begin
    trailing_zeros = 5'd23;
    for (int k = 22; k >= 0; k--) begin
      if (c_significand[k]) begin
        trailing_zeros = 5'(k);
      end
    end
  end

  assign addend_lost = ({1'b0, shift_amount[6:0]} > 8'd50 + {3'b000, trailing_zeros});
  assign addend_sticky = ~align_top & ~c_zero & (shift_beyond | addend_lost);

  // Product and addend as one carry-save pair
  /* verilator lint_off UNUSEDSIGNAL */
  logic [74:0] tree_sum;
  logic [74:1] tree_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  pwl_booth_tree u_booth_tree (
    .multiplicand (a_significand),
    .multiplier   (b_significand),
    .addend       (addend_row),
    .sum          (tree_sum),
    .carry        (tree_carry)
  );

  // Stage 2 register
  // Above bit 51 the tree adds only the sign-extension ones to the addend, so each carry bit
  // there is the complement of the sum bit below it, and the top sum bit is the complement of
  // subtract. Those bits are stored once.
  logic [73:0] sum_2;
  logic [51:1] carry_2;
  logic subtract_2;
  logic sticky_2;
  logic product_sign_2;
  logic signed [9:0] exponent_2;
  logic nan_2;
  logic infinite_2;
  logic infinite_sign_2;
  logic zero_sign_2;
  logic [TAG_WIDTH-1:0] tag_2;

  always_ff @(posedge clk) begin
    sum_2 <= tree_sum[73:0];
    carry_2 <= tree_carry[51:1];
    subtract_2 <= subtract;
    sticky_2 <= addend_sticky;
    product_sign_2 <= product_sign;
    exponent_2 <= exponent_base;
    nan_2 <= special_nan;
    infinite_2 <= special_infinite;
    infinite_sign_2 <= infinite_sign;
    zero_sign_2 <= zero_sign;
    tag_2 <= tag_1;
  end

  // Magnitude of the exact sum
  logic [73:0] magnitude;
  logic negative;

  pwl_magnitude_adder u_adder (
    .x         ({~subtract_2, sum_2}),
    .y         ({~sum_2[73:51], carry_2, 1'b0}),
    .subtract  (subtract_2),
    .sticky    (sticky_2),
    .magnitude (magnitude),
    .negative  (negative)
  );

  // Stage 3 register
  logic [73:0] magnitude_3;
  logic sign_3;
  logic sticky_3;
  logic signed [9:0] exponent_3;
  logic nan_3;
  logic infinite_3;
  logic infinite_sign_3;
  logic zero_sign_3;
  logic [TAG_WIDTH-1:0] tag_3;

  always_ff @(posedge clk) begin
    magnitude_3 <= magnitude;
    sign_3 <= product_sign_2 ^ negative;
    sticky_3 <= sticky_2;
    exponent_3 <= exponent_2;
    nan_3 <= nan_2;
    infinite_3 <= infinite_2;
    infinite_sign_3 <= infinite_sign_2;
    zero_sign_3 <= zero_sign_2;
    tag_3 <= tag_2;
  end

  // Normalisation
  logic [6:0] leading_zeros;
  logic [73:0] normalized;
  logic signed [9:0] exponent_normalized;

  pwl_leading_zero_count #(
    .WIDTH       (74),
    .COUNT_WIDTH (7)
  ) u_leading_zeros (
    .data  (magnitude_3),
    .count (leading_zeros)
  );

  always_comb begin
    normalized = magnitude_3;
    for (int bit_index = 6; bit_index >= 0; bit_index--) begin
      if (leading_zeros[bit_index]) begin
        normalized = normalized << (1 << bit_index);
      end
    end
  end

  assign exponent_normalized = exponent_3 - $signed({3'b000, leading_zeros});

  // Stage 4 register
  logic [73:0] normalized_4;
  logic sign_4;
  logic sticky_4;
  logic signed [9:0] exponent_4;
  logic nan_4;
  logic infinite_4;
  logic infinite_sign_4;
  logic zero_sign_4;
  logic [TAG_WIDTH-1:0] tag_4;

  always_ff @(posedge clk) begin
    normalized_4 <= normalized;
    sign_4 <= sign_3;
    sticky_4 <= sticky_3;
    exponent_4 <= exponent_normalized;
    nan_4 <= nan_3;
    infinite_4 <= infinite_3;
    infinite_sign_4 <= infinite_sign_3;
    zero_sign_4 <= zero_sign_3;
    tag_4 <= tag_3;
  end

  // Round to nearest even
  // A zero magnitude counts 74 leading zeros and shifts out completely, so the top bit of the
  // normalised value tells a nonzero sum from an exact zero.
  logic exact_zero;
  logic [22:0] fraction;
  logic round_bit;
  logic sticky_bit;
  logic increment;
  logic [23:0] rounded;
  logic signed [9:0] exponent_rounded;
  logic underflow;
  logic overflow;
  logic [31:0] packed_result;

  assign exact_zero = ~normalized_4[73];
  assign fraction = normalized_4[72:50];
  assign round_bit = normalized_4[49];
  assign sticky_bit = (|normalized_4[48:0]) | sticky_4;
  assign increment = round_bit & (sticky_bit | fraction[0]);
  assign rounded = {1'b0, fraction} + {23'd0, increment};
  assign exponent_rounded = exponent_4 + $signed({9'd0, rounded[23]});
  assign underflow = (exponent_rounded <= 10'sd0);
  assign overflow = (exponent_rounded >= 10'sd255);

  always_comb begin
    if (nan_4) begin
      packed_result = CANONICAL_NAN;
    end else if (infinite_4) begin
      packed_result = {infinite_sign_4, 8'hFF, 23'd0};
    end else if (exact_zero) begin
      packed_result = {zero_sign_4, 31'd0};
    end else if (underflow) begin
      packed_result = {sign_4, 31'd0};
    end else if (overflow) begin
      packed_result = {sign_4, 8'hFF, 23'd0};
    end else begin
      packed_result = {sign_4, exponent_rounded[7:0], rounded[22:0]};
    end
  end

  // Stage 5 register: result
  logic [31:0] result_5;
  logic [TAG_WIDTH-1:0] tag_5;

  always_ff @(posedge clk) begin
    result_5 <= packed_result;
    tag_5 <= tag_4;
  end

  assign result = result_5;
  assign tag_out = tag_5;

endmodule
