// Register unit on clk, the core side of the AXI handshake. It takes one access at a time into
// its own record, which only the core reset clears, decodes it, selects the register and its
// write enables, and then performs it on a register or through a lane's table port. The
// acknowledge and the read data stay up until the target drops its request.
module pwl_regs #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,

  // handshake with the AXI target on aclk
  input  logic                   request,
  input  logic                   request_write,
  input  logic [19:2]            request_address,
  input  logic [31:0]            request_data,
  input  logic [3:0]             request_strobe,
  output logic                   busy,
  output logic                   ack,
  output logic                   error,
  output logic [31:0]            read_data,

  // step state and events
  input  logic                   step_start,
  input  logic                   step_active,
  input  logic [31:0]            step_count,
  input  logic                   overrun,
  input  logic                   result_write,
  input  logic [LANES-1:0]       lane_stale,
  input  logic [LANES-1:0]       lane_dropped,
  input  logic [LANES-1:0]       lane_error,

  // lane control
  output logic                   load_start,
  output logic [LANES-1:0][29:0] start_segments,

  // table port, one request per lane and shared fields
  output logic [LANES-1:0]       table_request,
  output logic                   table_write,
  output logic [2:0]             table_macro,
  output logic [7:0]             table_address,
  output logic [63:0]            table_write_data,
  input  logic [LANES-1:0]       table_grant,
  input  logic [LANES-1:0]       table_read_valid,
  input  logic [LANES-1:0][63:0] table_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h5057_4C00 + 32'(LANES);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SELECT,
    EXECUTE,
    GRANT,
    READ,
    DONE
  } state_t;

  state_t state;

  // access record
  logic        access_write;
  logic [19:2] access_address;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;

  // decoded access
  logic        fault;
  logic        is_table;
  logic        upper_half;
  logic        select_id;
  logic        select_control;
  logic        select_status;
  logic        select_step_count;
  logic        select_overrun;
  logic        select_drop;
  logic        select_stale;
  logic        select_error;
  logic        select_start;
  logic [2:0]  access_lane;
  logic [2:0]  access_macro;
  logic [7:0]  access_word;

  // lower-half stage
  logic        stage_valid;
  logic [19:3] stage_address;
  logic [31:0] stage_data;

  // registers
  logic        start_load;
  logic [15:0] overrun_count;
  logic [15:0] drop_count;
  logic [15:0] stale_count;
  logic [15:0] error_count;
  logic        clear_counters;

  // counter events, registered once
  logic        result_written;
  logic        overrun_event;
  logic [2:0]  drop_events;
  logic [2:0]  stale_events;
  logic [2:0]  error_events;

  // decode
  logic [13:0] register_word;
  logic [5:0]  window;
  logic        window_valid;
  logic        read_only;
  logic [2:0]  start_lane;
  logic        full_strobe;
  logic        register_space;

  assign register_space = access_address[19:16] == 4'd0;
  assign register_word  = access_address[15:2];
  assign window         = access_address[19:14] - 6'd4;
  assign window_valid   = window < 6'(LANES);
  assign start_lane     = 3'(register_word - 14'h10);
  assign full_strobe    = access_strobe == 4'hF;

  assign read_only = register_word == 14'h0 || (register_word >= 14'h2 && register_word <= 14'h7);

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      is_table          <= !register_space;
      upper_half        <= access_address[2];
      select_id         <= register_space && register_word == 14'h0;
      select_control    <= register_space && register_word == 14'h1;
      select_status     <= register_space && register_word == 14'h2;
      select_step_count <= register_space && register_word == 14'h3;
      select_overrun    <= register_space && register_word == 14'h4;
      select_drop       <= register_space && register_word == 14'h5;
      select_stale      <= register_space && register_word == 14'h6;
      select_error      <= register_space && register_word == 14'h7;
      select_start      <= register_space && register_word >= 14'h10 && register_word < 14'(16 + LANES);
      access_lane       <= register_space ? start_lane : window[2:0];

      // Segment words alternate between S0 and S1, so macro and address come from other bits.
      if (access_address[13:12] == 2'b11) begin
        access_macro <= 3'd6 + {2'd0, access_address[3]};
        access_word  <= access_address[11:4];
      end else begin
        access_macro <= access_address[13:11];
        access_word  <= access_address[10:3];
      end

      if (register_space) begin
        fault <= !(register_word <= 14'h7 || (register_word >= 14'h10 && register_word < 14'(16 + LANES)))
                 || (access_write && read_only);
      end else if (!window_valid) begin
        fault <= 1'b1;
      end else if (access_write) begin
        fault <= !full_strobe
                 || (access_address[2] && !(stage_valid && stage_address == access_address[19:3]));
      end else begin
        fault <= 1'b0;
      end
    end
  end

  // register read data
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    if (select_id)
      register_value = ID_VALUE;
    if (select_control)
      register_value[0] = start_load;
    if (select_status) begin
      register_value[0]           = step_active;
      register_value[8 +: LANES]  = lane_error;
    end
    if (select_step_count)
      register_value = step_count;
    if (select_overrun)
      register_value[15:0] = overrun_count;
    if (select_drop)
      register_value[15:0] = drop_count;
    if (select_stale)
      register_value[15:0] = stale_count;
    if (select_error)
      register_value[15:0] = error_count;
    for (int lane = 0; lane < LANES; lane++) begin
      if (select_start && access_lane == 3'(lane))
        register_value[29:0] = start_segments[lane];
    end
  end

  logic [29:0] strobe_mask;

  assign strobe_mask = {{6{access_strobe[3]}}, {8{access_strobe[2]}}, {8{access_strobe[1]}}, {8{access_strobe[0]}}};

  // Read value and write enables are registered in SELECT and used in EXECUTE, which keeps
  // the decoded state off the long register paths.
  logic [31:0]      register_snapshot;
  logic             control_write;
  logic [LANES-1:0] start_write;
  logic             register_write;

  assign register_write = state == SELECT && !fault && !is_table && access_write;

  always_ff @(posedge clk) begin
    register_snapshot <= register_value;
    if (rst) begin
      control_write <= 1'b0;
      start_write   <= '0;
    end else begin
      control_write <= register_write && select_control && access_strobe[0];
      for (int lane = 0; lane < LANES; lane++)
        start_write[lane] <= register_write && select_start && access_lane == 3'(lane);
    end
  end

  logic        table_granted;
  logic        table_returned;
  logic [63:0] returned_data;

  assign table_granted  = |(table_request & table_grant);
  assign clear_counters = control_write && access_data[1];

  always_comb begin
    table_returned = 1'b0;
    returned_data  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (access_lane == 3'(lane)) begin
        table_returned = table_read_valid[lane];
        returned_data  = table_read_data[lane];
      end
    end
  end

  // handshake and access sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      busy          <= 1'b0;
      ack           <= 1'b0;
      error         <= 1'b0;
      read_data     <= '0;
      table_request <= '0;
      stage_valid   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state <= DECODE;
            busy  <= 1'b1;
          end
        end

        DECODE: begin
          state <= SELECT;
        end

        SELECT: begin
          state <= EXECUTE;
        end

        EXECUTE: begin
          if (fault || !is_table) begin
            state     <= DONE;
            ack       <= 1'b1;
            error     <= fault;
            read_data <= (fault || access_write) ? '0 : register_snapshot;
          end else if (access_write && !upper_half) begin
            state       <= DONE;
            ack         <= 1'b1;
            error       <= 1'b0;
            read_data   <= '0;
            stage_valid <= 1'b1;
          end else begin
            state         <= GRANT;
            table_request <= LANES'(1) << access_lane;
          end
        end

        GRANT: begin
          if (table_granted) begin
            table_request <= '0;
            if (table_write) begin
              state       <= DONE;
              ack         <= 1'b1;
              error       <= 1'b0;
              stage_valid <= 1'b0;
            end else begin
              state <= READ;
            end
          end
        end

        READ: begin
          if (table_returned) begin
            state     <= DONE;
            ack       <= 1'b1;
            error     <= 1'b0;
            read_data <= upper_half ? returned_data[63:32] : returned_data[31:0];
          end
        end

        DONE: begin
          if (!request) begin
            state <= IDLE;
            busy  <= 1'b0;
            ack   <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // access record and staged half
  logic stage_capture;

  always_ff @(posedge clk) begin
    if (!busy) begin
      access_write   <= request_write;
      access_address <= request_address;
      access_data    <= request_data;
      access_strobe  <= request_strobe;
    end

    stage_capture <= state == SELECT && !fault && is_table && access_write && !upper_half;

    if (stage_capture) begin
      stage_address <= access_address[19:3];
      stage_data    <= access_data;
    end
  end

  // The record and the decoded fields hold still until the acknowledge, so the table
  // port reads them directly.
  assign table_write      = access_write;
  assign table_macro      = access_macro;
  assign table_address    = access_word;
  assign table_write_data = {access_data, stage_data};

  // control and start segments
  always_ff @(posedge clk) begin
    if (rst) begin
      start_load     <= 1'b1;
      start_segments <= '0;
    end else begin
      if (control_write && access_data[0])
        start_load <= 1'b1;
      else if (step_start)
        start_load <= 1'b0;

      for (int lane = 0; lane < LANES; lane++) begin
        if (start_write[lane])
          start_segments[lane] <= (start_segments[lane] & ~strobe_mask) | (access_data[29:0] & strobe_mask);
      end
    end
  end

  assign load_start = start_load;

  // counters
  function automatic logic [2:0] count_ones(input logic [LANES-1:0] bits);
    count_ones = '0;
    for (int lane = 0; lane < LANES; lane++)
      count_ones = count_ones + {2'd0, bits[lane]};
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      result_written <= 1'b0;
      overrun_event  <= 1'b0;
      drop_events    <= '0;
      stale_events   <= '0;
      error_events   <= '0;
    end else begin
      result_written <= result_write;
      overrun_event  <= overrun;
      drop_events    <= count_ones(lane_dropped);
      stale_events   <= step_start ? count_ones(lane_stale) : 3'd0;
      error_events   <= result_written ? count_ones(lane_error) : 3'd0;
    end
  end

  pwl_event_counter u_overrun_count (
    .clk    (clk),
    .rst    (rst),
    .clear  (clear_counters),
    .events ({2'd0, overrun_event}),
    .count  (overrun_count)
  );

  pwl_event_counter u_drop_count (
    .clk    (clk),
    .rst    (rst),
    .clear  (clear_counters),
    .events (drop_events),
    .count  (drop_count)
  );

  pwl_event_counter u_stale_count (
    .clk    (clk),
    .rst    (rst),
    .clear  (clear_counters),
    .events (stale_events),
    .count  (stale_count)
  );

  pwl_event_counter u_error_count (
    .clk    (clk),
    .rst    (rst),
    .clear  (clear_counters),
    .events (error_events),
    .count  (error_count)
  );

endmodule
