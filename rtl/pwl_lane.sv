// One solver lane: control, matrix load, LU solver, segment state, breakpoint check and eight macros
module pwl_lane (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          step_start,
  input  logic [15:0]   step_number,
  input  logic [191:0]  voltages,
  input  logic [5:0]    config_index,
  input  logic          stale,
  input  logic          result_write,

  input  logic          load_start,
  input  logic [29:0]   start_segments,

  output logic          result_pending,
  output logic [244:0]  result,
  input  logic          result_taken,
  output logic          result_dropped,
  output logic          result_error,

  input  logic          table_request,
  input  logic          table_write,
  input  logic [2:0]    table_macro,
  input  logic [7:0]    table_address,
  input  logic [63:0]   table_write_data,
  output logic          table_grant,
  output logic          table_read_valid,
  output logic [63:0]   table_read_data
);

  logic             fetch_start;
  logic             solve_start;
  logic             check;
  logic             restore;
  logic [2:0]       solve_count;
  logic             solve_end;
  logic             resolve;
  logic             finish;
  logic             solver_error;
  logic             held;
  logic             not_converged;
  logic             apply_moves;
  logic [5:0]       move_down;
  logic [5:0]       move_up;
  logic [29:0]      segments;
  logic [5:0][31:0] currents;
  logic [5:0][31:0] lower;
  logic [5:0][31:0] upper;
  logic [5:0][31:0] resistance;
  logic [5:0][31:0] offset;

  logic             matrix_read;
  logic [7:0]       matrix_address;
  logic             segment_read;
  logic [7:0]       segment_address;
  logic [7:0][63:0] macro_read_data;

  logic [5:0]       address_a;
  logic [5:0]       address_b;
  logic [5:0]       address_c;
  logic [2:0]       address_d;
  logic [31:0]      read_a;
  logic [31:0]      read_b;
  logic [31:0]      read_c;
  logic [31:0]      read_d;
  logic             write_enable;
  logic [5:0]       write_address;
  logic [31:0]      write_data;
  logic             reload_request;
  logic [1:0]       reload_pair;

  pwl_lane_ctrl u_ctrl (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .step_start     (step_start),
    .step_number    (step_number),
    .stale          (stale),
    .result_write   (result_write),
    .fetch_start    (fetch_start),
    .solve_start    (solve_start),
    .check          (check),
    .restore        (restore),
    .solve_count    (solve_count),
    .solve_end      (solve_end),
    .resolve        (resolve),
    .apply_moves    (apply_moves),
    .finish         (finish),
    .solver_error   (solver_error),
    .held           (held),
    .not_converged  (not_converged),
    .segments       (segments),
    .currents       (currents),
    .result_pending (result_pending),
    .result         (result),
    .result_taken   (result_taken),
    .result_dropped (result_dropped),
    .result_error   (result_error)
  );

  pwl_matrix_load u_matrix (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .load_start       (step_start),
    .config_index     (config_index),
    .reload_request   (reload_request),
    .reload_pair      (reload_pair),
    .matrix_read      (matrix_read),
    .matrix_address   (matrix_address),
    .matrix_read_data (macro_read_data[5:0]),
    .address_a        (address_a),
    .address_b        (address_b),
    .address_c        (address_c),
    .address_d        (address_d),
    .read_a           (read_a),
    .read_b           (read_b),
    .read_c           (read_c),
    .read_d           (read_d),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data)
  );

  pwl_lu_solver u_solver (
    .clk            (clk),
    .rst            (rst),
    .step_start     (step_start),
    .solve_start    (solve_start),
    .resistance     (resistance),
    .offset         (offset),
    .voltages       (voltages),
    .address_a      (address_a),
    .address_b      (address_b),
    .address_c      (address_c),
    .address_d      (address_d),
    .read_a         (read_a),
    .read_b         (read_b),
    .read_c         (read_c),
    .read_d         (read_d),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .reload_request (reload_request),
    .reload_pair    (reload_pair),
    .currents       (currents),
    .solve_end      (solve_end),
    .error          (solver_error)
  );

  pwl_segment_state u_segments (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .step_start        (step_start),
    .load_start        (load_start),
    .start_segments    (start_segments),
    .fetch_start       (fetch_start),
    .apply_moves       (apply_moves),
    .move_down         (move_down),
    .move_up           (move_up),
    .restore           (restore),
    .segment_read      (segment_read),
    .segment_address   (segment_address),
    .segment_read_data (macro_read_data[7:6]),
    .segments          (segments),
    .lower             (lower),
    .upper             (upper),
    .resistance        (resistance),
    .offset            (offset)
  );

  pwl_breakpoint_check u_check (
    .clk           (clk),
    .rst           (rst),
    .step_start    (step_start),
    .check         (check),
    .currents      (currents),
    .lower         (lower),
    .upper         (upper),
    .segments      (segments),
    .solve_count   (solve_count),
    .error         (solver_error),
    .clear_moves   (fetch_start),
    .resolve       (resolve),
    .finish        (finish),
    .apply_moves   (apply_moves),
    .move_down     (move_down),
    .move_up       (move_up),
    .held          (held),
    .not_converged (not_converged)
  );

  // Table macros g_macro[0] to [7]: M0 to M5, S0, S1. The lane's own reads have priority, and a table
  // access is granted only in a cycle in which the lane leaves the addressed macro idle, never in reset.
  logic [7:0]       lane_read;
  logic [7:0][7:0]  lane_address;
  logic [7:0]       table_select;
  logic             table_read_pending;
  logic [2:0]       table_read_macro;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      lane_read[m]    = (m < 6) ? matrix_read : segment_read;
      lane_address[m] = (m < 6) ? matrix_address : segment_address;
      table_select[m] = table_macro == 3'(m);
    end
  end

  assign table_grant = table_request && !rst && !lane_read[table_macro];

  for (genvar m = 0; m < 8; m++) begin : g_macro
    pwl_sram u_sram (
      .clk        (clk),
      .enable     (lane_read[m] || (table_grant && table_select[m])),
      .write      (table_grant && table_write && table_select[m]),
      .address    (lane_read[m] ? lane_address[m] : table_address),
      .write_data (table_write_data),
      .read_data  (macro_read_data[m])
    );
  end

  // table read data, registered in the cycle after the access
  always_ff @(posedge clk) begin
    if (rst) begin
      table_read_pending <= 1'b0;
      table_read_valid   <= 1'b0;
    end else begin
      table_read_pending <= table_grant && !table_write;
      table_read_valid   <= table_read_pending;
    end
    table_read_macro <= table_macro;
    if (table_read_pending)
      table_read_data <= macro_read_data[table_read_macro];
  end

endmodule
