// West port, step timing and input banks. Each lane has a next bank, written by every west beat
// for that lane, and a current bank that the lane reads during the step. An accepted strobe
// copies every valid next bank into its current bank, and a lane without a new beat keeps its
// old inputs and is flagged stale. A strobe less than 1,150 cycles after the last accepted one
// is ignored and reported as an overrun.
module pwl_input #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [255:0]            west_data,
  input  logic                    west_valid,
  input  logic                    west_strobe,
  output logic                    west_ready,
  output logic                    step_start,
  output logic [15:0]             step_number,
  output logic [31:0]             step_count,
  output logic                    result_write,
  output logic                    send_start,
  output logic                    step_active,
  output logic                    overrun,
  output logic [LANES-1:0][191:0] lane_voltages,
  output logic [LANES-1:0][5:0]   lane_config,
  output logic [LANES-1:0]        lane_stale
);

  localparam int STEP_CYCLES  = 1150;
  localparam int RESULT_CYCLE = 1139;
  localparam int SEND_CYCLE   = 1148;

  logic [10:0] step_cycle;
  logic [3:1]  count_carry;
  logic        strobe_ready;
  logic        accept;

  // The reset here is the early tap, so the port closes before the core enters reset.
  assign west_ready = !rst;
  assign accept     = west_strobe && strobe_ready;

  // step timer
  always_ff @(posedge clk) begin
    if (rst) begin
      step_cycle   <= 11'(STEP_CYCLES - 1);
      strobe_ready <= 1'b1;
      step_start   <= 1'b0;
      step_active  <= 1'b0;
      result_write <= 1'b0;
      send_start   <= 1'b0;
      overrun      <= 1'b0;
      step_number  <= '0;
      step_count   <= '0;
      count_carry  <= '0;
    end else begin
      if (accept)
        step_cycle <= '0;
      else if (step_cycle != 11'(STEP_CYCLES - 1))
        step_cycle <= step_cycle + 11'd1;

      strobe_ready <= !accept && (strobe_ready || step_cycle == 11'(STEP_CYCLES - 2));
      step_start   <= accept;
      step_active  <= accept || (step_active && step_cycle != 11'(STEP_CYCLES - 1));
      result_write <= step_cycle == 11'(RESULT_CYCLE - 1);
      send_start   <= step_cycle == 11'(SEND_CYCLE - 1);
      overrun      <= west_strobe && !strobe_ready;

      // The count moves in the cycle after the strobe, by bytes, on carries registered the
      // cycle before. That is safe because accepted strobes are at least 1,150 cycles apart.
      count_carry[1] <= &step_count[7:0];
      count_carry[2] <= &step_count[15:0];
      count_carry[3] <= &step_count[23:0];

      if (accept)
        step_number <= step_count[15:0];

      if (step_start) begin
        step_count[7:0] <= step_count[7:0] + 8'd1;
        for (int part = 1; part < 4; part++)
          step_count[8*part +: 8] <= step_count[8*part +: 8] + {7'd0, count_carry[part]};
      end
    end
  end

  // input banks
  for (genvar lane = 0; lane < LANES; lane++) begin : g_bank
    logic         next_write;
    logic         next_valid;
    logic         next_clock;
    logic [191:0] next_voltages;
    logic [5:0]   next_config;
    logic         current_write;
    logic         current_clock;
    logic [191:0] current_voltages;
    logic [5:0]   current_config;
    logic         stale;

    // The next bank may load while the port is closed, because its valid mark stays clear.
    assign next_write    = west_valid && west_data[202:200] == 3'(lane);
    assign current_write = rst || (accept && next_valid);

    pwl_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (next_write),
      .test_enable (scan_en),
      .gated_clk   (next_clock)
    );

    pwl_clock_gate u_current_gate (
      .clk         (clk),
      .enable      (current_write),
      .test_enable (scan_en),
      .gated_clk   (current_clock)
    );

    always_ff @(posedge next_clock) begin
      next_voltages <= west_data[191:0];
      next_config   <= west_data[197:192];
    end

    always_ff @(posedge current_clock) begin
      if (rst) begin
        current_voltages <= '0;
        current_config   <= '0;
      end else begin
        current_voltages <= next_voltages;
        current_config   <= next_config;
      end
    end

    // A beat taken in the strobe's own cycle belongs to the next step.
    always_ff @(posedge clk) begin
      if (rst) begin
        next_valid <= 1'b0;
        stale      <= 1'b0;
      end else begin
        if (next_write)
          next_valid <= 1'b1;
        else if (accept)
          next_valid <= 1'b0;

        if (accept)
          stale <= !next_valid;
      end
    end

    assign lane_voltages[lane] = current_voltages;
    assign lane_config[lane]   = current_config;
    assign lane_stale[lane]    = stale;
  end

endmodule
