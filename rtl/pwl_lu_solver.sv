// LU solver of one lane, with one FMA pipeline and one reciprocal unit.
// Operations come from small in-order streams (formation, column multiplies, one stream of trailing
// updates per column, back substitution and reciprocals), and each cycle the first ready stream issues,
// multiplies ahead of the lowest column. A scoreboard counts the writes to every element and the cycles
// to each result, so any interleaving keeps the operation order of every element. Readiness is worked
// out a cycle ahead for each stream's head and for the head after it, which keeps the choice short.
module pwl_lu_solver (
  input  logic              clk,
  input  logic              rst,

  input  logic              step_start,
  input  logic              solve_start,

  input  logic [5:0][31:0]  resistance,
  input  logic [5:0][31:0]  offset,
  input  logic [191:0]      voltages,

  output logic [5:0]        address_a,
  output logic [5:0]        address_b,
  output logic [5:0]        address_c,
  output logic [2:0]        address_d,
  input  logic [31:0]       read_a,
  input  logic [31:0]       read_b,
  input  logic [31:0]       read_c,
  input  logic [31:0]       read_d,
  output logic              write_enable,
  output logic [5:0]        write_address,
  output logic [31:0]       write_data,
  output logic              reload_request,
  output logic [1:0]        reload_pair,

  output logic [5:0][31:0]  currents,
  output logic              solve_end,
  output logic              error
);

  localparam logic [31:0] ONE        = 32'h3F800000;
  localparam logic [31:0] MINUS_ZERO = 32'h80000000;

  // operand sources
  localparam logic [2:0] FROM_REGISTER   = 3'd0;
  localparam logic [2:0] FROM_RECIPROCAL = 3'd2;
  localparam logic [2:0] FROM_CURRENT    = 3'd4;
  localparam logic [2:0] FROM_SEGMENT    = 3'd5;
  localparam logic [2:0] FROM_VOLTAGE    = 3'd6;
  localparam logic [2:0] FROM_CONSTANT   = 3'd7;   // 1.0 on b, -0.0 on c

  // Elements are named {row, column}: columns 0-5 matrix, 6 right-hand side, 7 current; row 6 holds
  // the pivot reciprocals.
  localparam logic [2:0] RHS     = 3'd6;
  localparam logic [2:0] CURRENT = 3'd7;
  localparam logic [2:0] PIVOT   = 3'd6;

  typedef struct packed {
    logic [2:0]  a_source;
    logic        a_negate;
    logic [5:0]  a_element;
    logic [2:0]  b_source;
    logic        b_negate;
    logic [5:0]  b_element;
    logic [2:0]  c_source;
    logic [5:0]  c_element;
    logic [2:0]  index;
    logic        formation;
    logic [5:0]  destination;
  } operation_t;

  // position of a stream: step k and row i
  typedef struct packed {
    logic [2:0] k;
    logic [2:0] i;
  } position_t;

  // back substitution also knows whether it is at the column updates or at the current
  typedef struct packed {
    logic [2:0] k;
    logic [2:0] i;
    logic       column;
  } back_position_t;

  function automatic logic [2:0] right_base(input logic [2:0] row, input logic [2:0] column);
    return (row == column || column == RHS) ? 3'd1 : 3'd0;
  endfunction

  // next position of a stream that walks rows k+1 to 5 of each step
  function automatic position_t step_successor(input position_t position);
    position_t next;
    next = position;
    if (position.i != 3'd5) begin
      next.i = position.i + 3'd1;
    end else begin
      next.k = position.k + 3'd1;
      next.i = position.k + 3'd2;
    end
    return next;
  endfunction

  // Scoreboard. A write counts from the cycle after its issue, and near is set while its result is
  // at most two cycles from the output of its unit.
  logic [63:0][2:0] write_count;
  logic [53:0][2:0] countdown;
  logic [63:0]      near;

  // Most operands need a version that follows from the element alone, so each element keeps those
  // tests as flags: as a factor l, a reciprocal or a current (its last write), as a pivot-row entry
  // (final before its step) and as the operand of a column multiply (before the multiply).
  logic [63:0]      factor_ready;
  logic [63:0]      pivot_row_ready;
  logic [63:0]      multiplicand_ready;

  function automatic logic element_ready(input logic [5:0] element, input logic [2:0] needed);
    return write_count[element] == needed && near[element];
  endfunction

  // Step start clears the streams a cycle late, which keeps the input off the wide clear net. The
  // first solve starts four cycles after it.
  logic clear;
  logic solve_started;

  always_ff @(posedge clk)
    clear <= rst || step_start;

  // formation stream
  logic       formation_active;
  logic [3:0] formation_count;
  logic [3:0] formation_index;
  logic       formation_rhs;
  logic [2:0] formation_port;
  operation_t formation_op;

  assign formation_index = formation_active ? formation_count : 4'd0;
  assign formation_rhs   = formation_index >= 4'd6;
  assign formation_port  = formation_rhs ? 3'(formation_index - 4'd6) : formation_index[2:0];

  always_comb begin
    formation_op = '0;
    formation_op.index = formation_port;
    if (!formation_rhs) begin
      formation_op.a_source    = FROM_REGISTER;
      formation_op.a_element   = {formation_port, formation_port};
      formation_op.b_source    = FROM_CONSTANT;
      formation_op.c_source    = FROM_SEGMENT;
      formation_op.destination = {formation_port, formation_port};
    end else begin
      formation_op.a_source    = FROM_SEGMENT;
      formation_op.b_source    = FROM_CONSTANT;
      formation_op.b_negate    = 1'b1;
      formation_op.c_source    = FROM_VOLTAGE;
      formation_op.formation   = 1'b1;
      formation_op.destination = {formation_port, RHS};
    end
  end

  // multiply stream: l = A[i][k] * d[k], stored over A[i][k]
  logic      multiply_active;
  position_t multiply_at;
  position_t multiply_following;
  logic      multiply_ready;
  logic      multiply_ready_same;
  logic      multiply_ready_next;
  logic      multiply_advanced;

  function automatic logic multiply_ready_at(input position_t at);
    return multiplicand_ready[{at.i, at.k}] && factor_ready[{PIVOT, at.k}];
  endfunction

  function automatic operation_t multiply_operation(input position_t at);
    operation_t op;
    op = '0;
    op.a_source    = FROM_REGISTER;
    op.a_element   = {at.i, at.k};
    op.b_source    = FROM_RECIPROCAL;
    op.c_source    = FROM_CONSTANT;
    op.index       = at.k;
    op.destination = {at.i, at.k};
    return op;
  endfunction

  // Column streams: stream j runs the updates A[i][j] -= A[i][k] * A[k][j] of column j (6 is the
  // right-hand side) step by step. Lower columns are needed first by the pivot chain, so they have
  // priority.
  logic      [6:1] column_active;
  position_t       column_at [6:1];
  position_t       column_following [6:1];
  logic      [6:1] column_ready;
  logic      [6:1] column_ready_same;
  logic      [6:1] column_ready_next;
  logic      [6:1] column_advanced;

  function automatic logic update_ready_at(input position_t at, input logic [2:0] j);
    return factor_ready[{at.i, at.k}] && pivot_row_ready[{at.k, j}]
        && element_ready({at.i, j}, at.k + right_base(at.i, j));
  endfunction

  function automatic operation_t update_operation(input position_t at, input logic [2:0] j);
    operation_t op;
    op = '0;
    op.a_source    = FROM_REGISTER;
    op.a_negate    = 1'b1;
    op.a_element   = {at.i, at.k};
    op.b_source    = FROM_REGISTER;
    op.b_element   = {at.k, j};
    op.c_source    = FROM_REGISTER;
    op.c_element   = {at.i, j};
    op.destination = {at.i, j};
    return op;
  endfunction

  // back substitution stream: x[k] = d[k] * b[k], then b[i] -= A[i][k] * x[k] for i from k-1 down to 0
  logic           back_active;
  back_position_t back_at;
  back_position_t back_following;
  logic           back_ready;
  logic           back_ready_same;
  logic           back_ready_next;
  logic           back_advanced;

  function automatic back_position_t back_successor(input back_position_t position);
    back_position_t next;
    next = position;
    if (!position.column) begin
      next.column = 1'b1;
      next.i      = position.k - 3'd1;
    end else if (position.i == 3'd0) begin
      next.column = 1'b0;
      next.k      = position.k - 3'd1;
    end else begin
      next.i = position.i - 3'd1;
    end
    return next;
  endfunction

  function automatic logic back_ready_at(input back_position_t at);
    if (!at.column)
      return factor_ready[{PIVOT, at.k}] && element_ready({at.k, RHS}, 3'd6);
    return factor_ready[{at.k, CURRENT}] && pivot_row_ready[{at.i, at.k}]
        && element_ready({at.i, RHS}, 3'd6 + at.i - at.k);
  endfunction

  function automatic operation_t back_operation(input back_position_t at);
    operation_t op;
    op = '0;
    op.index = at.k;
    if (!at.column) begin
      op.a_source    = FROM_RECIPROCAL;
      op.b_source    = FROM_REGISTER;
      op.b_element   = {at.k, RHS};
      op.c_source    = FROM_CONSTANT;
      op.destination = {at.k, CURRENT};
    end else begin
      op.a_source    = FROM_CURRENT;
      op.b_source    = FROM_REGISTER;
      op.b_negate    = 1'b1;
      op.b_element   = {at.i, at.k};
      op.c_source    = FROM_REGISTER;
      op.c_element   = {at.i, RHS};
      op.destination = {at.i, RHS};
    end
    return op;
  endfunction

  // reciprocal stream
  logic       recip_active;
  logic [2:0] recip_k;
  logic       recip_ready;
  logic       recip_ready_same;
  logic       recip_ready_next;
  logic       recip_advanced;

  // Readiness a cycle ahead, for the present head and for the one after it. An operand is ready a
  // cycle ahead when its count matches and its result is at most two cycles away. A write issued in
  // this cycle is not counted yet, which only delays an operation that needs it. The streams other
  // than formation start a cycle after solve_start, and their flags read as not ready until then.
  always_ff @(posedge clk) begin
    if (clear || solve_started) begin
      multiply_ready_same <= 1'b0;
      multiply_ready_next <= 1'b0;
      column_ready_same   <= '0;
      column_ready_next   <= '0;
      back_ready_same     <= 1'b0;
      back_ready_next     <= 1'b0;
      recip_ready_same    <= 1'b0;
      recip_ready_next    <= 1'b0;
    end else begin
      multiply_ready_same <= multiply_ready_at(multiply_at);
      multiply_ready_next <= multiply_ready_at(multiply_following);
      for (int j = 1; j <= 6; j++) begin
        column_ready_same[j] <= update_ready_at(column_at[j], 3'(j));
        column_ready_next[j] <= update_ready_at(column_following[j], 3'(j));
      end
      back_ready_same     <= back_ready_at(back_at);
      back_ready_next     <= back_ready_at(back_following);
      recip_ready_same    <= factor_ready[{recip_k, recip_k}];
      recip_ready_next    <= factor_ready[{recip_k + 3'd1, recip_k + 3'd1}];
    end
  end

  assign multiply_ready = multiply_advanced ? multiply_ready_next : multiply_ready_same;
  assign column_ready   = (column_advanced & column_ready_next) | (~column_advanced & column_ready_same);
  assign back_ready     = back_advanced ? back_ready_next : back_ready_same;
  assign recip_ready    = recip_advanced ? recip_ready_next : recip_ready_same;

  // choice
  logic       formation_grant;
  logic       multiply_grant;
  logic [6:1] column_grant;
  logic       back_grant;
  logic       issue_grant;
  logic       recip_grant;
  logic       back_allowed;
  logic [6:1] column_candidate;
  operation_t chosen_op;

  // No other stream is active in the cycle of solve_start, so they wait on formation_active alone and
  // the breakpoint check stays off their paths.
  assign column_candidate = column_active & column_ready;
  assign back_allowed     = back_active && column_active == '0 && !multiply_active;
  assign formation_grant  = formation_active || solve_start;
  assign multiply_grant   = !formation_active && multiply_active && multiply_ready;
  assign back_grant       = !formation_active && back_allowed && back_ready;
  assign recip_grant      = recip_active && recip_ready;

  always_comb begin
    column_grant = '0;
    if (!formation_active && !multiply_grant) begin
      for (int j = 6; j >= 1; j--)
        if (column_candidate[j])
          column_grant = 6'b1 << (j - 1);
    end
  end

  assign issue_grant = formation_grant || multiply_grant || column_grant != '0 || back_grant;

  // The grants are exclusive, so the chosen operation is an OR of the granted ones. Formation is the
  // default, which keeps the breakpoint check off the operation fields.
  always_comb begin
    chosen_op = '0;
    chosen_op = chosen_op | (multiply_grant ? multiply_operation(multiply_at) : '0);
    chosen_op = chosen_op | (back_grant ? back_operation(back_at) : '0);
    for (int j = 1; j <= 6; j++)
      chosen_op = chosen_op | (column_grant[j] ? update_operation(column_at[j], 3'(j)) : '0);
    if (!multiply_grant && !back_grant && column_grant == '0)
      chosen_op = formation_op;
  end

  // stream sequencing
  logic last_current;

  always_ff @(posedge clk) begin
    if (clear) begin
      formation_active <= 1'b0;
      formation_count  <= 4'd1;
      solve_started    <= 1'b0;
    end else begin
      solve_started <= solve_start;
      // the count rests at 1, the operation after the first, so that solve_start only sets active
      formation_active <= formation_active ? formation_count != 4'd11 : solve_start;
      if (formation_active)
        formation_count <= (formation_count == 4'd11) ? 4'd1 : formation_count + 4'd1;
    end
  end

  assign last_current = back_grant && !back_at.column && back_at.k == 3'd0;

  always_ff @(posedge clk) begin
    if (clear) begin
      multiply_active   <= 1'b0;
      column_active     <= '0;
      back_active       <= 1'b0;
      recip_active      <= 1'b0;
      multiply_advanced <= 1'b0;
      column_advanced   <= '0;
      back_advanced     <= 1'b0;
      recip_advanced    <= 1'b0;
    end else if (solve_started) begin
      multiply_active    <= 1'b1;
      multiply_at        <= '{k: 3'd0, i: 3'd1};
      multiply_following <= '{k: 3'd0, i: 3'd2};
      column_active      <= '1;
      for (int j = 1; j <= 6; j++) begin
        column_at[j]        <= '{k: 3'd0, i: 3'd1};
        column_following[j] <= '{k: 3'd0, i: 3'd2};
      end
      back_active        <= 1'b1;
      back_at            <= '{k: 3'd5, i: 3'd0, column: 1'b0};
      back_following     <= '{k: 3'd5, i: 3'd4, column: 1'b1};
      recip_active       <= 1'b1;
      recip_k            <= 3'd0;
      multiply_advanced  <= 1'b0;
      column_advanced    <= '0;
      back_advanced      <= 1'b0;
      recip_advanced     <= 1'b0;
    end else begin
      multiply_advanced <= multiply_grant;
      column_advanced   <= column_grant;
      back_advanced     <= back_grant;
      recip_advanced    <= recip_grant;

      if (multiply_grant) begin
        multiply_active    <= !(multiply_at.k == 3'd4 && multiply_at.i == 3'd5);
        multiply_at        <= multiply_following;
        multiply_following <= step_successor(multiply_following);
      end

      // column j takes steps 0 to j-1, the right-hand side steps 0 to 4
      for (int j = 1; j <= 6; j++) begin
        if (column_grant[j]) begin
          column_active[j]    <= !(column_at[j].i == 3'd5
                                   && column_at[j].k == ((j == 6) ? 3'd4 : 3'(j - 1)));
          column_at[j]        <= column_following[j];
          column_following[j] <= step_successor(column_following[j]);
        end
      end

      if (back_grant) begin
        back_active    <= !last_current;
        back_at        <= back_following;
        back_following <= back_successor(back_following);
      end

      if (recip_grant) begin
        recip_active <= recip_k != 3'd5;
        recip_k      <= recip_k + 3'd1;
      end
    end
  end

  // Each row pair is read again from the macros once back substitution has issued its last use of
  // the pair, so that the next solve finds the configuration's matrix in place.
  assign reload_request = back_grant && back_at.column && back_at.i == back_at.k - 3'd1 && back_at.k[0];
  assign reload_pair    = back_at.i[2:1];

  // issue registers
  logic       issue_valid;
  operation_t issue_op;
  logic       recip_issue_valid;
  logic [2:0] recip_issue_k;

  always_ff @(posedge clk) begin
    if (clear) begin
      issue_valid       <= 1'b0;
      recip_issue_valid <= 1'b0;
    end else begin
      issue_valid       <= issue_grant;
      recip_issue_valid <= recip_grant;
    end
    issue_op      <= chosen_op;
    recip_issue_k <= recip_k;
  end

  // Scoreboard update, from the issue registers to keep it off the choice path. A count that lags
  // by a cycle only holds back an operation that needs the new value, and the countdowns start one
  // lower to make up for the cycle.
  logic scoreboard_clear;

  always_ff @(posedge clk)
    scoreboard_clear <= rst || step_start || last_current;

  // Elements in use: the matrix, right-hand side and current columns of rows 0 to 5, and the six
  // reciprocals in row 6.
  for (genvar e = 0; e < 64; e++) begin : g_element
    if (e < 54) begin : g_used
      localparam logic [2:0] ROW    = 3'(e / 8);
      localparam logic [2:0] COLUMN = 3'(e % 8);
      localparam logic [2:0] FACTOR_VERSION    = (ROW == PIVOT || COLUMN == CURRENT) ? 3'd1
                                                 : COLUMN + 3'd1;
      localparam logic [2:0] PIVOT_ROW_VERSION = ROW + right_base(ROW, COLUMN);

      always_ff @(posedge clk) begin
        logic [2:0] count;
        logic [2:0] remaining;
        count     = write_count[e];
        remaining = (countdown[e] != 3'd0) ? countdown[e] - 3'd1 : 3'd0;
        if (scoreboard_clear) begin
          count     = '0;
          remaining = '0;
        end else if (issue_valid && issue_op.destination == 6'(e)) begin
          count     = count + 3'd1;
          remaining = 3'd4;
        end else if (recip_issue_valid && {PIVOT, recip_issue_k} == 6'(e)) begin
          count     = 3'd1;
          remaining = 3'd7;
        end
        write_count[e]        <= count;
        countdown[e]          <= remaining;
        near[e]               <= remaining <= 3'd2;
        factor_ready[e]       <= remaining <= 3'd2 && count == FACTOR_VERSION;
        pivot_row_ready[e]    <= remaining <= 3'd2 && count == PIVOT_ROW_VERSION;
        multiplicand_ready[e] <= remaining <= 3'd2 && count == COLUMN;
      end
    end else begin : g_unused
      assign write_count[e] = '0;
      assign near[e]        = 1'b0;
      assign factor_ready[e]    = 1'b0;
      assign pivot_row_ready[e] = 1'b0;
      assign multiplicand_ready[e]    = 1'b0;
    end
  end

  // operands
  logic [31:0]      fma_a;
  logic [31:0]      fma_b;
  logic [31:0]      fma_c;
  logic             fma_valid;
  logic [31:0]      fma_result;
  logic [6:0]       fma_tag;
  logic             recip_valid;
  logic [31:0]      recip_result;
  logic [2:0]       recip_tag;
  logic [31:0]      recip_operand;
  logic [5:0][31:0] pivot_inverse;
  logic [5:0][31:0] port_voltage;
  logic [31:0]      inverse_operand;
  logic [31:0]      current_operand;
  logic [31:0]      register_a;
  logic [31:0]      register_b;
  logic [31:0]      register_c;

  assign port_voltage = voltages;
  assign address_a    = issue_op.a_element;
  assign address_b    = issue_op.b_element;
  assign address_c    = issue_op.c_element;
  assign address_d    = recip_issue_k;

  // A result leaving the FMA or the reciprocal unit in the issue cycle is taken from its output.
  function automatic logic from_fma(input logic [5:0] element, input logic valid, input logic [5:0] tag);
    return valid && tag == element;
  endfunction

  // port select; indices 6 and 7 never occur and give zero
  function automatic logic [31:0] port_word(input logic [5:0][31:0] words, input logic [2:0] port);
    return (port <= 3'd5) ? words[port] : '0;
  endfunction

  assign register_a      = from_fma(issue_op.a_element, fma_valid, fma_tag[5:0]) ? fma_result : read_a;
  assign register_b      = from_fma(issue_op.b_element, fma_valid, fma_tag[5:0]) ? fma_result : read_b;
  assign register_c      = from_fma(issue_op.c_element, fma_valid, fma_tag[5:0]) ? fma_result : read_c;
  assign current_operand = from_fma({issue_op.index, CURRENT}, fma_valid, fma_tag[5:0]) ? fma_result
                         : port_word(currents, issue_op.index);
  assign inverse_operand = (recip_valid && recip_tag == issue_op.index) ? recip_result
                         : port_word(pivot_inverse, issue_op.index);
  assign recip_operand   = from_fma({recip_issue_k, recip_issue_k}, fma_valid, fma_tag[5:0]) ? fma_result
                         : read_d;

  always_comb begin
    case (issue_op.a_source)
      FROM_RECIPROCAL: fma_a = inverse_operand;
      FROM_CURRENT:    fma_a = current_operand;
      FROM_SEGMENT:    fma_a = port_word(offset, issue_op.index);
      default:         fma_a = register_a;
    endcase
    fma_a[31] = fma_a[31] ^ issue_op.a_negate;

    case (issue_op.b_source)
      FROM_RECIPROCAL: fma_b = inverse_operand;
      FROM_CONSTANT:   fma_b = ONE;
      default:         fma_b = register_b;
    endcase
    fma_b[31] = fma_b[31] ^ issue_op.b_negate;

    case (issue_op.c_source)
      FROM_SEGMENT:    fma_c = port_word(resistance, issue_op.index);
      FROM_VOLTAGE:    fma_c = port_word(port_voltage, issue_op.index);
      FROM_CONSTANT:   fma_c = MINUS_ZERO;
      default:         fma_c = register_c;
    endcase
  end

  pwl_fma #(.TAG_WIDTH(7)) u_fma (
    .clk       (clk),
    .rst       (rst),
    .valid_in  (issue_valid),
    .a         (fma_a),
    .b         (fma_b),
    .c         (fma_c),
    .tag_in    ({issue_op.formation, issue_op.destination}),
    .valid_out (fma_valid),
    .result    (fma_result),
    .tag_out   (fma_tag)
  );

  pwl_recip #(.TAG_WIDTH(3)) u_recip (
    .clk       (clk),
    .rst       (rst),
    .valid_in  (recip_issue_valid),
    .x         (recip_operand),
    .tag_in    (recip_issue_k),
    .valid_out (recip_valid),
    .result    (recip_result),
    .tag_out   (recip_tag)
  );

  // results
  assign write_enable  = fma_valid && fma_tag[2:0] != CURRENT;
  assign write_address = fma_tag[5:0];
  assign write_data    = fma_result;
  assign solve_end     = fma_valid && fma_tag[5:0] == {3'd0, CURRENT};

  always_ff @(posedge clk) begin
    if (fma_valid && fma_tag[2:0] == CURRENT)
      currents[fma_tag[5:3]] <= fma_result;
    if (recip_valid)
      pivot_inverse[recip_tag] <= recip_result;
  end

  // A pivot that is zero, negative or not finite, a right-hand side that is not finite at formation
  // and a current that is not finite all mark the solve as failed.
  // The pivot is tested a cycle after its issue, from a copy of its sign and exponent.
  logic       pivot_issued;
  logic [8:0] pivot_head;
  logic       pivot_bad;
  logic       result_bad;

  always_ff @(posedge clk) begin
    pivot_issued <= recip_issue_valid && !clear;
    pivot_head   <= recip_operand[31:23];
  end

  assign pivot_bad  = pivot_issued && (pivot_head[8] || pivot_head[7:0] == 8'h00 || pivot_head[7:0] == 8'hFF);
  assign result_bad = fma_valid && fma_result[30:23] == 8'hFF
                   && (fma_tag[2:0] == CURRENT || fma_tag[6]);

  always_ff @(posedge clk) begin
    if (clear)
      error <= 1'b0;
    else if (pivot_bad || result_bad)
      error <= 1'b1;
  end

endmodule
