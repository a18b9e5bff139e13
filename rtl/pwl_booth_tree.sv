// Radix-4 Booth multiplier array with the addend folded into its carry-save tree
module pwl_booth_tree (
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  input  logic [74:0] addend,
  output logic [74:0] sum,
  output logic [74:1] carry
);

  localparam int ROWS = 13;
  localparam int WIDTH = 75;

  // 3:2 compressor on whole rows, carries dropped above the top bit
  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y,
                                                  input logic [WIDTH-1:0] z);
    logic [WIDTH-1:0] row_sum;
    logic [WIDTH-1:0] row_carry;
    row_sum = x ^ y ^ z;
    row_carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {row_carry, row_sum};
  endfunction

  // Booth digits
  logic [26:0] extended;
  logic [ROWS-1:0] digit_one;
  logic [ROWS-1:0] digit_two;
  logic [ROWS-1:0] digit_negative;

  assign extended = {2'b00, multiplier, 1'b0};

  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      digit_one[i] = extended[2*i+1] ^ extended[2*i];
      digit_two[i] = (extended[2*i+2] & ~extended[2*i+1] & ~extended[2*i])
                   | (~extended[2*i+2] & extended[2*i+1] & extended[2*i]);
      digit_negative[i] = extended[2*i+2];
    end
  end

  // Partial product rows
  // The sign of each row is replaced by its complement plus a constant. The constants of all
  // rows add up to -sum(2^(25+2i)) modulo 2^75 and are spread as fixed ones over the rows.
  logic [WIDTH-1:0] rows [ROWS];
  logic [24:0] selected [ROWS];
  logic [24:0] single_multiple;
  logic [24:0] double_multiple;

  assign single_multiple = {1'b0, multiplicand};
  assign double_multiple = {multiplicand, 1'b0};

  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      selected[i] = ((single_multiple & {25{digit_one[i]}}) | (double_multiple & {25{digit_two[i]}}))
                  ^ {25{digit_negative[i]}};
    end

    for (int i = 0; i < ROWS; i++) begin
      rows[i] = '0;
    end

    rows[0][24:0] = selected[0];
    rows[0][25] = digit_negative[0];
    rows[0][26] = digit_negative[0];
    rows[0][27] = ~digit_negative[0];

    for (int i = 1; i < ROWS - 1; i++) begin
      rows[i][2*i +: 25] = selected[i];
      rows[i][25 + 2*i] = ~digit_negative[i];
      rows[i][2*i - 2] = digit_negative[i-1];
    end
    for (int i = 1; i < ROWS - 2; i++) begin
      rows[i][26 + 2*i] = 1'b1;
    end
    rows[ROWS-2][WIDTH-1:48] = '1;

    // top digit is 0 or +1 because the multiplier is unsigned
    rows[ROWS-1][47:24] = multiplicand & {24{multiplier[23]}};
    rows[ROWS-1][22] = digit_negative[ROWS-2];
  end

  // Compressor tree, 13 rows to 2 in five levels, addend in the sixth
  logic [2*WIDTH-1:0] level1 [4];
  logic [2*WIDTH-1:0] level2 [3];
  logic [2*WIDTH-1:0] level3 [2];
  logic [2*WIDTH-1:0] level4;
  logic [2*WIDTH-1:0] level5;
  // Bit 0 of a carry row is always zero, so the output leaves it out
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*WIDTH-1:0] level6;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      level1[k] = compress(rows[3*k], rows[3*k+1], rows[3*k+2]);
    end

    level2[0] = compress(level1[0][WIDTH-1:0], level1[0][2*WIDTH-1:WIDTH], level1[1][WIDTH-1:0]);
    level2[1] = compress(level1[1][2*WIDTH-1:WIDTH], level1[2][WIDTH-1:0], level1[2][2*WIDTH-1:WIDTH]);
    level2[2] = compress(level1[3][WIDTH-1:0], level1[3][2*WIDTH-1:WIDTH], rows[12]);

    level3[0] = compress(level2[0][WIDTH-1:0], level2[0][2*WIDTH-1:WIDTH], level2[1][WIDTH-1:0]);
    level3[1] = compress(level2[1][2*WIDTH-1:WIDTH], level2[2][WIDTH-1:0], level2[2][2*WIDTH-1:WIDTH]);

    level4 = compress(level3[0][WIDTH-1:0], level3[0][2*WIDTH-1:WIDTH], level3[1][WIDTH-1:0]);
    level5 = compress(level4[WIDTH-1:0], level4[2*WIDTH-1:WIDTH], level3[1][2*WIDTH-1:WIDTH]);
    level6 = compress(level5[WIDTH-1:0], level5[2*WIDTH-1:WIDTH], addend);
  end

  assign sum = level6[WIDTH-1:0];
  assign carry = level6[2*WIDTH-1:WIDTH+1];

endmodule
