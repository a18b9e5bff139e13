// Self-checking testbench of one solver lane against vectors from the reference model
`timescale 1ns / 1ps

module tb_lane;

  localparam int RESULT_WRITE_CYCLE = 1139;
  localparam int STEP_CYCLES        = 1150;
  localparam int MAX_RECORDS        = 8192;
  localparam int TURN_LIMIT         = 8;

  localparam logic [7:0] TABLE      = 8'd1;
  localparam logic [7:0] STEP       = 8'd2;
  localparam logic [7:0] RESULT     = 8'd3;
  localparam logic [7:0] TABLE_READ = 8'd4;
  localparam logic [7:0] TABLE_WRITE = 8'd5;
  localparam logic [7:0] RESET      = 8'd6;
  localparam logic [7:0] FINISHED   = 8'd0;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic          rst;
  logic          step_start;
  logic [15:0]   step_number;
  logic [191:0]  voltages;
  logic [5:0]    config_index;
  logic          stale;
  logic          result_write;
  logic          load_start;
  logic [29:0]   start_segments;
  logic          result_pending;
  logic [244:0]  result;
  logic          result_taken;
  logic          result_dropped;
  logic          result_error;
  logic          table_request;
  logic          table_write;
  logic [2:0]    table_macro;
  logic [7:0]    table_address;
  logic [63:0]   table_write_data;
  logic          table_grant;
  logic          table_read_valid;
  logic [63:0]   table_read_data;

  pwl_lane dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .step_start       (step_start),
    .step_number      (step_number),
    .voltages         (voltages),
    .config_index     (config_index),
    .stale            (stale),
    .result_write     (result_write),
    .load_start       (load_start),
    .start_segments   (start_segments),
    .result_pending   (result_pending),
    .result           (result),
    .result_taken     (result_taken),
    .result_dropped   (result_dropped),
    .result_error     (result_error),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_macro      (table_macro),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_grant      (table_grant),
    .table_read_valid (table_read_valid),
    .table_read_data  (table_read_data)
  );

  logic [511:0] vectors [MAX_RECORDS];
  int           failures = 0;
  int           checks = 0;

  // step timing, counted in negedges from the strobe cycle
  int step_cycle = -1;
  int solve_start_cycle;
  int solve_end_cycle;
  int solve_cycles_min = 1 << 30;
  int solve_cycles_max = 0;
  int turn_max = 0;
  int finish_max = 0;
  int solves_total = 0;
  logic waiting_turn = 1'b0;

  always @(negedge clk) begin
    if (step_cycle >= 0)
      step_cycle <= step_cycle + 1;
    if (dut.u_ctrl.solve_start)
      solve_start_cycle = step_cycle;
    if (dut.u_solver.solve_end) begin
      solve_end_cycle = step_cycle;
      solves_total++;
      if (step_cycle - solve_start_cycle < solve_cycles_min)
        solve_cycles_min = step_cycle - solve_start_cycle;
      if (step_cycle - solve_start_cycle > solve_cycles_max)
        solve_cycles_max = step_cycle - solve_start_cycle;
    end
    if (dut.u_check.resolve)
      waiting_turn = 1'b1;
    if (waiting_turn && dut.u_solver.recip_issue_valid && dut.u_solver.recip_issue_k == 3'd0) begin
      waiting_turn = 1'b0;
      if (step_cycle - solve_end_cycle > turn_max)
        turn_max = step_cycle - solve_end_cycle;
      if (step_cycle - solve_end_cycle > TURN_LIMIT) begin
        $display("FAIL re-solve turn of %0d cycles at step cycle %0d",
                 step_cycle - solve_end_cycle, step_cycle);
        failures++;
      end
    end
    if (dut.u_ctrl.finish && step_cycle > finish_max)
      finish_max = step_cycle;
  end

  // Table access through the lane's port; the inputs are held until the grant.
  task automatic table_access(input logic write, input logic [2:0] macro, input logic [7:0] address,
                              input logic [63:0] data, output logic [63:0] read_data);
    @(negedge clk);
    table_request    = 1'b1;
    table_write      = write;
    table_macro      = macro;
    table_address    = address;
    table_write_data = data;
    #0.25;
    while (!table_grant) begin
      @(negedge clk);
      #0.25;
    end
    @(negedge clk);
    table_request = 1'b0;
    if (!write) begin
      @(negedge clk);
      if (!table_read_valid) begin
        $display("FAIL table read valid missing for macro %0d address %0d", macro, address);
        failures++;
      end
      read_data = table_read_data;
    end
  endtask

  task automatic check_table(input logic [2:0] macro, input logic [7:0] address, input logic [63:0] expected);
    logic [63:0] data;
    table_access(1'b0, macro, address, '0, data);
    checks++;
    if (data !== expected) begin
      $display("FAIL table read macro %0d address %0d: %h, expected %h", macro, address, data, expected);
      failures++;
    end
  endtask

  task automatic wait_cycle(input int cycle);
    while (step_cycle < cycle)
      @(negedge clk);
  endtask

  logic [511:0] accesses [$];
  logic         last_untaken = 1'b0;
  int           reset_cycle = -1;
  logic         finished;

  // table accesses that had to wait for the lane's own reads
  int table_waits = 0;

  always @(negedge clk) begin
    if (dut.u_ctrl.finish)
      finished = 1'b1;
    if (table_request && !table_grant && !rst)
      table_waits++;
  end

  // A core reset cuts the step: the lane must drop its result and leave the macros idle.
  task automatic reset_step();
    wait_cycle(reset_cycle);
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    reset_cycle = -1;
    last_untaken = 1'b0;
    repeat (20) begin
      @(negedge clk);
      checks++;
      if (result_pending || dut.matrix_read || dut.segment_read) begin
        failures++;
        $display("FAIL lane not idle after a core reset at step cycle %0d", step_cycle);
      end
    end
    wait_cycle(STEP_CYCLES - 1);
  endtask

  task automatic run_step(input logic [511:0] step, input logic [511:0] expected);
    logic [244:0] wanted;
    wanted = expected[244:0];
    @(negedge clk);
    voltages       = step[191:0];
    config_index   = step[197:192];
    stale          = step[198];
    load_start     = step[199];
    start_segments = step[229:200];
    step_number    = step[245:230];
    step_start     = 1'b1;
    step_cycle     = 0;
    finished       = 1'b0;
    @(negedge clk);
    step_start = 1'b0;
    load_start = 1'b0;
    stale      = 1'bx;
    step_number = 'x;
    start_segments = 'x;

    if (reset_cycle >= 0) begin
      reset_step();
      return;
    end

    // table accesses while the lane runs, to meet its own reads on the macros
    wait_cycle(2);
    while (accesses.size() != 0) begin
      logic [511:0] access;
      logic [63:0]  unused;
      access = accesses.pop_front();
      if (access[511:504] == TABLE_WRITE)
        table_access(1'b1, access[66:64], access[79:72], access[63:0], unused);
      else
        check_table(access[66:64], access[79:72], access[63:0]);
      wait_cycle(step_cycle + 97);
    end

    wait_cycle(RESULT_WRITE_CYCLE);
    checks++;
    if (!finished) begin
      failures++;
      $display("FAIL step %h: the segment loop has not finished by step cycle %0d", wanted[244:229],
               RESULT_WRITE_CYCLE);
    end
    result_write = 1'b1;
    @(negedge clk);
    result_write = 1'b0;
    checks++;
    if (result !== wanted) begin
      failures++;
      $display("FAIL step %h result", wanted[244:229]);
      $display("  got      flags %h count %0d segments %h",
               result[228:225], result[224:222], result[221:192]);
      $display("  expected flags %h count %0d segments %h",
               wanted[228:225], wanted[224:222], wanted[221:192]);
      for (int p = 0; p < 6; p++)
        if (result[32 * p +: 32] !== wanted[32 * p +: 32])
          $display("  current %0d: %h, expected %h", p, result[32 * p +: 32], wanted[32 * p +: 32]);
    end
    if (result_error !== wanted[225]) begin
      failures++;
      $display("FAIL step %h result_error %b", wanted[244:229], result_error);
    end
    if (!result_pending) begin
      failures++;
      $display("FAIL step %h result not pending", wanted[244:229]);
    end
    if (result_dropped !== last_untaken) begin
      failures++;
      $display("FAIL step %h result_dropped %b, expected %b", wanted[244:229], result_dropped, last_untaken);
    end
    last_untaken = step[246];
    if (!step[246]) begin
      wait_cycle(1145);
      result_taken = 1'b1;
      @(negedge clk);
      result_taken = 1'b0;
      @(negedge clk);
      if (result_pending) begin
        failures++;
        $display("FAIL step %h result still pending after it was taken", wanted[244:229]);
      end
    end
    wait_cycle(STEP_CYCLES - 1);
  endtask

  initial begin
    string file;
    int index;
    logic [63:0] unused;
    if (!$value$plusargs("vectors=%s", file))
      $fatal(1, "no +vectors=FILE given");
    for (int n = 0; n < MAX_RECORDS; n++)
      vectors[n] = '1;
    $readmemh(file, vectors);

    rst            = 1'b1;
    step_start     = 1'b0;
    result_write   = 1'b0;
    result_taken   = 1'b0;
    load_start     = 1'b0;
    table_request  = 1'b0;
    table_write    = 1'b0;
    voltages       = '0;
    config_index   = '0;
    stale          = 1'b0;
    step_number    = '0;
    start_segments = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    index = 0;
    forever begin
      logic [511:0] line;
      line = vectors[index];
      index++;
      case (line[511:504])
        TABLE:
          table_access(1'b1, line[66:64], line[79:72], line[63:0], unused);
        TABLE_READ, TABLE_WRITE:
          accesses.push_back(line);
        RESET:
          reset_cycle = int'(line[15:0]);
        STEP: begin
          if (vectors[index][511:504] != RESULT)
            $fatal(1, "record %0d: a step without its result", index);
          run_step(line, vectors[index]);
          index++;
        end
        FINISHED:
          break;
        default:
          $fatal(1, "record %0d of %s is not a known kind", index - 1, file);
      endcase
    end

    $display("FIGURE lane_solves %0d", solves_total);
    $display("FIGURE lane_solve_cycles_min %0d", solve_cycles_min);
    $display("FIGURE lane_solve_cycles_max %0d", solve_cycles_max);
    $display("FIGURE lane_resolve_turn_max %0d", turn_max);
    $display("FIGURE lane_finish_cycle_max %0d", finish_max);
    $display("FIGURE lane_table_waits %0d", table_waits);
    if (checks == 0)
      $fatal(1, "no result was checked");
    if (failures != 0)
      $fatal(1, "FAIL %0d of %0d checks", failures, checks);
    $display("PASS %0d checks", checks);
    $finish;
  end

endmodule
