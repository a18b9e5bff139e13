// FP32 reciprocal truncated to 24 bits, in eight register stages. The significand quotient
// floor(2^47 / M) comes from a radix-2 SRT recurrence on a carry-save remainder, with digits
// -1, 0, +1 kept as separate positive and negative bit vectors. The first two digits are always
// +1 and are built into the starting remainder, and each of the other 22 is a digit choice and a
// remainder update, seven such halves to a stage, so a register can sit inside a step.
module pwl_recip #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 valid_in,
  input  logic [31:0]          x,
  input  logic [TAG_WIDTH-1:0] tag_in,
  output logic                 valid_out,
  output logic [31:0]          result,
  output logic [TAG_WIDTH-1:0] tag_out
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;
  localparam int REMAINDER_WIDTH = 27;

  // Result kinds carried beside the recurrence
  localparam logic [1:0] KIND_NUMBER = 2'd0;
  localparam logic [1:0] KIND_ZERO = 2'd1;
  localparam logic [1:0] KIND_INFINITE = 2'd2;
  localparam logic [1:0] KIND_NAN = 2'd3;

  // Half-steps 2k and 2k+1 choose and apply digit k+3; stage s runs halves 7(s-1) to 7s-1,
  // and the output stage runs the last two halves before the correction.
  localparam int HALVES_PER_STAGE = 7;
  localparam int RECURRENCE_STAGES = 6;

  function automatic int digits_after_stage(input int stage);
    return (HALVES_PER_STAGE * stage + 1) / 2;
  endfunction

  // Digit choice from the top four bits of 2w in carry-save form, one of them fractional:
  // +1 for an estimate of 0 or more, 0 for -1/2, -1 below
  function automatic logic [1:0] choose_digit(input logic [3:0] sum_top, input logic [3:0] carry_top);
    logic [3:0] estimate;
    estimate = sum_top + carry_top;
    return {~estimate[3], estimate[3] & (estimate != 4'b1111)};
  endfunction

  // Remainder update 2w - q*d, returns {sum, carry}
  function automatic logic [2*REMAINDER_WIDTH-1:0] update_remainder(
      input logic [REMAINDER_WIDTH-1:0] remainder_sum,
      input logic [REMAINDER_WIDTH-1:0] remainder_carry,
      input logic positive,
      input logic negative,
      input logic [23:0] divisor);
    logic [REMAINDER_WIDTH-1:0] extended_divisor;
    logic [REMAINDER_WIDTH-1:0] multiple;
    logic [REMAINDER_WIDTH-1:0] doubled_sum;
    logic [REMAINDER_WIDTH-1:0] doubled_carry;
    logic [REMAINDER_WIDTH-1:0] next_sum;
    logic [REMAINDER_WIDTH-1:0] next_carry;

    extended_divisor = {{(REMAINDER_WIDTH - 24){1'b0}}, divisor};
    multiple = (extended_divisor & {REMAINDER_WIDTH{negative}})
             | (~extended_divisor & {REMAINDER_WIDTH{positive}});
    doubled_sum = remainder_sum << 1;
    doubled_carry = REMAINDER_WIDTH'({remainder_carry, positive});
    next_sum = doubled_sum ^ doubled_carry ^ multiple;
    next_carry = ((doubled_sum & doubled_carry) | (doubled_sum & multiple) | (doubled_carry & multiple)) << 1;
    return {next_sum, next_carry};
  endfunction

  // Valid pipeline
  logic [7:0] valid_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[6:0], valid_in};
    end
  end

  assign valid_out = valid_stage[7];

  // Stage 1 register: operand
  logic [31:0] x_1;
  logic [TAG_WIDTH-1:0] tag_1;

  always_ff @(posedge clk) begin
    x_1 <= x;
    tag_1 <= tag_in;
  end

  // Operand decode and result exponent
  logic [7:0] exponent;
  logic fraction_zero;
  logic [23:0] divisor;
  logic [8:0] result_exponent;
  logic [1:0] kind;

  assign exponent = x_1[30:23];
  assign fraction_zero = (x_1[22:0] == '0);
  assign divisor = {1'b1, x_1[22:0]};
  assign result_exponent = fraction_zero ? 9'd254 - {1'b0, exponent} : 9'd253 - {1'b0, exponent};

  always_comb begin
    if (exponent == 8'hFF) begin
      kind = fraction_zero ? KIND_ZERO : KIND_NAN;
    end else if (exponent == 8'd0) begin
      kind = KIND_INFINITE;
    end else if (result_exponent[8] || result_exponent == 9'd0) begin
      kind = KIND_ZERO;
    end else begin
      kind = KIND_NUMBER;
    end
  end

  // Starting remainder after the two fixed digits: 2^25 - 3M in carry-save form
  logic [REMAINDER_WIDTH-1:0] start_first;
  logic [REMAINDER_WIDTH-1:0] start_second;
  logic [REMAINDER_WIDTH-1:0] start_constant;
  logic [REMAINDER_WIDTH-1:0] start_sum;
  logic [REMAINDER_WIDTH-1:1] start_carry;

  assign start_first = ~{{(REMAINDER_WIDTH - 24){1'b0}}, divisor};
  assign start_second = ~{{(REMAINDER_WIDTH - 25){1'b0}}, divisor, 1'b0};
  assign start_constant = REMAINDER_WIDTH'((1 << 25) + 2);
  assign start_sum = start_first ^ start_second ^ start_constant;
  assign start_carry = (start_first[REMAINDER_WIDTH-2:0] & start_second[REMAINDER_WIDTH-2:0])
                     | (start_first[REMAINDER_WIDTH-2:0] & start_constant[REMAINDER_WIDTH-2:0])
                     | (start_second[REMAINDER_WIDTH-2:0] & start_constant[REMAINDER_WIDTH-2:0]);

  // Recurrence stages 1 to 6, each ending in a register
  // A carry row always has a zero in bit 0, which is not stored.
  logic [REMAINDER_WIDTH-1:0] stage_sum [1:7];
  logic [REMAINDER_WIDTH-1:1] stage_carry [1:7];
  logic [22:0] stage_fraction [1:7];
  logic [7:0] stage_exponent [1:7];
  logic [1:0] stage_kind [1:7];
  logic [7:1] stage_exact;
  logic [7:1] stage_sign;
  logic [TAG_WIDTH-1:0] stage_tag [1:7];

  assign stage_sum[1] = start_sum;
  assign stage_carry[1] = start_carry;
  assign stage_fraction[1] = x_1[22:0];
  assign stage_exponent[1] = result_exponent[7:0];
  assign stage_kind[1] = kind;
  assign stage_exact[1] = fraction_zero;
  assign stage_sign[1] = x_1[31];
  assign stage_tag[1] = tag_1;

  generate
    for (genvar stage = 1; stage <= RECURRENCE_STAGES; stage++) begin : g_stage
      localparam int FIRST_HALF = HALVES_PER_STAGE * (stage - 1);
      localparam int DIGITS_BEFORE = (stage == 1) ? 0 : digits_after_stage(stage - 1);
      localparam int DIGITS = digits_after_stage(stage);
      localparam int NEW_DIGITS = DIGITS - DIGITS_BEFORE;

      // A stage that starts on an update takes its digit from the last one registered
      logic pending_positive;
      logic pending_negative;

      if (FIRST_HALF % 2 == 1) begin : g_pending
        assign pending_positive = g_stage[stage-1].positive[0];
        assign pending_negative = g_stage[stage-1].negative[0];
      end else begin : g_pending
        assign pending_positive = 1'b0;
        assign pending_negative = 1'b0;
      end

      logic [REMAINDER_WIDTH-1:0] chain_sum;
      logic [REMAINDER_WIDTH-1:0] chain_carry;
      logic [NEW_DIGITS-1:0] new_positive;
      logic [NEW_DIGITS-1:0] new_negative;

      always_comb begin
        logic [1:0] digit;
        logic [2*REMAINDER_WIDTH-1:0] updated;
        int count;
        chain_sum = stage_sum[stage];
        chain_carry = {stage_carry[stage], 1'b0};
        digit = {pending_positive, pending_negative};
        new_positive = '0;
        new_negative = '0;
        count = 0;
        for (int half = FIRST_HALF; half < FIRST_HALF + HALVES_PER_STAGE; half++) begin
          if (half % 2 == 0) begin
            digit = choose_digit(chain_sum[25:22], chain_carry[25:22]);
            new_positive[NEW_DIGITS-1-count] = digit[1];
            new_negative[NEW_DIGITS-1-count] = digit[0];
            count++;
          end else begin
            updated = update_remainder(chain_sum, chain_carry, digit[1], digit[0],
                                       {1'b1, stage_fraction[stage]});
            chain_sum = updated[2*REMAINDER_WIDTH-1:REMAINDER_WIDTH];
            chain_carry = updated[REMAINDER_WIDTH-1:0];
          end
        end
      end

      // Digit vectors grow by the stage's digits, the latest in bit 0
      logic [DIGITS-1:0] positive;
      logic [DIGITS-1:0] negative;

      if (stage == 1) begin : g_digits
        always_ff @(posedge clk) begin
          positive <= new_positive;
          negative <= new_negative;
        end
      end else begin : g_digits
        always_ff @(posedge clk) begin
          positive <= {g_stage[stage-1].positive, new_positive};
          negative <= {g_stage[stage-1].negative, new_negative};
        end
      end

      always_ff @(posedge clk) begin
        stage_sum[stage+1] <= chain_sum;
        stage_carry[stage+1] <= chain_carry[REMAINDER_WIDTH-1:1];
        stage_fraction[stage+1] <= stage_fraction[stage];
        stage_exponent[stage+1] <= stage_exponent[stage];
        stage_kind[stage+1] <= stage_kind[stage];
        stage_exact[stage+1] <= stage_exact[stage];
        stage_sign[stage+1] <= stage_sign[stage];
        stage_tag[stage+1] <= stage_tag[stage];
      end
    end
  endgenerate

  // Last digit and remainder
  logic [1:0] last_digit;
  logic [2*REMAINDER_WIDTH-1:0] last_remainder;
  logic [REMAINDER_WIDTH-1:0] final_sum;
  logic [REMAINDER_WIDTH-1:0] final_carry;

  assign last_digit = choose_digit(stage_sum[7][25:22], stage_carry[7][25:22]);
  assign last_remainder = update_remainder(stage_sum[7], {stage_carry[7], 1'b0}, last_digit[1], last_digit[0],
                                           {1'b1, stage_fraction[7]});
  assign final_sum = last_remainder[2*REMAINDER_WIDTH-1:REMAINDER_WIDTH];
  assign final_carry = last_remainder[REMAINDER_WIDTH-1:0];

  // Final correction
  // The quotient is positive minus negative digits, less one when the last remainder is
  // negative, so one adder forms positive + ~negative with the remainder's sign as a late
  // carry-in. The fixed second digit makes bit 22 one in the positive and zero in the negative
  // vector. Only the top group of the remainder and the low 22 groups of the quotient are read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [REMAINDER_WIDTH-2:0] remainder_group_generate;
  logic [REMAINDER_WIDTH-2:0] remainder_group_propagate;
  logic [22:0] quotient_group_generate;
  logic [22:0] quotient_group_propagate;
  /* verilator lint_on UNUSEDSIGNAL */
  logic remainder_negative;

  pwl_prefix_carry #(
    .WIDTH (REMAINDER_WIDTH - 1)
  ) u_remainder_sign (
    .generate_bits   (final_sum[REMAINDER_WIDTH-2:0] & final_carry[REMAINDER_WIDTH-2:0]),
    .propagate_bits  (final_sum[REMAINDER_WIDTH-2:0] ^ final_carry[REMAINDER_WIDTH-2:0]),
    .group_generate  (remainder_group_generate),
    .group_propagate (remainder_group_propagate)
  );

  assign remainder_negative = final_sum[REMAINDER_WIDTH-1] ^ final_carry[REMAINDER_WIDTH-1]
                            ^ remainder_group_generate[REMAINDER_WIDTH-2];

  logic [22:0] digits_positive;
  logic [22:0] digits_negative;
  logic [22:0] quotient_propagate;
  logic [22:0] quotient_carries;
  logic [22:0] quotient;
  logic [31:0] packed_result;

  assign digits_positive = {1'b1, g_stage[RECURRENCE_STAGES].positive, last_digit[1]};
  assign digits_negative = ~{1'b0, g_stage[RECURRENCE_STAGES].negative, last_digit[0]};
  assign quotient_propagate = digits_positive ^ digits_negative;

  pwl_prefix_carry #(
    .WIDTH (23)
  ) u_quotient (
    .generate_bits   (digits_positive & digits_negative),
    .propagate_bits  (quotient_propagate),
    .group_generate  (quotient_group_generate),
    .group_propagate (quotient_group_propagate)
  );

  assign quotient_carries = {quotient_group_generate[21:0]
                             | (quotient_group_propagate[21:0] & {22{~remainder_negative}}),
                             ~remainder_negative};
  assign quotient = quotient_propagate ^ quotient_carries;

  always_comb begin
    case (stage_kind[7])
      KIND_NAN: packed_result = CANONICAL_NAN;
      KIND_ZERO: packed_result = {stage_sign[7], 31'd0};
      KIND_INFINITE: packed_result = {stage_sign[7], 8'hFF, 23'd0};
      default: begin
        if (stage_exact[7]) begin
          packed_result = {stage_sign[7], stage_exponent[7], 23'd0};
        end else begin
          packed_result = {stage_sign[7], stage_exponent[7], quotient};
        end
      end
    endcase
  end

  // Stage 8 register: result
  logic [31:0] result_8;
  logic [TAG_WIDTH-1:0] tag_8;

  always_ff @(posedge clk) begin
    result_8 <= packed_result;
    tag_8 <= stage_tag[7];
  end

  assign result = result_8;
  assign tag_out = tag_8;

endmodule
