// Segment state of one lane.
// Every port keeps its segment index, the present table entry and the resistance and offset of both
// neighbours. A fetch reads the eighteen entries from S0 and S1 as one word each, present entries
// first. While a move is pending the neighbour's values stand in for the present ones, so formation
// can start before the refetch.
module pwl_segment_state (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              step_start,
  input  logic              load_start,
  input  logic [29:0]       start_segments,
  input  logic              fetch_start,
  input  logic              apply_moves,
  input  logic [5:0]        move_down,
  input  logic [5:0]        move_up,
  input  logic              restore,

  output logic              segment_read,
  output logic [7:0]        segment_address,
  input  logic [127:0]      segment_read_data,

  output logic [29:0]       segments,
  output logic [5:0][31:0]  lower,
  output logic [5:0][31:0]  upper,
  output logic [5:0][31:0]  resistance,
  output logic [5:0][31:0]  offset
);

  localparam logic [1:0] PRESENT = 2'd0;
  localparam logic [1:0] DOWN    = 2'd1;
  localparam logic [1:0] UP      = 2'd2;

  // segment indices
  logic [5:0][4:0] index;
  logic [5:0][4:0] strobe_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      index <= '0;
    end else if (step_start && load_start) begin
      index        <= start_segments;
      strobe_index <= start_segments;
    end else if (step_start) begin
      strobe_index <= index;
    end else if (restore) begin
      index <= strobe_index;
    end else if (apply_moves) begin
      for (int p = 0; p < 6; p++)
        index[p] <= index[p] + {4'd0, move_up[p]} - {4'd0, move_down[p]};
    end
  end

  assign segments = index;

  // fetch sequence
  // The entry is chosen one cycle ahead of its read, so the index select and the address add sit in
  // different cycles.
  logic       fetch_active;
  logic       fetch_last;
  logic [1:0] fetch_kind;
  logic [2:0] fetch_port;
  logic [4:0] fetch_segment;
  logic       address_valid;
  logic [1:0] read_kind;
  logic [2:0] read_port;
  logic       capture;
  logic [1:0] capture_kind;
  logic [2:0] capture_port;

  function automatic logic [7:0] entry_address(input logic [2:0] port, input logic [4:0] segment,
                                               input logic [1:0] kind);
    logic [7:0] base;
    base = {port, segment};
    case (kind)
      DOWN:    return base - 8'd1;
      UP:      return base + 8'd1;
      default: return base;
    endcase
  endfunction

  assign fetch_last = fetch_kind == UP && fetch_port == 3'd5;

  always_ff @(posedge clk) begin
    if (rst || step_start) begin
      fetch_active  <= 1'b0;
      address_valid <= 1'b0;
      segment_read  <= 1'b0;
      capture       <= 1'b0;
    end else begin
      capture       <= segment_read;
      segment_read  <= address_valid;
      address_valid <= fetch_start || (fetch_active && !fetch_last);
      if (fetch_start)
        fetch_active <= 1'b1;
      else if (fetch_last)
        fetch_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      fetch_kind    <= PRESENT;
      fetch_port    <= 3'd0;
      fetch_segment <= index[0];
    end else if (fetch_active) begin
      logic [1:0] kind;
      logic [2:0] port;
      kind = (fetch_port == 3'd5) ? fetch_kind + 2'd1 : fetch_kind;
      port = (fetch_port == 3'd5) ? 3'd0 : fetch_port + 3'd1;
      fetch_kind    <= kind;
      fetch_port    <= port;
      fetch_segment <= (port <= 3'd5) ? index[port] : 5'd0;
    end
    segment_address <= entry_address(fetch_port, fetch_segment, fetch_kind);
    read_kind       <= fetch_kind;
    read_port       <= fetch_port;
    capture_kind    <= read_kind;
    capture_port    <= read_port;
  end

  // prefetch entries
  logic [5:0][127:0] present_entry;
  logic [5:0][63:0]  down_entry;
  logic [5:0][63:0]  up_entry;
  logic [5:0]        present_clock;
  logic [5:0]        down_clock;
  logic [5:0]        up_clock;

  for (genvar p = 0; p < 6; p++) begin : g_port
    pwl_clock_gate u_present_gate (
      .clk         (clk),
      .enable      (capture && capture_kind == PRESENT && capture_port == 3'(p)),
      .test_enable (scan_en),
      .gated_clk   (present_clock[p])
    );

    pwl_clock_gate u_down_gate (
      .clk         (clk),
      .enable      (capture && capture_kind == DOWN && capture_port == 3'(p)),
      .test_enable (scan_en),
      .gated_clk   (down_clock[p])
    );

    pwl_clock_gate u_up_gate (
      .clk         (clk),
      .enable      (capture && capture_kind == UP && capture_port == 3'(p)),
      .test_enable (scan_en),
      .gated_clk   (up_clock[p])
    );

    logic [127:0] present_value;
    logic [63:0]  down_value;
    logic [63:0]  up_value;

    always_ff @(posedge present_clock[p])
      present_value <= segment_read_data;

    always_ff @(posedge down_clock[p])
      down_value <= segment_read_data[127:64];

    always_ff @(posedge up_clock[p])
      up_value <= segment_read_data[127:64];

    assign present_entry[p] = present_value;
    assign down_entry[p]    = down_value;
    assign up_entry[p]      = up_value;

    // table word: offset, resistance, upper, lower from the top
    assign lower[p] = present_entry[p][31:0];
    assign upper[p] = present_entry[p][63:32];

    always_comb begin
      if (move_down[p]) begin
        resistance[p] = down_entry[p][31:0];
        offset[p]     = down_entry[p][63:32];
      end else if (move_up[p]) begin
        resistance[p] = up_entry[p][31:0];
        offset[p]     = up_entry[p][63:32];
      end else begin
        resistance[p] = present_entry[p][95:64];
        offset[p]     = present_entry[p][127:96];
      end
    end
  end

endmodule
