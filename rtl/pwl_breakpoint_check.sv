// Breakpoint compares and next-segment choice of one lane.
// In the cycle after a solve's last current is registered, every port's current is compared with the
// registered breakpoints of its present segment. The choice between another solve and the end of the
// loop is made in the same cycle, so the solver can issue the first diagonal add in the next one.
module pwl_breakpoint_check (
  input  logic              clk,
  input  logic              rst,

  input  logic              step_start,
  input  logic              check,
  input  logic [5:0][31:0]  currents,
  input  logic [5:0][31:0]  lower,
  input  logic [5:0][31:0]  upper,
  input  logic [29:0]       segments,
  input  logic [2:0]        solve_count,
  input  logic              error,
  input  logic              clear_moves,

  output logic              resolve,
  output logic              finish,
  output logic              apply_moves,
  output logic [5:0]        move_down,
  output logic [5:0]        move_up,
  output logic              held,
  output logic              not_converged
);

  function automatic logic is_nan(input logic [30:0] magnitude);
    return magnitude[30:23] == 8'hFF && magnitude[22:0] != 0;
  endfunction

  // Magnitude compare as a tree of (less, equal) pairs, five levels for 32 bits: {a < b, a == b}. The
  // check sits in the one cycle of the re-solve turn, so the tree is spelled out instead of left to a
  // ripple compare.
  function automatic logic [1:0] magnitude_compare(input logic [30:0] a, input logic [30:0] b);
    logic [31:0] less_level;
    logic [31:0] equal_level;
    less_level  = {1'b0, ~a & b};
    equal_level = {1'b1, ~(a ^ b)};
    for (int width = 1; width < 32; width = width * 2) begin
      for (int n = 0; n < 32; n = n + 2 * width) begin
        less_level[n]  = less_level[n + width] | (equal_level[n + width] & less_level[n]);
        equal_level[n] = equal_level[n + width] & equal_level[n];
      end
    end
    return {less_level[0], equal_level[0]};
  endfunction

  // IEEE x < y on flushed values, false when either is a NaN. A subnormal reads as a zero of its sign,
  // and the zero tests correct the raw magnitude compare instead of masking its inputs.
  function automatic logic less(input logic [31:0] x, input logic [31:0] y);
    logic       x_zero;
    logic       y_zero;
    logic [1:0] order;
    logic       x_smaller;
    logic       y_smaller;
    x_zero    = x[30:23] == 8'h00;
    y_zero    = y[30:23] == 8'h00;
    order     = magnitude_compare(x[30:0], y[30:0]);
    x_smaller = !y_zero && (x_zero || order[1]);
    y_smaller = !x_zero && (y_zero || (!order[1] && !order[0]));
    if (is_nan(x[30:0]) || is_nan(y[30:0]) || (x_zero && y_zero))
      return 1'b0;
    if (x[31] != y[31])
      return x[31];
    return x[31] ? y_smaller : x_smaller;
  endfunction

  logic [5:0] below;
  logic [5:0] above;
  logic [5:0] wants_down;
  logic [5:0] wants_up;
  logic [5:0] at_end;
  logic       wants_move;

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      logic [4:0] segment;
      segment = segments[5 * p +: 5];
      below[p] = less(currents[p], lower[p]);
      above[p] = !is_nan(currents[p][30:0]) && !is_nan(upper[p][30:0]) && !less(currents[p], upper[p]);
      // a current below the lower breakpoint is not tested against the upper one
      wants_down[p] = below[p] && segment != 5'd0;
      wants_up[p]   = !below[p] && above[p] && segment != 5'd31;
      at_end[p]     = (below[p] && segment == 5'd0) || (!below[p] && above[p] && segment == 5'd31);
    end
  end

  assign wants_move = |wants_down || |wants_up;
  assign resolve    = check && !error && wants_move && solve_count != 3'd5;
  assign finish     = check && !resolve;

  always_ff @(posedge clk) begin
    if (rst || step_start) begin
      apply_moves   <= 1'b0;
      move_down     <= '0;
      move_up       <= '0;
      held          <= 1'b0;
      not_converged <= 1'b0;
    end else begin
      apply_moves <= resolve;

      // Taken at every check, whether or not the moves are made, to keep the choice off this path.
      // Only apply_moves changes the indices, and the formation that reads these follows a move.
      if (check) begin
        move_down <= wants_down;
        move_up   <= wants_up;
      end else if (clear_moves) begin
        move_down <= '0;
        move_up   <= '0;
      end
      if (check && !error && |at_end)
        held <= 1'b1;
      if (check && !error && wants_move && solve_count == 3'd5)
        not_converged <= 1'b1;
    end
  end

endmodule
