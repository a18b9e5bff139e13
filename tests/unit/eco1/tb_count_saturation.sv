// Unit test of the ECO's NOT_CONVERGED counter in the register unit: saturation, clear and decode
`timescale 1ps/1ps

module tb_count_saturation;

  localparam int LANES = 4;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [19:0] CONTROL_ADDRESS = 20'h00004;
  localparam logic [19:0] STATUS_ADDRESS = 20'h00008;
  localparam logic [19:0] ERROR_ADDRESS = 20'h0001C;
  localparam logic [19:0] NOT_CONVERGED_ADDRESS = 20'h00020;

  logic clk = 1'b0;
  logic rst = 1'b1;

  initial begin
    forever begin
      #435;
      clk = !clk;
    end
  end

  logic                   request = 1'b0;
  logic                   request_write = 1'b0;
  logic [19:2]            request_address = '0;
  logic [31:0]            request_data = '0;
  logic [3:0]             request_strobe = '0;
  logic                   busy;
  logic                   ack;
  logic                   error;
  logic [31:0]            read_data;
  logic                   result_write = 1'b0;
  logic [LANES-1:0]       lane_not_converged = '0;
  logic                   load_start;
  logic [LANES-1:0][29:0] start_segments;
  logic [LANES-1:0]       table_request;
  logic                   table_write;
  logic [2:0]             table_macro;
  logic [7:0]             table_address;
  logic [63:0]            table_write_data;

  pwl_regs #(
    .LANES (LANES)
  ) dut (
    .clk                (clk),
    .rst                (rst),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .request_strobe     (request_strobe),
    .busy               (busy),
    .ack                (ack),
    .error              (error),
    .read_data          (read_data),
    .step_start         (1'b0),
    .step_active        (1'b0),
    .step_count         (32'd0),
    .overrun            (1'b0),
    .result_write       (result_write),
    .lane_stale         ('0),
    .lane_dropped       ('0),
    .lane_error         ('0),
    .lane_not_converged (lane_not_converged),
    .load_start         (load_start),
    .start_segments     (start_segments),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_macro        (table_macro),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_grant        ('0),
    .table_read_valid   ('0),
    .table_read_data    ('0)
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL at %0t ps: %s", $time, message);
    end
  endtask

  // four-phase handshake, as the AXI target drives it
  task automatic access(input bit write, input logic [19:0] address, input logic [31:0] data,
                        input logic [3:0] strobe, output logic [1:0] response, output logic [31:0] value);
    @(negedge clk);
    request_write = write;
    request_address = address[19:2];
    request_data = data;
    request_strobe = strobe;
    request = 1'b1;
    do @(posedge clk); while (!ack);
    #1;
    response = error ? SLVERR : OKAY;
    value = read_data;
    @(negedge clk);
    request = 1'b0;
    do @(posedge clk); while (ack);
  endtask

  task automatic expect_read(input logic [19:0] address, input logic [31:0] want);
    logic [1:0]  response;
    logic [31:0] value;
    access(1'b0, address, '0, 4'h0, response, value);
    check(response == OKAY, $sformatf("read %05h answers %b", address, response));
    check(value == want, $sformatf("read %05h returns %08h, expected %08h", address, value, want));
  endtask

  task automatic expect_write(input logic [19:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] want);
    logic [1:0]  response;
    logic [31:0] value;
    access(1'b1, address, data, strobe, response, value);
    check(response == want, $sformatf("write %05h answers %b, expected %b", address, response, want));
  endtask

  // result writes four cycles apart, each with the given lanes flagged
  task automatic results(input int count, input logic [LANES-1:0] lanes);
    @(negedge clk);
    lane_not_converged = lanes;
    repeat (count) begin
      result_write = 1'b1;
      @(negedge clk);
      result_write = 1'b0;
      repeat (3) @(negedge clk);
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    expect_read(NOT_CONVERGED_ADDRESS, 32'd0);

    // up to 0xFFFC with four lanes at each result write, then one and two lanes to the top
    results(16383, 4'hF);
    expect_read(NOT_CONVERGED_ADDRESS, 32'hFFFC);
    results(1, 4'b0101);
    expect_read(NOT_CONVERGED_ADDRESS, 32'hFFFE);
    results(1, 4'b1000);
    expect_read(NOT_CONVERGED_ADDRESS, 32'hFFFF);

    // saturated: held at 0xFFFF
    results(1, 4'hF);
    expect_read(NOT_CONVERGED_ADDRESS, 32'hFFFF);
    results(40, 4'b0011);
    expect_read(NOT_CONVERGED_ADDRESS, 32'hFFFF);
    expect_read(ERROR_ADDRESS, 32'd0);

    // status bits follow the lane flags
    @(negedge clk);
    lane_not_converged = 4'b1010;
    expect_read(STATUS_ADDRESS, 32'h000A_0000);

    // read-only, cleared only by CLEAR_COUNTERS
    expect_write(NOT_CONVERGED_ADDRESS, 32'h0, 4'hF, SLVERR);
    expect_read(NOT_CONVERGED_ADDRESS, 32'hFFFF);
    expect_write(CONTROL_ADDRESS, 32'h2, 4'h1, OKAY);
    expect_read(NOT_CONVERGED_ADDRESS, 32'd0);
    results(1, 4'b0111);
    expect_read(NOT_CONVERGED_ADDRESS, 32'd3);

    // the core reset clears it too
    results(1, 4'hF);
    @(negedge clk);
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    expect_read(NOT_CONVERGED_ADDRESS, 32'd0);

    if (errors == 0)
      $display("PASS tb_count_saturation");
    else
      $error("%0d checks failed", errors);
    $finish;
  end

  initial begin
    #100ms;
    $error("timed out");
    $finish;
  end

endmodule
