// Dunnock-PWL top: input, output, registers, AXI target and the solver lanes
module dunnock_pwl #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aclk,
  input  logic         aresetn,

  // west, from the network tile
  input  logic [255:0] west_data,
  input  logic         west_valid,
  input  logic         west_strobe,
  output logic         west_ready,

  // east, to the next network tile
  output logic [255:0] east_data,
  output logic         east_valid,
  input  logic         east_ready,

  // AXI4-Lite target on aclk
  input  logic [19:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [19:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  // scan
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  if (LANES < 2 || LANES > 5) begin : g_lanes_check
    $error("LANES must be 2 to 5");
  end

  // Chains are stitched after placement, so scan_in has no load here.
  assign scan_out = '0;

  // resets
  logic core_early;
  logic core_reset;
  logic axi_reset;

  pwl_reset u_reset (
    .clk        (clk),
    .aclk       (aclk),
    .rst_n      (rst_n),
    .aresetn    (aresetn),
    .core_early (core_early),
    .core_reset (core_reset),
    .axi_reset  (axi_reset)
  );

  // step control and input banks
  logic                    step_start;
  logic [15:0]             step_number;
  logic [31:0]             step_count;
  logic                    result_write;
  logic                    send_start;
  logic                    step_active;
  logic                    overrun;
  logic [LANES-1:0][191:0] lane_voltages;
  logic [LANES-1:0][5:0]   lane_config;
  logic [LANES-1:0]        lane_stale;

  // The port units take the early tap, so neither port moves a transfer while the core
  // behind it is going into reset.
  pwl_input #(
    .LANES (LANES)
  ) u_input (
    .clk           (clk),
    .rst           (core_early),
    .scan_en       (scan_en),
    .west_data     (west_data),
    .west_valid    (west_valid),
    .west_strobe   (west_strobe),
    .west_ready    (west_ready),
    .step_start    (step_start),
    .step_number   (step_number),
    .step_count    (step_count),
    .result_write  (result_write),
    .send_start    (send_start),
    .step_active   (step_active),
    .overrun       (overrun),
    .lane_voltages (lane_voltages),
    .lane_config   (lane_config),
    .lane_stale    (lane_stale)
  );

  // results and east port
  logic [LANES-1:0][244:0] lane_result;
  logic [LANES-1:0]        lane_pending;
  logic [LANES-1:0]        lane_taken;
  logic [LANES-1:0]        lane_dropped;
  logic [LANES-1:0]        lane_error;

  pwl_output #(
    .LANES (LANES)
  ) u_output (
    .clk          (clk),
    .rst          (core_early),
    .scan_en      (scan_en),
    .send_start   (send_start),
    .lane_result  (lane_result),
    .lane_pending (lane_pending),
    .lane_taken   (lane_taken),
    .east_data    (east_data),
    .east_valid   (east_valid),
    .east_ready   (east_ready)
  );

  // AXI target and register unit
  logic        request;
  logic        request_write;
  logic [19:2] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        core_busy;
  logic        core_ack;
  logic        core_error;
  logic [31:0] core_read_data;

  pwl_axi u_axi (
    .aclk            (aclk),
    .areset          (axi_reset),
    .axi_awaddr      (axi_awaddr),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .core_early      (core_early),
    .core_busy       (core_busy),
    .core_ack        (core_ack),
    .core_error      (core_error),
    .core_read_data  (core_read_data)
  );

  logic                    load_start;
  logic [LANES-1:0][29:0]  start_segments;
  logic [LANES-1:0]        table_request;
  logic                    table_write;
  logic [2:0]              table_macro;
  logic [7:0]              table_address;
  logic [63:0]             table_write_data;
  logic [LANES-1:0]        table_grant;
  logic [LANES-1:0]        table_read_valid;
  logic [LANES-1:0][63:0]  table_read_data;

  pwl_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk              (clk),
    .rst              (core_reset),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .request_strobe   (request_strobe),
    .busy             (core_busy),
    .ack              (core_ack),
    .error            (core_error),
    .read_data        (core_read_data),
    .step_start       (step_start),
    .step_active      (step_active),
    .step_count       (step_count),
    .overrun          (overrun),
    .result_write     (result_write),
    .lane_stale       (lane_stale),
    .lane_dropped     (lane_dropped),
    .lane_error       (lane_error),
    .load_start       (load_start),
    .start_segments   (start_segments),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_macro      (table_macro),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_grant      (table_grant),
    .table_read_valid (table_read_valid),
    .table_read_data  (table_read_data)
  );

  // solver lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pwl_lane u_lane (
      .clk              (clk),
      .rst              (core_reset),
      .scan_en          (scan_en),
      .step_start       (step_start),
      .step_number      (step_number),
      .voltages         (lane_voltages[lane]),
      .config_index     (lane_config[lane]),
      .stale            (lane_stale[lane]),
      .result_write     (result_write),
      .load_start       (load_start),
      .start_segments   (start_segments[lane]),
      .result_pending   (lane_pending[lane]),
      .result           (lane_result[lane]),
      .result_taken     (lane_taken[lane]),
      .result_dropped   (lane_dropped[lane]),
      .result_error     (lane_error[lane]),
      .table_request    (table_request[lane]),
      .table_write      (table_write),
      .table_macro      (table_macro),
      .table_address    (table_address),
      .table_write_data (table_write_data),
      .table_grant      (table_grant[lane]),
      .table_read_valid (table_read_valid[lane]),
      .table_read_data  (table_read_data[lane])
    );
  end

endmodule
