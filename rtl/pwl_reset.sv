// Reset sequencing for the core and the AXI target. Each reset pin enters its own domain through
// a synchronizer. The early tap stops the ports and the AXI target at once, and the core reset
// follows two core cycles later and releases in the same cycle as the early tap.
module pwl_reset (
  input  logic clk,
  input  logic aclk,
  input  logic rst_n,
  input  logic aresetn,
  output logic core_early,
  output logic core_reset,
  output logic axi_reset
);

  logic core_released;
  logic axi_released;
  logic early_delay1;
  logic early_delay2;

  pwl_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_released)
  );

  pwl_sync u_axi_sync (
    .clk (aclk),
    .d   (aresetn),
    .q   (axi_released)
  );

  // The early tap is held until the core has been in reset for a cycle, so a short pulse on
  // rst_n still resets the core and is seen by aclk. The delay line clears while the tap is low
  // so that a quick second reset waits its two cycles again. The core reset is a register of
  // its own, equal to the tap and the second delay both high, to start its tree from a flop.
  logic early_next;

  assign early_next = !core_released || (core_early && !early_delay2);

  always_ff @(posedge clk) begin
    core_early   <= early_next;
    early_delay1 <= core_early;
    early_delay2 <= early_delay1 && core_early;
    core_reset   <= early_next && early_delay1 && core_early;
  end

  assign axi_reset = !axi_released;

endmodule
