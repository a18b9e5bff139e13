`timescale 1ns/1ps
// Both resets from an all-X start, in four states: the control outputs must be known once they have acted

// The level's top, dunnock_pwl unless the command line names another
`ifndef DUT_MODULE
`define DUT_MODULE dunnock_pwl
`endif

module reset_sim_tb;

  localparam realtime CLK_HALF_PERIOD = 0.435ns;
  localparam int IDLE_CYCLES = 4;
  localparam int RESET_CYCLES = 32;
  localparam int SETTLE_CYCLES = 16;
  localparam int RUN_CYCLES = 160;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;

  wire west_ready;
  wire [255:0] east_data;
  wire east_valid;
  wire axi_awready;
  wire axi_wready;
  wire [1:0] axi_bresp;
  wire axi_bvalid;
  wire axi_arready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rvalid;
  wire [16:0] scan_out;

  // Data inputs stay unknown: with every valid low they must not reach a control output.
  `DUT_MODULE dut (
    .clk(clk),
    .rst_n(rst_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .west_data('x),
    .west_valid(1'b0),
    .west_strobe(1'b0),
    .west_ready(west_ready),
    .east_data(east_data),
    .east_valid(east_valid),
    .east_ready(1'b1),
    .axi_awaddr('x),
    .axi_awvalid(1'b0),
    .axi_awready(axi_awready),
    .axi_wdata('x),
    .axi_wstrb('x),
    .axi_wvalid(1'b0),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b1),
    .axi_araddr('x),
    .axi_arvalid(1'b0),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b1),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Functional clocks
  // aclk rises with every other rise of clk. Both are set in one process so that no
  // delta cycle lies between them.
  int half_periods = 0;
  always begin
    #(CLK_HALF_PERIOD);
    half_periods++;
    clk = half_periods[0];
    aclk = half_periods[1] ^ half_periods[0];
  end

  localparam int CONTROLS = 9;
  localparam string CONTROL_NAMES [CONTROLS] = '{"west_ready", "east_valid", "axi_awready", "axi_wready",
    "axi_bvalid", "axi_bresp", "axi_arready", "axi_rvalid", "axi_rresp"};
  localparam int CONTROL_WIDTHS [CONTROLS] = '{1, 1, 1, 1, 1, 2, 1, 1, 2};

  function automatic logic [1:0] control_value(int index);
    case (index)
      0: return {1'b0, west_ready};
      1: return {1'b0, east_valid};
      2: return {1'b0, axi_awready};
      3: return {1'b0, axi_wready};
      4: return {1'b0, axi_bvalid};
      5: return axi_bresp;
      6: return {1'b0, axi_arready};
      7: return {1'b0, axi_rvalid};
      default: return axi_rresp;
    endcase
  endfunction

  int unknown_samples [CONTROLS];
  int first_unknown [CONTROLS];
  int last_unknown [CONTROLS];
  logic [1:0] final_value [CONTROLS];
  int scan_unknown [17];
  int scan_checked;
  int cycle = 0;

  // Reset sequence and checks
  // Cycles count clk falling edges from 1. Both resets fall after edge 4 and rise after
  // edge 36 (16 aclk cycles later). The outputs are checked at every falling edge from
  // edge 20 on.
  always @(negedge clk) begin
    cycle++;
    if (cycle >= IDLE_CYCLES + SETTLE_CYCLES) begin
      for (int i = 0; i < CONTROLS; i++) begin
        final_value[i] = control_value(i);
        if ($isunknown(control_value(i))) begin
          unknown_samples[i]++;
          if (first_unknown[i] < 0)
            first_unknown[i] = cycle;
          last_unknown[i] = cycle;
        end
      end
      for (int k = 0; k < 17; k++)
        if ($isunknown(scan_out[k]))
          scan_unknown[k]++;
    end
    rst_n = !(cycle >= IDLE_CYCLES && cycle < IDLE_CYCLES + RESET_CYCLES);
    aresetn = rst_n;
  end

  initial begin
    automatic int failed = 0;

    if (!$value$plusargs("check_scan_out=%d", scan_checked))
      scan_checked = 1;
    for (int i = 0; i < CONTROLS; i++) begin
      first_unknown[i] = -1;
      last_unknown[i] = -1;
    end
    wait (cycle == IDLE_CYCLES + RESET_CYCLES + RUN_CYCLES);

    // Results
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_samples[i] == 0) begin
        $display("output %s known at every check, ends at %0d", CONTROL_NAMES[i], final_value[i]);
      end else begin
        failed++;
        $display("output %s FAIL: unknown at %0d checks, cycles %0d to %0d, ends at %s", CONTROL_NAMES[i],
                 unknown_samples[i], first_unknown[i], last_unknown[i],
                 CONTROL_WIDTHS[i] == 2 ? $sformatf("%b", final_value[i]) : $sformatf("%b", final_value[i][0]));
      end
    end
    for (int k = 0; k < 17; k++) begin
      if (scan_unknown[k] == 0)
        $display("scan_out[%0d] known at every check", k);
      else
        $display("scan_out[%0d] unknown at %0d checks, ends at %b%s", k, scan_unknown[k], scan_out[k],
                 scan_checked ? " FAIL" : "");
      if (scan_checked && scan_unknown[k] != 0)
        failed++;
    end
    $display("resets fall after clk falling edge %0d and rise after edge %0d, checks at edges %0d to %0d", IDLE_CYCLES,
             IDLE_CYCLES + RESET_CYCLES, IDLE_CYCLES + SETTLE_CYCLES, cycle);
    if (failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
