// Step sequence and result register of one lane.
// A step starts the matrix load and the segment fetch, and the first solve follows four cycles later,
// when the present entries begin to arrive.
// Each solve ends with a breakpoint check that either starts the next solve at once or ends the loop.
// The result register is loaded at result_write whatever the state of the loop, and it doubles as the
// lane's output buffer until the output unit takes it.
module pwl_lane_ctrl (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              step_start,
  input  logic [15:0]       step_number,
  input  logic              stale,
  input  logic              result_write,

  output logic              fetch_start,
  output logic              solve_start,
  output logic              check,
  output logic              restore,
  output logic [2:0]        solve_count,
  input  logic              solve_end,
  input  logic              resolve,
  input  logic              apply_moves,
  input  logic              finish,
  input  logic              solver_error,
  input  logic              held,
  input  logic              not_converged,

  input  logic [29:0]       segments,
  input  logic [5:0][31:0]  currents,

  output logic              result_pending,
  output logic [244:0]      result,
  input  logic              result_taken,
  output logic              result_dropped,
  output logic              result_error
);

  // The refetch after a move waits until formation has read the neighbour's resistance and offset.
  localparam logic [3:0] REFETCH_DELAY = 4'd11;

  logic [2:0]  start_delay;
  logic [3:0]  refetch_delay;
  logic        fetch_first;
  logic [15:0] step_held;
  logic        stale_held;
  logic        loop_error;

  // step sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      start_delay   <= '0;
      refetch_delay <= '0;
      fetch_first   <= 1'b0;
      check         <= 1'b0;
      restore       <= 1'b0;
      solve_count   <= '0;
      loop_error    <= 1'b0;
    end else begin
      fetch_first <= step_start;
      check       <= solve_end && !step_start;
      restore     <= finish && solver_error;

      if (step_start)
        start_delay <= 3'd4;
      else if (start_delay != 0)
        start_delay <= start_delay - 3'd1;

      if (step_start)
        refetch_delay <= '0;
      else if (apply_moves)
        refetch_delay <= REFETCH_DELAY;
      else if (refetch_delay != 0)
        refetch_delay <= refetch_delay - 4'd1;

      // counted a cycle after a re-solve starts, to keep the check off this path
      if (step_start)
        solve_count <= '0;
      else if (start_delay == 3'd1 || apply_moves)
        solve_count <= solve_count + 3'd1;

      if (step_start)
        loop_error <= 1'b0;
      else if (finish && solver_error)
        loop_error <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (step_start) begin
      step_held  <= step_number;
      stale_held <= stale;
    end
  end

  assign solve_start = (start_delay == 3'd1) || resolve;
  assign fetch_start = fetch_first || refetch_delay == 4'd1;

  // result register
  logic         result_clock;
  logic [3:0]   flags;
  logic [191:0] result_currents;

  assign flags           = {held, not_converged, stale_held, loop_error};
  assign result_currents = loop_error ? '0 : currents;

  pwl_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_write),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock)
    result <= {step_held, flags, solve_count, segments, result_currents};

  always_ff @(posedge clk) begin
    if (rst) begin
      result_pending <= 1'b0;
      result_dropped <= 1'b0;
      result_error   <= 1'b0;
    end else begin
      if (result_write)
        result_error <= loop_error;
      result_pending <= result_write || (result_pending && !result_taken);
      result_dropped <= result_write && result_pending && !result_taken;
    end
  end

endmodule
