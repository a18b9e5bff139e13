`timescale 1ns/1ps
// Scan flush of the routed netlist in shift mode

// The level's top, dunnock_pwl unless the command line names another
`ifndef DUT_MODULE
`define DUT_MODULE dunnock_pwl
`endif

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam realtime HALF_PERIOD = 5ns;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;

  `DUT_MODULE dut (
    .clk(clk),
    .rst_n(1'b1),
    .aclk(aclk),
    .aresetn(1'b1),
    .west_data('0),
    .west_valid(1'b0),
    .west_strobe(1'b0),
    .west_ready(),
    .east_data(),
    .east_valid(),
    .east_ready(1'b0),
    .axi_awaddr('0),
    .axi_awvalid(1'b0),
    .axi_awready(),
    .axi_wdata('0),
    .axi_wstrb('0),
    .axi_wvalid(1'b0),
    .axi_wready(),
    .axi_bresp(),
    .axi_bvalid(),
    .axi_bready(1'b0),
    .axi_araddr('0),
    .axi_arvalid(1'b0),
    .axi_arready(),
    .axi_rdata(),
    .axi_rresp(),
    .axi_rvalid(),
    .axi_rready(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift clocks
  // Both clocks run at 100 MHz with the same phase, from one process.
  always begin
    #(HALF_PERIOD);
    clk = ~clk;
    aclk = ~aclk;
  end

  int chains;
  int cycles;
  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][];
  logic observed [CHAINS][];

  // Patterns
  // Each chain gets its own xorshift sequence, so that a chain that returns
  // another chain's bits is told apart.
  function automatic void make_patterns();
    for (int k = 0; k < CHAINS; k++) begin
      bit [31:0] state = 32'h9E37_79B9 * (k + 1);
      pattern[k] = new[cycles];
      observed[k] = new[cycles];
      for (int m = 0; m < cycles; m++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[k][m] = state[0];
      end
    end
  endfunction

  // Where a failing chain's output comes from: chain, delay and polarity that
  // match every observed bit after the delay
  function automatic string diagnose(int k);
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = 1; delay < cycles - 64; delay++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          bit match = 1'b1;
          for (int m = delay; m < cycles && match; m++)
            match = observed[k][m] === (pattern[source][m - delay] ^ polarity[0]);
          if (match)
            return $sformatf("returns chain %0d's pattern after %0d cycles%s", source, delay,
                             polarity[0] != invert[k] ? " with the other polarity" : "");
        end
      end
    end
    return "matches no chain's pattern at any delay";
  endfunction

  initial begin
    automatic int failed = 0;

    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $display("BENCH FAIL: +chains must be %0d", CHAINS);
      $finish;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("BENCH FAIL: +cycles is missing");
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1 || length[k] >= cycles - 64) begin
        $display("BENCH FAIL: +length%0d is missing or out of range", k);
        $finish;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", k), value)) begin
        $display("BENCH FAIL: +invert%0d is missing", k);
        $finish;
      end
      invert[k] = value[0];
    end
    make_patterns();

    // Shift
    // At every falling edge the output is sampled and then the next input bit is applied,
    // so that bit m reaches scan_out at sample m + length. The inputs are X before the
    // first bit.
    for (int m = 0; m < cycles; m++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        observed[k][m] = scan_out[k];
        scan_in[k] = pattern[k][m];
      end
    end

    // Verdicts
    // The netlist starts at X, so a chain's output stays X until its first bit has
    // passed every stage. An earlier known value means a shorter chain.
    for (int k = 0; k < CHAINS; k++) begin
      automatic int early = -1;
      automatic int wrong = 0;
      automatic int first_wrong = -1;
      for (int m = 0; m < length[k]; m++)
        if (early < 0 && observed[k][m] !== 1'bx)
          early = m;
      for (int m = length[k]; m < cycles; m++)
        if (observed[k][m] !== (pattern[k][m - length[k]] ^ invert[k])) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = m;
        end
      if (early < 0 && wrong == 0) begin
        $display("chain %0d length %0d %s: PASS, %0d bits compared", k, length[k],
                 invert[k] ? "inverting" : "non-inverting", cycles - length[k]);
      end else begin
        failed++;
        $display("chain %0d length %0d %s: FAIL, %0d of %0d bits wrong%s, %s%s", k, length[k],
                 invert[k] ? "inverting" : "non-inverting", wrong, cycles - length[k],
                 wrong > 0 ? $sformatf(" (first at sample %0d)", first_wrong) : "",
                 early >= 0 ? $sformatf("known output at sample %0d, ", early) : "", diagnose(k));
      end
    end
    if (failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
