// Unit test of the input, output, register and AXI units through the top
`timescale 1ps/1ps

module tb_units;

  localparam int LANES = 4;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // aclk rises with every other rise of clk
  logic clk = 1'b0;
  logic aclk = 1'b0;

  initial begin
    #435;
    forever begin
      clk = !clk;
      #435;
    end
  end

  initial begin
    #435;
    forever begin
      aclk = !aclk;
      #870;
    end
  end

  logic         rst_n = 1'b0;
  logic         aresetn = 1'b0;
  logic [255:0] west_data = '0;
  logic         west_valid = 1'b0;
  logic         west_strobe = 1'b0;
  logic         west_ready;
  logic [255:0] east_data;
  logic         east_valid;
  logic         east_ready = 1'b1;
  logic [19:0]  axi_awaddr = '0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [19:0]  axi_araddr = '0;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [16:0]  scan_out;

  dunnock_pwl #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .aclk        (aclk),
    .aresetn     (aresetn),
    .west_data   (west_data),
    .west_valid  (west_valid),
    .west_strobe (west_strobe),
    .west_ready  (west_ready),
    .east_data   (east_data),
    .east_valid  (east_valid),
    .east_ready  (east_ready),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .scan_en     (1'b0),
    .scan_in     (17'd0),
    .scan_out    (scan_out)
  );

  int errors = 0;
  int edge_index = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL at edge %0d: %s", edge_index, message);
    end
  endtask

  // Edges are numbered as read right after the edge, before the design's registers move.
  always @(posedge clk)
    edge_index <= edge_index + 1;

  // east beats as accepted
  typedef struct {
    int           at;
    logic [255:0] data;
  } beat_t;

  beat_t beats[$];

  always @(posedge clk) begin
    if (east_valid && east_ready)
      beats.push_back('{edge_index, east_data});
  end

  // last table access granted on a lane
  int          grants = 0;
  int          grant_lane;
  logic        grant_write;
  logic [2:0]  grant_macro;
  logic [7:0]  grant_address;
  logic [63:0] grant_data;

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (dut.table_request[lane] && dut.table_grant[lane]) begin
        grants++;
        grant_lane    = lane;
        grant_write   = dut.table_write;
        grant_macro   = dut.table_macro;
        grant_address = dut.table_address;
        grant_data    = dut.table_write_data;
      end
    end
  end

  // no transfer while the logic behind a port is in reset
  always @(posedge clk) begin
    if (dut.core_reset === 1'b1) begin
      check(!(west_ready === 1'b1), "west_ready high in core reset");
      check(!(east_valid === 1'b1), "east_valid high in core reset");
    end
  end

  always @(posedge aclk) begin
    if (dut.core_reset === 1'b1) begin
      check(!(axi_awvalid && axi_awready), "AW taken in core reset");
      check(!(axi_wvalid && axi_wready), "W taken in core reset");
      check(!(axi_arvalid && axi_arready), "AR taken in core reset");
    end
  end

  // aclk edges at which the target sees the core leave reset or go idle, and takes a read address
  int   aclk_index = 0;
  int   core_released_at = -1;
  int   core_idle_at = -1;
  int   read_taken_at = -1;
  logic early_seen = 1'b1;
  logic busy_seen = 1'b0;

  always @(posedge aclk) begin
    if (early_seen === 1'b1 && dut.core_early === 1'b0)
      core_released_at = aclk_index;
    if (busy_seen === 1'b1 && dut.core_busy === 1'b0)
      core_idle_at = aclk_index;
    if (axi_arvalid && axi_arready)
      read_taken_at = aclk_index;
    early_seen = dut.core_early;
    busy_seen  = dut.core_busy;
    aclk_index++;
  end

  // AXI master, one access at a time
  task automatic axi_write(input logic [19:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output logic [1:0] response);
    fork
      begin
        if (order == 2)
          repeat (3) @(posedge aclk);
        #1;
        axi_awaddr  = address;
        axi_awvalid = 1'b1;
        do @(posedge aclk); while (!axi_awready);
        #1;
        axi_awvalid = 1'b0;
      end
      begin
        if (order == 1)
          repeat (3) @(posedge aclk);
        #1;
        axi_wdata  = data;
        axi_wstrb  = strobe;
        axi_wvalid = 1'b1;
        do @(posedge aclk); while (!axi_wready);
        #1;
        axi_wvalid = 1'b0;
      end
    join
    axi_bready = 1'b1;
    do @(posedge aclk); while (!axi_bvalid);
    response = axi_bresp;
    #1;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [19:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge aclk);
    #1;
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    do @(posedge aclk); while (!axi_arready);
    #1;
    axi_arvalid = 1'b0;
    axi_rready  = 1'b1;
    do @(posedge aclk); while (!axi_rvalid);
    data     = axi_rdata;
    response = axi_rresp;
    #1;
    axi_rready = 1'b0;
  endtask

  task automatic expect_write(input logic [19:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, strobe, 0, response);
    check(response == expected, $sformatf("write %05h strobe %b: response %b, expected %b",
                                           address, strobe, response, expected));
  endtask

  task automatic expect_read(input logic [19:0] address, input logic [31:0] expected_data,
                             input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    check(response == expected, $sformatf("read %05h: response %b, expected %b", address, response, expected));
    if (expected == OKAY)
      check(data == expected_data, $sformatf("read %05h: %08h, expected %08h", address, data, expected_data));
  endtask

  // west port
  task automatic send_beat(input logic [2:0] lane, input logic [191:0] voltages, input logic [5:0] config_index);
    @(posedge clk);
    #1;
    west_data  = {53'd0, lane, 2'd0, config_index, voltages};
    west_valid = 1'b1;
    do @(posedge clk); while (!west_ready);
    #1;
    west_valid = 1'b0;
  endtask

  // Waits for edge `at`; returns just after it.
  task automatic wait_edge(input int at);
    do @(posedge clk); while (edge_index < at);
  endtask

  // Drives the strobe so that edge `at` samples it.
  task automatic strobe_at(input int at);
    wait_edge(at - 1);
    #1;
    west_strobe = 1'b1;
    @(posedge clk);
    #1;
    west_strobe = 1'b0;
  endtask

  function automatic logic [191:0] pattern(input int seed);
    logic [191:0] value;
    for (int port = 0; port < 6; port++)
      value[32*port +: 32] = 32'h3F80_0000 + 32'(seed * 16 + port);
    return value;
  endfunction

  task automatic expect_beat(input int index, input int at, input int lane, input int step,
                             input bit stale, input logic [191:0] voltages);
    beat_t beat;
    if (index >= beats.size()) begin
      check(0, $sformatf("beat %0d missing (lane %0d, step %0d)", index, lane, step));
      return;
    end
    beat = beats[index];
    check(beat.at == at, $sformatf("beat %0d accepted at edge %0d, expected %0d", index, beat.at, at));
    check(beat.data[227:225] == 3'(lane), $sformatf("beat %0d lane %0d, expected %0d", index, beat.data[227:225], lane));
    check(beat.data[247:232] == 16'(step), $sformatf("beat %0d step %0d, expected %0d", index, beat.data[247:232], step));
    check(beat.data[229] == stale, $sformatf("beat %0d stale flag %b", index, beat.data[229]));
    check(beat.data[255:248] == 8'd0, $sformatf("beat %0d top byte not zero", index));
`ifdef STUB_LANE
    check(beat.data[191:0] == voltages, $sformatf("beat %0d currents differ from the lane's inputs", index));
`endif
  endtask

  // table addresses
  function automatic logic [19:0] matrix_address(input int lane, input int config_index, input int row,
                                                 input int column, input bit upper);
    int macro;
    int word;
    macro = (row % 2 == 1) ? 3 + column / 2 : column / 2;
    word  = 256 * macro + 3 * config_index + row / 2;
    return 20'(32'h10000 + 32'h4000 * lane + 8 * word + (upper ? 4 : 0));
  endfunction

  function automatic logic [19:0] segment_address(input int lane, input int port, input int segment,
                                                  input bit second, input bit upper);
    return 20'(32'h10000 + 32'h4000 * lane + 32'h3000 + 16 * (32 * port + segment) + (second ? 8 : 0)
               + (upper ? 4 : 0));
  endfunction

  localparam logic [19:0] ID_ADDRESS      = 20'h00000;
  localparam logic [19:0] CONTROL_ADDRESS = 20'h00004;
  localparam logic [19:0] STATUS_ADDRESS  = 20'h00008;
  localparam logic [19:0] STEP_ADDRESS    = 20'h0000C;
  localparam logic [19:0] OVERRUN_ADDRESS = 20'h00010;
  localparam logic [19:0] DROP_ADDRESS    = 20'h00014;
  localparam logic [19:0] STALE_ADDRESS   = 20'h00018;
  localparam logic [19:0] ERROR_ADDRESS   = 20'h0001C;

  function automatic logic [19:0] start_address(input int lane);
    return 20'(32'h40 + 4 * lane);
  endfunction

  int          s0;
  int          s1;
  int          s2;
  int          s3;
  int          grants_before;
  logic [31:0] data;
  logic [1:0]  response;

  initial begin
    // both resets, then the first accesses
    repeat (8) @(posedge clk);
    check(west_ready === 1'b0, "west_ready high in reset");
    check(east_valid === 1'b0, "east_valid high in reset");
    check(axi_awready === 1'b0 && axi_arready === 1'b0, "AXI ready in reset");
    #1;
    rst_n   = 1'b1;
    aresetn = 1'b1;
    repeat (12) @(posedge clk);
    check(!$isunknown({west_ready, east_valid, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid,
                       axi_bresp, axi_rresp, axi_rdata, scan_out}), "control output unknown after reset");

    expect_read(ID_ADDRESS, 32'h5057_4C00 + LANES, OKAY);
    expect_read(CONTROL_ADDRESS, 32'h1, OKAY);
    expect_read(STEP_ADDRESS, 32'h0, OKAY);

    // byte strobes, both channel orders
    axi_write(start_address(1), 32'h3FFF_FFFF, 4'b0101, 1, response);
    check(response == OKAY, "START_SEGMENT_1 write, address first");
    expect_read(start_address(1), 32'h00FF_00FF, OKAY);
    axi_write(start_address(1), 32'hFFFF_FFFF, 4'b1000, 2, response);
    check(response == OKAY, "START_SEGMENT_1 write, data first");
    expect_read(start_address(1), 32'h3FFF_00FF, OKAY);
    expect_write(start_address(1), 32'h0, 4'b0000, OKAY);
    expect_read(start_address(1), 32'h3FFF_00FF, OKAY);
    expect_write(start_address(3), 32'h0123_4567, 4'hF, OKAY);
    expect_read(start_address(3), 32'h0123_4567, OKAY);

    // register errors
    expect_write(ID_ADDRESS, 32'h1, 4'hF, SLVERR);
    expect_write(STATUS_ADDRESS, 32'h1, 4'hF, SLVERR);
    expect_write(DROP_ADDRESS, 32'h1, 4'hF, SLVERR);
    expect_read(20'h00020, 32'h0, SLVERR);
    expect_read(20'h0FFFC, 32'h0, SLVERR);
    expect_read(start_address(LANES), 32'h0, SLVERR);
    expect_write(start_address(LANES), 32'h1, 4'hF, SLVERR);
    expect_read(20'(32'h10000 + 32'h4000 * LANES), 32'h0, SLVERR);
    expect_read(20'hFFFFC, 32'h0, SLVERR);

    // table staging
    grants_before = grants;
    expect_write(matrix_address(2, 5, 3, 2, 0), 32'h1111_1111, 4'hF, OKAY);
    check(grants == grants_before, "lower half reached the macro");
    expect_write(matrix_address(2, 5, 3, 2, 1), 32'h2222_2222, 4'hF, OKAY);
    check(grants == grants_before + 1 && grant_lane == 2 && grant_write && grant_macro == 3'd4 && grant_address == 8'd16
          && grant_data == 64'h2222_2222_1111_1111, "matrix word write on the macro");
    expect_read(matrix_address(2, 5, 3, 2, 0), 32'h1111_1111, OKAY);
    expect_read(matrix_address(2, 5, 3, 2, 1), 32'h2222_2222, OKAY);

    expect_write(segment_address(1, 2, 7, 0, 0), 32'hAAAA_0001, 4'hF, OKAY);
    expect_write(segment_address(1, 2, 7, 0, 1), 32'hAAAA_0002, 4'hF, OKAY);
    check(grant_lane == 1 && grant_macro == 3'd6 && grant_address == 8'd71, "segment word 0 goes to S0");
    expect_write(segment_address(1, 2, 7, 1, 0), 32'hBBBB_0001, 4'hF, OKAY);
    expect_write(segment_address(1, 2, 7, 1, 1), 32'hBBBB_0002, 4'hF, OKAY);
    check(grant_lane == 1 && grant_macro == 3'd7 && grant_address == 8'd71, "segment word 1 goes to S1");
    expect_read(segment_address(1, 2, 7, 0, 1), 32'hAAAA_0002, OKAY);
    expect_read(segment_address(1, 2, 7, 1, 0), 32'hBBBB_0001, OKAY);

    // table errors change nothing
    grants_before = grants;
    expect_write(matrix_address(0, 0, 0, 0, 1), 32'h5, 4'hF, SLVERR);
    expect_write(matrix_address(0, 0, 0, 0, 0), 32'h6, 4'b0111, SLVERR);
    expect_write(matrix_address(0, 0, 0, 0, 0), 32'h7, 4'hF, OKAY);
    expect_write(matrix_address(0, 0, 1, 0, 1), 32'h8, 4'hF, SLVERR);
    expect_write(matrix_address(1, 0, 0, 0, 1), 32'h8, 4'hF, SLVERR);
    expect_write(matrix_address(0, 0, 0, 0, 1), 32'h9, 4'b1100, SLVERR);
    check(grants == grants_before, "a refused table write reached a macro");
    expect_write(matrix_address(0, 0, 0, 0, 1), 32'h9, 4'hF, OKAY);
    check(grants == grants_before + 1 && grant_data == 64'h9_0000_0007, "stage kept through refused writes");
    expect_write(matrix_address(0, 0, 0, 0, 1), 32'h9, 4'hF, SLVERR);

    // step 0: beats to banks, a replaced beat, lanes beyond the last discarded, lane 2 stale
    send_beat(3'd0, pattern(1), 6'd1);
    send_beat(3'd0, pattern(2), 6'd2);
    send_beat(3'd1, pattern(3), 6'd3);
    send_beat(3'd3, pattern(4), 6'd4);
    send_beat(3'd7, pattern(5), 6'd5);
    send_beat(3'(LANES), pattern(6), 6'd6);
    s0 = edge_index + 3;
    strobe_at(s0);

    // a table read while the lane has the macros after the strobe
    expect_read(matrix_address(2, 5, 3, 2, 1), 32'h2222_2222, OKAY);
    expect_read(CONTROL_ADDRESS, 32'h0, OKAY);
    expect_read(STEP_ADDRESS, 32'h1, OKAY);
    expect_read(STATUS_ADDRESS, 32'h1, OKAY);

    // overrun one edge early, then accepted on time; step 1 is stale everywhere
    s1 = s0 + 1150;
    wait_edge(s1 - 2);
    #1;
    west_strobe = 1'b1;
    @(posedge clk);
    @(posedge clk);
    #1;
    west_strobe = 1'b0;
    wait_edge(s0 + 1160);
    expect_beat(0, s0 + 1150, 0, 0, 0, pattern(2));
    expect_beat(1, s0 + 1151, 1, 0, 0, pattern(3));
    expect_beat(2, s0 + 1152, 2, 0, 1, '0);
    expect_beat(3, s0 + 1153, 3, 0, 0, pattern(4));
    check(beats.size() == 4, $sformatf("%0d beats after step 0", beats.size()));
    if (beats.size() > 1)
      check(beats[1].data[221:192] == 30'h3FFF_00FF, "lane 1 did not start from START_SEGMENT_1");
    expect_read(OVERRUN_ADDRESS, 32'd1, OKAY);
    expect_read(STALE_ADDRESS, 32'd5, OKAY);
    expect_read(STEP_ADDRESS, 32'd2, OKAY);

    // step 1 with backpressure from grants_before the first beat until edge s1 + 1160
    wait_edge(s1 + 1140);
    #1;
    east_ready = 1'b0;
    wait_edge(s1 + 1159);
    #1;
    east_ready = 1'b1;
    wait_edge(s1 + 1170);
    expect_beat(4, s1 + 1160, 0, 1, 1, pattern(2));
    expect_beat(5, s1 + 1161, 1, 1, 1, pattern(3));
    expect_beat(6, s1 + 1162, 2, 1, 1, '0);
    expect_beat(7, s1 + 1163, 3, 1, 1, pattern(4));
    expect_read(STALE_ADDRESS, 32'd5, OKAY);

    // steps 2 and 3: the east port stalls across step 3's result write, so step 2 loses lanes 1 to 3
    send_beat(3'd3, pattern(7), 6'd63);
    s2 = edge_index + 10;
    strobe_at(s2);
    s3 = s2 + 1150;
    wait_edge(s2 + 1100);
    #1;
    east_ready = 1'b0;
    strobe_at(s3);
    wait_edge(s3 + 1148);
    #1;
    east_ready = 1'b1;
    wait_edge(s3 + 1160);
    check(beats.size() == 13, $sformatf("%0d beats after step 3", beats.size()));
    expect_beat(8, s3 + 1149, 0, 2, 1, pattern(2));
    expect_beat(9, s3 + 1150, 0, 3, 1, pattern(2));
    expect_beat(10, s3 + 1151, 1, 3, 1, pattern(3));
    expect_beat(11, s3 + 1152, 2, 3, 1, '0);
    expect_beat(12, s3 + 1153, 3, 3, 1, pattern(7));
    expect_read(DROP_ADDRESS, 32'd3, OKAY);
`ifdef STUB_LANE
    expect_read(ERROR_ADDRESS, 32'd2, OKAY);
    expect_read(STATUS_ADDRESS, 32'h800, OKAY);
`endif

    // counters clear, other control bits stay
    expect_write(CONTROL_ADDRESS, 32'h2, 4'h1, OKAY);
    expect_read(OVERRUN_ADDRESS, 32'd0, OKAY);
    expect_read(DROP_ADDRESS, 32'd0, OKAY);
    expect_read(STALE_ADDRESS, 32'd0, OKAY);
    expect_read(ERROR_ADDRESS, 32'd0, OKAY);
    expect_read(CONTROL_ADDRESS, 32'd0, OKAY);
    expect_write(CONTROL_ADDRESS, 32'h1, 4'h1, OKAY);
    expect_read(CONTROL_ADDRESS, 32'd1, OKAY);

    core_reset_alone();
    axi_reset_alone();

    // a strobe held high: one overrun a cycle between accepted strobes, counter saturates
    wait_edge(edge_index + 1);
    #1;
    west_strobe = 1'b1;
    repeat (70000) @(posedge clk);
    #1;
    west_strobe = 1'b0;
    expect_read(OVERRUN_ADDRESS, 32'hFFFF, OKAY);

    if (errors == 0)
      $display("PASS tb_units");
    else
      $error("%0d checks failed", errors);
    $finish;
  end

  // Core reset with a table read held inside the core and a write waiting in the target.
  task automatic core_reset_alone();
    int          start;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    logic [31:0] read_data;

    start = edge_index + 4;
    strobe_at(start);
    fork
      axi_read(matrix_address(2, 5, 3, 2, 0), read_data, read_response);
      begin
        repeat (6) @(posedge clk);
        axi_write(start_address(0), 32'h55, 4'hF, 0, write_response);
      end
      begin
        // The reset starts as the read is handed over, so it meets the access inside the core.
        do @(posedge clk); while (dut.request !== 1'b1);
        #1;
        rst_n = 1'b0;
        repeat (6) @(posedge clk);
        check(west_ready === 1'b0, "west_ready high in core reset");
        #1;
        rst_n = 1'b1;

        // first aclk cycle after the reset ends
        @(posedge aclk);
        #1;
        axi_arvalid = 1'b1;
        axi_araddr  = matrix_address(2, 5, 3, 2, 1);
        do @(posedge aclk); while (!axi_arready);
        #1;
        axi_arvalid = 1'b0;
        axi_rready  = 1'b1;
        do @(posedge aclk); while (!axi_rvalid);
        check(axi_rresp == OKAY && axi_rdata == 32'h2222_2222, "table read after core reset");
        check(read_taken_at == core_released_at + 2,
              $sformatf("first read taken at aclk edge %0d, core seen out of reset at %0d",
                        read_taken_at, core_released_at));
        #1;
        axi_rready = 1'b0;
      end
    join
    check(read_response == SLVERR, "read inside the core at core reset not refused");
    check(write_response == OKAY, "write held in the target not done after core reset");

    expect_read(STEP_ADDRESS, 32'd0, OKAY);
    expect_read(CONTROL_ADDRESS, 32'd1, OKAY);
    expect_read(start_address(0), 32'h55, OKAY);
    expect_read(start_address(1), 32'h0, OKAY);
    check(west_ready === 1'b1, "west_ready low after core reset");
  endtask

  // AXI reset while a table write waits behind the lane's reads; the core completes it.
  task automatic axi_reset_alone();
    int start;
    start = edge_index + 4;
    expect_write(segment_address(3, 1, 9, 0, 0), 32'hCAFE_0001, 4'hF, OKAY);
    strobe_at(start);
    @(posedge aclk);
    #1;
    axi_awaddr  = segment_address(3, 1, 9, 0, 1);
    axi_awvalid = 1'b1;
    axi_wdata   = 32'hCAFE_0002;
    axi_wstrb   = 4'hF;
    axi_wvalid  = 1'b1;
    do @(posedge aclk); while (!(axi_awready && axi_wready));
    #1;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    do @(posedge clk); while (dut.request !== 1'b1);
    #1;
    aresetn = 1'b0;
    repeat (3) @(posedge aclk);
    check(dut.core_busy === 1'b1, "write no longer inside the core at AXI reset");
    repeat (2) @(posedge aclk);
    check(axi_awready === 1'b0 && axi_bvalid === 1'b0, "target not cleared by AXI reset");
    #1;
    aresetn = 1'b1;

    // first aclk cycle after the reset ends
    @(posedge aclk);
    #1;
    axi_arvalid = 1'b1;
    axi_araddr  = segment_address(3, 1, 9, 0, 1);
    do begin
      @(posedge aclk);
      check(axi_bvalid === 1'b0, "dropped write answered after AXI reset");
    end while (!axi_arready);
    #1;
    axi_arvalid = 1'b0;
    axi_rready  = 1'b1;
    do @(posedge aclk); while (!axi_rvalid);
    check(axi_rresp == OKAY && axi_rdata == 32'hCAFE_0002, "read after AXI reset");
    check(read_taken_at >= core_idle_at + 2,
          $sformatf("read taken at aclk edge %0d, core idle only from %0d", read_taken_at, core_idle_at));
    #1;
    axi_rready = 1'b0;
  endtask

  initial begin
    #40ms;
    $error("timed out");
    $finish;
  end

endmodule
