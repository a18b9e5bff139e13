// Checkers bound into the lanes, LU solvers and reciprocal units of the design under test

package pwl_checks;

  int errors = 0;
  int lane_checkers = 0;
  int recip_checkers = 0;
  int solver_checkers = 0;

  // solve timing over all lanes, for the workload figures
  int solves = 0;
  int solve_cycles_min = 1 << 30;
  int solve_cycles_max = 0;
  int turns = 0;
  int turn_max = 0;
  int finish_cycle_max = 0;
  int reciprocals = 0;

  // the same by lane, so that a run shows every lane solving
  localparam int LANE_LIMIT = 8;
  int lane_solves [LANE_LIMIT] = '{default: 0};
  int lane_turns [LANE_LIMIT] = '{default: 0};
  int lane_reciprocals [LANE_LIMIT] = '{default: 0};

  // lane number of a checker, from the generate block in its path, or -1
  function automatic int lane_of(input string where);
    for (int index = 0; index + 7 < where.len(); index++)
      if (where.substr(index, index + 6) == "g_lane[")
        return where.substr(index + 7, index + 7).atoi();
    return -1;
  endfunction

  function automatic void fail(input string where, input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR: %0t ps, %s: %s", $time, where, message);
  endfunction

endpackage

// Solve and re-solve timing of one lane. A solve takes 166 cycles from solve_start to its last
// current, the breakpoint check runs in the next cycle on breakpoints that are already registered,
// a re-solve starts in the cycle of the check and the moves are applied in the cycle after it. The
// first reciprocal of a re-solve, which starts its factorization, comes at most 8 cycles after the
// last current of the solve before it.
module pwl_lane_checker (
  input logic       clk,
  input logic       rst,
  input logic       step_start,
  input logic       solve_start,
  input logic       solve_end,
  input logic       check,
  input logic       resolve,
  input logic       finish,
  input logic       apply_moves,
  input logic       first_reciprocal,
  input logic       fetch_busy
);

  localparam int SOLVE_CYCLES = 166;
  localparam int START_CYCLE = 4;
  localparam int TURN_LIMIT = 8;
  localparam int FINISH_LIMIT = 839;

  string where;
  int lane = -1;

  initial begin
    where = $sformatf("%m");
    lane = pwl_checks::lane_of(where);
    pwl_checks::lane_checkers++;
  end

  // cycles counted from the step's cycle 0, the solve's start and the last current
  int step_cycle = -1;
  int solve_cycle = -1;
  int turn_cycle = -1;

  always @(posedge clk) begin
    if (rst) begin
      step_cycle <= -1;
      solve_cycle <= -1;
      turn_cycle <= -1;
    end else begin
      step_cycle <= step_start ? 1 : (step_cycle >= 0 ? step_cycle + 1 : -1);

      if (solve_end) begin
        pwl_checks::solves++;
        if (lane >= 0 && lane < pwl_checks::LANE_LIMIT)
          pwl_checks::lane_solves[lane]++;
        if (solve_cycle < 0)
          pwl_checks::fail(where, "solve ended without a start");
        else begin
          if (solve_cycle < pwl_checks::solve_cycles_min)
            pwl_checks::solve_cycles_min = solve_cycle;
          if (solve_cycle > pwl_checks::solve_cycles_max)
            pwl_checks::solve_cycles_max = solve_cycle;
          if (solve_cycle != SOLVE_CYCLES)
            pwl_checks::fail(where, $sformatf("solve took %0d cycles, not %0d", solve_cycle, SOLVE_CYCLES));
        end
      end
      if (solve_start)
        solve_cycle <= 1;
      else if (solve_end)
        solve_cycle <= -1;
      else if (solve_cycle >= 0)
        solve_cycle <= solve_cycle + 1;

      // the turn runs from the last current to the first reciprocal of the re-solve
      if (first_reciprocal && turn_cycle >= 0) begin
        pwl_checks::turns++;
        if (lane >= 0 && lane < pwl_checks::LANE_LIMIT)
          pwl_checks::lane_turns[lane]++;
        if (turn_cycle > pwl_checks::turn_max)
          pwl_checks::turn_max = turn_cycle;
        if (turn_cycle > TURN_LIMIT)
          pwl_checks::fail(where, $sformatf("re-solve turn of %0d cycles, more than %0d", turn_cycle, TURN_LIMIT));
      end
      if (solve_end)
        turn_cycle <= 1;
      else if (first_reciprocal || (check && !resolve))
        turn_cycle <= -1;
      else if (turn_cycle >= 0)
        turn_cycle <= turn_cycle + 1;

      if (finish) begin
        if (step_cycle > pwl_checks::finish_cycle_max)
          pwl_checks::finish_cycle_max = step_cycle;
        if (step_cycle > FINISH_LIMIT)
          pwl_checks::fail(where, $sformatf("last check in step cycle %0d, after %0d", step_cycle, FINISH_LIMIT));
      end
    end
  end

  first_solve_start: assert property (@(posedge clk) disable iff (rst) $past(step_start, START_CYCLE) |-> solve_start)
    else pwl_checks::fail(where, $sformatf("first solve not started in step cycle %0d", START_CYCLE));
  check_after_solve: assert property (@(posedge clk) disable iff (rst) solve_end && !step_start |=> check)
    else pwl_checks::fail(where, "no breakpoint check in the cycle after the last current");
  check_only_after_solve: assert property (@(posedge clk) disable iff (rst) check |-> $past(solve_end))
    else pwl_checks::fail(where, "breakpoint check without a solve just ended");
  check_on_registered_entries: assert property (@(posedge clk) disable iff (rst) check |-> !fetch_busy)
    else pwl_checks::fail(where, "breakpoint check while segment entries are still being read");
  choice_in_check: assert property (@(posedge clk) disable iff (rst) check |-> resolve != finish)
    else pwl_checks::fail(where, "breakpoint check without exactly one of re-solve and finish");
  resolve_starts_solve: assert property (@(posedge clk) disable iff (rst) resolve |-> check && solve_start)
    else pwl_checks::fail(where, "re-solve not started in the cycle of its check");
  moves_after_choice: assert property (@(posedge clk) disable iff (rst) resolve |=> apply_moves)
    else pwl_checks::fail(where, "moves not applied in the cycle after the re-solve choice");
  moves_only_after_choice: assert property (@(posedge clk) disable iff (rst) apply_moves |-> $past(resolve))
    else pwl_checks::fail(where, "moves applied without a re-solve choice");

endmodule

// Every reciprocal result is a zero, an infinity, the canonical NaN or a normal number.
module pwl_recip_checker (
  input logic        clk,
  input logic        rst,
  input logic        valid,
  input logic [31:0] result
);

  string where;
  int lane = -1;

  initial begin
    where = $sformatf("%m");
    lane = pwl_checks::lane_of(where);
    pwl_checks::recip_checkers++;
  end

  always @(posedge clk)
    if (!rst && valid) begin
      pwl_checks::reciprocals++;
      if (lane >= 0 && lane < pwl_checks::LANE_LIMIT)
        pwl_checks::lane_reciprocals[lane]++;
    end

  reciprocal_kind: assert property (@(posedge clk) disable iff (rst)
      valid |-> result[30:23] != 8'h00 || result[22:0] == '0)
    else pwl_checks::fail(where, $sformatf("subnormal reciprocal %08h", result));
  reciprocal_nan: assert property (@(posedge clk) disable iff (rst)
      valid && result[30:23] == 8'hFF && result[22:0] != '0 |-> result == 32'h7FC00000)
    else pwl_checks::fail(where, $sformatf("reciprocal NaN %08h is not the canonical one", result));

endmodule

// Each operation stream of the solver works out readiness a cycle ahead for its head and for the
// position after it, so the following position must be the successor of the head. The pair is loaded
// at a solve's start and then moves together, which keeps the relation through the end of the stream
// and through a step clear. We check it in every cycle once a solve has loaded it, idle streams
// included, because a stale following position would only show at a later use. A clear in the
// same cycle wins over the load, as when a core reset stops a step just as its first solve starts.
module pwl_solver_checker (
  input logic       clk,
  input logic       clear,
  input logic       solve_started,
  input logic [5:0] multiply_at,
  input logic [5:0] multiply_following,
  input logic [5:0] column_at [6:1],
  input logic [5:0] column_following [6:1]
);

  string where;
  bit loaded = 1'b0;

  initial begin
    where = $sformatf("%m");
    pwl_checks::solver_checkers++;
  end

  function automatic logic [5:0] successor(input logic [5:0] position);
    logic [2:0] k;
    logic [2:0] i;
    {k, i} = position;
    return (i != 3'd5) ? {k, i + 3'd1} : {k + 3'd1, k + 3'd2};
  endfunction

  always @(posedge clk) begin
    if (loaded) begin
      if (multiply_following != successor(multiply_at))
        pwl_checks::fail(where, $sformatf("multiply stream at %o is followed by %o", multiply_at, multiply_following));
      for (int j = 1; j <= 6; j++)
        if (column_following[j] != successor(column_at[j]))
          pwl_checks::fail(where, $sformatf("column %0d stream at %o is followed by %o", j, column_at[j],
                                            column_following[j]));
    end
    if (solve_started && !clear)
      loaded <= 1'b1;
  end

endmodule

bind pwl_lane pwl_lane_checker u_lane_checker (
  .clk              (clk),
  .rst              (rst),
  .step_start       (step_start),
  .solve_start      (solve_start),
  .solve_end        (solve_end),
  .check            (check),
  .resolve          (resolve),
  .finish           (finish),
  .apply_moves      (apply_moves),
  .first_reciprocal (u_solver.recip_issue_valid && u_solver.recip_issue_k == 3'd0),
  .fetch_busy       (u_segments.fetch_active || u_segments.address_valid || segment_read || u_segments.capture)
);

bind pwl_recip pwl_recip_checker u_recip_checker (
  .clk    (clk),
  .rst    (rst),
  .valid  (valid_out),
  .result (result)
);

bind pwl_lu_solver pwl_solver_checker u_solver_checker (
  .clk                (clk),
  .clear              (clear),
  .solve_started      (solve_started),
  .multiply_at        (multiply_at),
  .multiply_following (multiply_following),
  .column_at          (column_at),
  .column_following   (column_following)
);
