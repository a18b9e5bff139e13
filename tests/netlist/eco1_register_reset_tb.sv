`timescale 1ns/1ps
// Both resets from an all-X start, in four states, then AXI reads of the status and counter registers

`ifndef DUT_MODULE
`define DUT_MODULE dunnock_pwl4
`endif

module eco1_register_reset_tb;

  localparam realtime CLK_HALF_PERIOD = 0.435ns;
  localparam int IDLE_CYCLES = 4;
  localparam int RESET_CYCLES = 32;
  localparam int OPEN_CYCLES = 40;
  localparam int TIMEOUT_CYCLES = 400;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;

  logic [19:0] axi_araddr = 'x;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rvalid;
  wire west_ready;
  wire [255:0] east_data;
  wire east_valid;
  wire axi_awready;
  wire axi_wready;
  wire [1:0] axi_bresp;
  wire axi_bvalid;
  wire [16:0] scan_out;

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
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b1),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // aclk rises with every other rise of clk, both set in one process
  int half_periods = 0;
  always begin
    #(CLK_HALF_PERIOD);
    half_periods++;
    clk = half_periods[0];
    aclk = half_periods[1] ^ half_periods[0];
  end

  int cycle = 0;
  always @(negedge clk) begin
    cycle++;
    rst_n = !(cycle >= IDLE_CYCLES && cycle < IDLE_CYCLES + RESET_CYCLES);
    aresetn = rst_n;
    if (cycle > IDLE_CYCLES + RESET_CYCLES + OPEN_CYCLES + TIMEOUT_CYCLES) begin
      $display("register read FAIL: no response by clk edge %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // One read: the address is offered from a falling aclk edge, and the handshake takes place at
  // the first rising edge that finds arready high. Data and response are taken with rvalid.
  task automatic read_register(input logic [19:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge aclk);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    while (axi_arready !== 1'b1)
      @(negedge aclk);
    @(negedge aclk);
    axi_arvalid = 1'b0;
    axi_araddr = 'x;
    while (axi_rvalid !== 1'b1)
      @(negedge aclk);
    data = axi_rdata;
    response = axi_rresp;
  endtask

  localparam int REGISTERS = 3;
  localparam logic [19:0] ADDRESSES [REGISTERS] = '{20'h008, 20'h01C, 20'h020};
  localparam string NAMES [REGISTERS] = '{"STATUS", "ERROR_COUNT", "NOT_CONVERGED_COUNT"};

  initial begin
    automatic int failed = 0;
    logic [31:0] data;
    logic [1:0] response;

    wait (cycle == IDLE_CYCLES + RESET_CYCLES + OPEN_CYCLES);
    for (int i = 0; i < REGISTERS; i++) begin
      read_register(ADDRESSES[i], data, response);
      if ($isunknown(data) || $isunknown(response) || data !== 32'h0 || response !== 2'b00) begin
        failed++;
        $display("register %s at 0x%03h FAIL: reads %h, response %b", NAMES[i], ADDRESSES[i], data, response);
      end else begin
        $display("register %s at 0x%03h reads 0x%08h, response OKAY", NAMES[i], ADDRESSES[i], data);
      end
    end
    $display("resets fall after clk falling edge %0d and rise after edge %0d, reads from edge %0d", IDLE_CYCLES,
             IDLE_CYCLES + RESET_CYCLES, IDLE_CYCLES + RESET_CYCLES + OPEN_CYCLES);
    if (failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
