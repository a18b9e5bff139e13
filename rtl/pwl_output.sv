// East port register and beat sequencer. A pass starts in the cycle that send_start marks and
// walks the lanes in order, loading each lane with a pending result into the east register
// whenever that register is empty or being accepted. Lanes without a pending result are skipped,
// and a new pass abandons an unfinished one.
module pwl_output #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    send_start,
  input  logic [LANES-1:0][244:0] lane_result,
  input  logic [LANES-1:0]        lane_pending,
  output logic [LANES-1:0]        lane_taken,
  output logic [255:0]            east_data,
  output logic                    east_valid,
  input  logic                    east_ready
);

  logic [LANES-1:0] pass_lanes;
  logic [LANES-1:0] candidates;
  logic [LANES-1:0] select;
  logic [LANES-1:0] later_lanes;
  logic [247:0]     beat;
  logic [247:0]     beat_register;
  logic             load;
  logic             valid_register;

  // The reset also holds east_valid low directly, so that no beat leaves at the edge where the
  // reset first acts.
  assign east_valid = valid_register && !rst;

  // lowest pending lane left in the pass
  assign candidates = (send_start ? {LANES{1'b1}} : pass_lanes) & lane_pending;

  always_comb begin
    select      = '0;
    later_lanes = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (candidates[lane]) begin
        select      = '0;
        select[lane] = 1'b1;
        later_lanes = {LANES{1'b1}} << (lane + 1);
      end
    end
  end

  assign load       = !rst && (|candidates) && (!east_valid || east_ready);
  assign lane_taken = load ? select : '0;

  // beat of the selected lane, with its lane number
  always_comb begin
    beat = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (select[lane])
        beat = beat | {lane_result[lane][244:225], 3'(lane), lane_result[lane][224:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_lanes <= '0;
      valid_register <= 1'b0;
    end else begin
      // A pass keeps the lanes from the one it waits on upward; the lanes it skipped stay passed.
      if (load)
        pass_lanes <= later_lanes;
      else if (|candidates)
        pass_lanes <= select | later_lanes;
      else
        pass_lanes <= '0;

      if (load)
        valid_register <= 1'b1;
      else if (east_ready)
        valid_register <= 1'b0;
    end
  end

  // The east register sits behind a clock gate, so east_ready drives one enable pin and not
  // the select of every data bit.
  logic beat_clock;

  pwl_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_register <= beat;
  end

  assign east_data = {8'd0, beat_register};

endmodule
