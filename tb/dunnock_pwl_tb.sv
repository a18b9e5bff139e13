// Self-checking top-level testbench, driven by the vectors in tests/cases

// The bound checkers reach inside the design, which the sign-off command's bench may not do, so they
// are compiled only where BOUND_CHECKS is defined (make bench, bench-four-state and bench-faults).
`ifdef BOUND_CHECKS
`include "dunnock_pwl_checks.svh"
`endif

// The level under test: the release top by default, or a derivative named by its design
// description's bench defines. Each lane count has its own vectors.
`ifndef DUT_MODULE
`define DUT_MODULE dunnock_pwl
`endif
`ifndef DUT_LANES
`define DUT_LANES 3
`endif

module dunnock_pwl_tb;

  localparam int LANES = `DUT_LANES;
  localparam logic [31:0] ID_VALUE = 32'h50574C00 + LANES;
  localparam int STIMULUS_SIZE = 2048;
  localparam int AXI_SIZE = 4096;
  localparam int EXPECT_SIZE = 1024;
  localparam int LOAD_LIMIT = 60000;
  localparam int QUEUE_SIZE = 8;

  // stimulus kinds and AXI flags, as model/gen_cases.py writes them
  localparam int KIND_WEST = 1;
  localparam int KIND_STROBE = 2;
  localparam int KIND_EAST_READY = 3;
  localparam int KIND_CORE_RESET = 4;
  localparam int KIND_AXI_RESET = 5;
  localparam int KIND_END = 7;
  localparam int OPERATION_WRITE = 1;
  localparam int OPERATION_READ = 2;
  localparam int FLAG_LOAD = 1;
  localparam int FLAG_OVERLAP = 2;
  localparam int FLAG_EITHER = 4;
  localparam int FLAG_NO_DATA = 8;
  localparam int FLAG_DROPPED = 16;
  localparam int FLAG_STALL_READY = 32;
  localparam int FLAG_DATA_FIRST = 64;
  localparam int FLAG_ADDRESS_FIRST = 128;
  localparam int CHANNEL_SKEW = 3;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         aclk = 1'b0;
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
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  `DUT_MODULE dut (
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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks: aclk is set first so that it is settled whenever a clk edge wakes anything
  real period_ns = 0.869565;
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      aclk = ~aclk;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // vectors
  string test_name = "workload";
  logic [319:0] stimulus [0:STIMULUS_SIZE];
  logic [239:0] operations [0:AXI_SIZE];
  logic [319:0] expected [0:EXPECT_SIZE];
  int stimulus_count;
  int operation_count;
  int expected_count;

  // time: edge_count numbers the clk rises from 1; aclk rises on the odd ones
  int edge_count = 0;
  int origin = -1;
  int end_edge = -1;
  bit workload = 1'b0;
  bit finished = 1'b0;
  bit verbose = 1'b0;
  int errors = 0;

  function automatic int relative_edge();
    return edge_count - origin;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR: run %s, %0t ps, edge %0d: %s", test_name, $time, origin >= 0 ? relative_edge() : edge_count,
               message);
  endtask

  // record fields
  function automatic int stimulus_edge(input int index);
    return int'(stimulus[index][319:288]);
  endfunction

  function automatic int stimulus_kind(input int index);
    return int'(stimulus[index][287:280]);
  endfunction

  function automatic int operation_kind(input int index);
    return int'(operations[index][7:0]);
  endfunction

  function automatic int operation_flags(input int index);
    return int'(operations[index][15:8]);
  endfunction

  function automatic bit has_flag(input int index, input int flags);
    return (int'(operations[index][15:8]) & flags) != 0;
  endfunction

  function automatic int operation_edge(input int index);
    return int'(operations[index][47:16]);
  endfunction

  function automatic logic [31:0] operation_address(input int index);
    return operations[index][79:48];
  endfunction

  function automatic logic [31:0] operation_data(input int index);
    return operations[index][111:80];
  endfunction

  function automatic logic [3:0] operation_strobes(input int index);
    return operations[index][115:112];
  endfunction

  function automatic logic [31:0] operation_expected_data(input int index);
    return operations[index][151:120];
  endfunction

  function automatic logic [1:0] operation_expected_response(input int index);
    return operations[index][153:152];
  endfunction

  function automatic int operation_deadline(input int index);
    return int'(operations[index][191:160]);
  endfunction

  function automatic int operation_stall(input int index);
    return int'(operations[index][207:192]);
  endfunction

  function automatic int operation_taken(input int index);
    return int'(operations[index][239:208]);
  endfunction

  function automatic string operation_text(input int index);
    string kind;
    kind = "read";
    if (operation_kind(index) == OPERATION_WRITE)
      kind = "write";
    return $sformatf("%s %05h", kind, operation_address(index));
  endfunction

  function automatic string beat_text(input logic [255:0] data);
    string text;
    text = $sformatf("lane %0d step %0d solves %0d flags %b segments %0d,%0d,%0d,%0d,%0d,%0d currents",
                     data[227:225], data[247:232], data[224:222], data[231:228], data[196:192], data[201:197],
                     data[206:202], data[211:207], data[216:212], data[221:217]);
    for (int port = 0; port < 6; port++)
      text = {text, $sformatf(" %08h", data[32 * port +: 32])};
    return text;
  endfunction

  // ----------------------------------------------------------------------------------------------
  // AXI master state
  int next_operation = 0;
  int last_dispatched = -1;
  bit load_phase = 1'b1;
  bit operation_done [0:AXI_SIZE];
  bit address_active = 1'b0;
  bit data_active = 1'b0;
  bit read_address_active = 1'b0;
  int address_delay = 0;
  int data_delay = 0;
  int current_write = -1;
  int current_read = -1;
  int write_queue [0:QUEUE_SIZE - 1];
  int write_head = 0;
  int write_tail = 0;
  int read_queue [0:QUEUE_SIZE - 1];
  int read_head = 0;
  int read_tail = 0;
  int response_stall = 0;
  bit axi_reset_active = 1'b1;
  bit id_checked = 1'b0;

  // east and latency state
  int expected_index = 0;
  int lane_beats [8] = '{default: 0};
  int lane_resolved [8] = '{default: 0};
  int latency_min = 1 << 30;
  int latency_max = -1;
  int strobe_interval_max = 0;
  int last_strobe_edge = -1;
  realtime traffic_start = 0;
  realtime traffic_end = 0;

  // reset windows, counted in clk edges while each reset is low
  int core_reset_edges = 0;
  int axi_reset_edges = 0;
  int core_reset_edge = -1;
  int core_release_edge = -1;
  int earlier_reset_edge = -1;
  int earlier_release_edge = -1;
  int axi_release_edge = -1;
  bit core_powered_up = 1'b0;
  int power_up_edge = -1;
  bit core_reset_settled;
  bit axi_reset_settled;
  assign core_reset_settled = !rst_n && core_reset_edges >= 6;
  assign axi_reset_settled = !aresetn && axi_reset_edges >= 6;

  // ----------------------------------------------------------------------------------------------
  // sampling at every clk rise, before the design's registers change
  always @(posedge clk) begin
    edge_count = edge_count + 1;
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    axi_reset_edges = aresetn ? 0 : axi_reset_edges + 1;
    if (rst_n && !core_powered_up)
      power_up_edge = edge_count;
    if (rst_n)
      core_powered_up = 1'b1;

    if (!finished) begin
      check_west();
      check_east();
      if (edge_count % 2 == 1)
        sample_axi();
      check_deadlines();
      if (origin < 0 && edge_count > LOAD_LIMIT) begin
        fail("watchdog: the table load did not finish");
        finish_run();
      end
      if (end_edge >= 0 && origin >= 0 && relative_edge() > end_edge + 20000) begin
        fail("watchdog: the run did not end");
        finish_run();
      end
    end
  end

  // The west port is open at edges b to b + 2 of a core reset, closed from b + 3 to a + 2 and open
  // again from a + 3. A reset may begin within a few edges of the last one's release, so the
  // reset before the latest is kept as well, and the port is closed where either closes it. The
  // power-up reset is judged from its edge a, the first clk rise with rst_n high. A beat or strobe
  // offered while the port is closed is refused, which is no fault.
  function automatic bit near_core_reset(input int reset_edge, input int release_edge);
    return origin >= 0 && reset_edge >= 0 && relative_edge() >= reset_edge && relative_edge() <= release_edge + 3;
  endfunction

  function automatic bit west_closed(input int reset_edge, input int release_edge);
    return near_core_reset(reset_edge, release_edge) && relative_edge() >= reset_edge + 3
           && relative_edge() <= release_edge + 2;
  endfunction

  function automatic string reset_place(input int reset_edge, input int release_edge);
    if (relative_edge() < release_edge)
      return $sformatf("b + %0d", relative_edge() - reset_edge);
    return $sformatf("a + %0d", relative_edge() - release_edge);
  endfunction

  function automatic string west_place();
    bit latest;
    bit earlier;
    latest = near_core_reset(core_reset_edge, core_release_edge);
    earlier = near_core_reset(earlier_reset_edge, earlier_release_edge);
    if (latest && earlier)
      return $sformatf("at edge %s of a core reset and %s of the next",
                       reset_place(earlier_reset_edge, earlier_release_edge),
                       reset_place(core_reset_edge, core_release_edge));
    if (latest)
      return $sformatf("at edge %s of the core reset", reset_place(core_reset_edge, core_release_edge));
    if (earlier)
      return $sformatf("at edge %s of the core reset", reset_place(earlier_reset_edge, earlier_release_edge));
    if (edge_count <= power_up_edge + 3)
      return $sformatf("at edge a + %0d of the power-up reset", edge_count - power_up_edge);
    return "outside a core reset";
  endfunction

  task automatic check_west();
    bit open;
    bit first;
    bit releasing;
    int at;
    if (!core_powered_up)
      return;

    at = relative_edge();
    open = edge_count >= power_up_edge + 3 && !west_closed(core_reset_edge, core_release_edge)
           && !west_closed(earlier_reset_edge, earlier_release_edge);
    first = (near_core_reset(core_reset_edge, core_release_edge) && at == core_release_edge + 3)
            || (near_core_reset(earlier_reset_edge, earlier_release_edge) && at == earlier_release_edge + 3);
    releasing = (west_closed(core_reset_edge, core_release_edge) && at >= core_release_edge)
                || (west_closed(earlier_reset_edge, earlier_release_edge) && at >= earlier_release_edge);

    // west_ready against the interface
    if (west_ready !== open) begin
      if (open && first)
        fail("west_ready still low at the first edge after the core reset");
      else if (open)
        fail($sformatf("west_ready low %s, where the port is open", west_place()));
      else if (releasing)
        fail($sformatf("west_ready high before the core reset has ended, %s", west_place()));
      else
        fail($sformatf("west_ready high %s, where the port is closed", west_place()));
    end
    if (open && west_ready !== 1'b1 && west_valid)
      fail($sformatf("west beat refused %s", west_place()));
    if (open && west_ready !== 1'b1 && west_strobe)
      fail($sformatf("strobe refused %s", west_place()));
  endtask

  function automatic bit east_closed(input int reset_edge, input int release_edge);
    return near_core_reset(reset_edge, release_edge) && relative_edge() > reset_edge + 2;
  endfunction

  task automatic check_east();
    logic [255:0] want;
    int want_edge;
    int want_strobe;
    int got_edge;
    int latency;

    // The east registers hold no defined value until the power-up reset has taken them, so the
    // port is judged only once that reset has ended.
    if (!core_powered_up)
      return;

    // The east port closes after edge b + 2 of a core reset and stays closed past edge a + 2. A
    // beat that leaves up to edge b + 2 is checked like any other.
    if ((east_closed(core_reset_edge, core_release_edge) || east_closed(earlier_reset_edge, earlier_release_edge))
        && east_valid !== 1'b0)
      fail("east_valid high after edge b + 2 of the core reset");
    if (!(east_valid === 1'b1 && east_ready))
      return;
    got_edge = origin >= 0 ? relative_edge() : -edge_count;
    if (expected_index >= expected_count) begin
      fail($sformatf("unexpected east beat: %s", beat_text(east_data)));
      return;
    end
    want = expected[expected_index][255:0];
    want_edge = int'(expected[expected_index][287:256]);
    want_strobe = int'(expected[expected_index][319:288]);
    if (east_data !== want)
      fail($sformatf("east beat %0d differs\n  got      %s\n  expected %s", expected_index, beat_text(east_data),
                     beat_text(want)));
    if (got_edge != want_edge)
      fail($sformatf("east beat %0d (%s) accepted at edge %0d, expected %0d", expected_index, beat_text(want),
                     got_edge, want_edge));
    latency = got_edge - want_strobe - int'(east_data[227:225]);
    lane_beats[east_data[227:225]]++;
    if (east_data[224:222] > 3'd1)
      lane_resolved[east_data[227:225]]++;
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    traffic_end = $realtime;
    expected_index++;
  endtask

  task automatic check_deadlines();
    if (origin < 0)
      return;
    for (int position = write_head; position < write_tail; position++)
      check_deadline(write_queue[position % QUEUE_SIZE]);
    for (int position = read_head; position < read_tail; position++)
      check_deadline(read_queue[position % QUEUE_SIZE]);
    if (next_operation < operation_count)
      check_deadline(next_operation);
  endtask

  task automatic check_deadline(input int index);
    if (!operation_done[index] && !has_flag(index, FLAG_LOAD) && operation_deadline(index) != 0
        && relative_edge() == operation_deadline(index))
      fail($sformatf("AXI access %0d at %05h not answered by edge %0d", index, operation_address(index),
                     operation_deadline(index)));
  endtask

  // The AXI target samples the early tap at each aclk edge and sees it asserted from edge b + 3 to
  // a + 2 of a core reset. It opens only at an edge that samples the tap released there and at the
  // aclk edge before, which is A + 1, or A + 1 of the next reset where that edge is its B. After any
  // other edge its readies are low.
  function automatic bit tap_asserted(input int at);
    return origin >= 0
           && ((core_reset_edge >= 0 && at >= core_reset_edge + 3 && at <= core_release_edge + 2)
               || (earlier_reset_edge >= 0 && at >= earlier_reset_edge + 3 && at <= earlier_release_edge + 2));
  endfunction

  function automatic string edge_name(input int at, input int reset_edge, input int release_edge);
    if (at < release_edge)
      return $sformatf("b + %0d", at - reset_edge);
    return $sformatf("a + %0d", at - release_edge);
  endfunction

  function automatic string tap_place(input int at);
    if (at < core_reset_edge)
      return $sformatf("edge %s of the core reset", edge_name(at, earlier_reset_edge, earlier_release_edge));
    if (earlier_reset_edge >= 0 && at <= earlier_release_edge + 8)
      return $sformatf("edge %s of a core reset and %s of the next",
                       edge_name(at, earlier_reset_edge, earlier_release_edge),
                       edge_name(at, core_reset_edge, core_release_edge));
    return $sformatf("edge %s of the core reset", edge_name(at, core_reset_edge, core_release_edge));
  endfunction

  task automatic check_axi_closed();
    int decided;
    string readies;
    decided = relative_edge() - 2;
    if (!tap_asserted(decided) && !tap_asserted(decided - 2))
      return;
    readies = "";
    if (axi_awready !== 1'b0)
      readies = {readies, " axi_awready"};
    if (axi_wready !== 1'b0)
      readies = {readies, " axi_wready"};
    if (axi_arready !== 1'b0)
      readies = {readies, " axi_arready"};
    if (readies != "")
      fail($sformatf("%s high after %s, where the AXI target is closed", readies.substr(1, readies.len() - 1),
                     tap_place(decided)));
  endtask

  // AXI handshakes and responses, at aclk rises
  task automatic sample_axi();
    int index;
    check_axi_closed();
    if (!aresetn)
      return;
    if (verbose && ((axi_awvalid && axi_awready === 1'b1) || (axi_arvalid && axi_arready === 1'b1)))
      $display("note: edge %0d, address %05h taken", origin >= 0 ? relative_edge() : -edge_count,
               axi_awvalid ? axi_awaddr : axi_araddr);
    if (axi_awvalid && axi_awready === 1'b1)
      address_active = 1'b0;
    if (axi_wvalid && axi_wready === 1'b1)
      data_active = 1'b0;
    if (current_write >= 0 && !address_active && !data_active) begin
      check_taken(current_write);
      if (has_flag(current_write, FLAG_DROPPED))
        operation_done[current_write] = 1'b1;
      current_write = -1;
    end
    if (axi_arvalid && axi_arready === 1'b1) begin
      check_taken(current_read);
      read_address_active = 1'b0;
      current_read = -1;
    end

    if (axi_bvalid === 1'b1 && axi_bready) begin
      if (write_head == write_tail) begin
        fail("write response without a write");
      end else begin
        index = write_queue[write_head % QUEUE_SIZE];
        write_head++;
        check_response(index, axi_bresp, '0);
      end
    end
    if (axi_rvalid === 1'b1 && axi_rready) begin
      if (read_head == read_tail) begin
        fail("read response without a read");
      end else begin
        index = read_queue[read_head % QUEUE_SIZE];
        read_head++;
        check_response(index, axi_rresp, axi_rdata);
      end
    end
  endtask

  // Accesses next to a reset are taken at the edge that the interface gives for them.
  task automatic check_taken(input int index);
    if (index >= 0 && origin >= 0 && operation_taken(index) != 0 && relative_edge() != operation_taken(index))
      fail($sformatf("%s taken at edge %0d, expected %0d", operation_text(index), relative_edge(),
                     operation_taken(index)));
  endtask

  task automatic check_response(input int index, input logic [1:0] response, input logic [31:0] data);
    int flags;
    string what;
    flags = operation_flags(index);
    what = operation_text(index);
    operation_done[index] = 1'b1;
    if (verbose || (flags & FLAG_EITHER) != 0)
      $display("note: edge %0d, %s answers %b with %08h", origin >= 0 ? relative_edge() : -edge_count, what, response,
               data);
    if ((flags & FLAG_DROPPED) != 0) begin
      fail($sformatf("%s answered; it should still be waiting when the AXI reset comes", what));
      return;
    end
    if (operation_kind(index) == OPERATION_READ && response == 2'b10 && data !== '0)
      fail($sformatf("%s answers SLVERR with data %08h", what, data));
    if ((flags & FLAG_EITHER) != 0 && response == 2'b10)
      return;
    if (operation_kind(index) == OPERATION_READ && operation_address(index)[19:2] == '0 && response == 2'b00)
      check_id(data);
    if (response !== operation_expected_response(index)) begin
      fail($sformatf("%s answers %b, expected %b", what, response, operation_expected_response(index)));
      return;
    end
    if (operation_kind(index) == OPERATION_READ && response == 2'b00 && (flags & FLAG_NO_DATA) == 0
        && data !== operation_expected_data(index))
      fail($sformatf("%s returns %08h, expected %08h", what, data, operation_expected_data(index)));
  endtask

  // The vectors are written for one lane count, so a design built for another is refused.
  task automatic check_id(input logic [31:0] data);
    id_checked = 1'b1;
    if (data !== ID_VALUE) begin
      fail($sformatf("ID reads %08h: the design has %0d lanes, the testbench and its vectors %0d", data, data[7:0],
                     LANES));
      finish_run();
    end
  endtask

  // ----------------------------------------------------------------------------------------------
  // driving at every clk fall
  int stimulus_index = 1;

  always @(negedge clk) begin
    if (!finished) begin
      west_valid <= 1'b0;
      west_strobe <= 1'b0;
      if (origin >= 0)
        drive_stimulus(edge_count + 1 - origin);
      if ((edge_count + 1) % 2 == 1)
        drive_axi();
    end
  end

  task automatic drive_stimulus(input int upcoming);
    int kind;
    if (core_release_edge == upcoming)
      rst_n <= 1'b1;
    if (axi_release_edge == upcoming) begin
      aresetn <= 1'b1;
      axi_reset_active = 1'b0;
    end
    while (stimulus_index <= stimulus_count && stimulus_edge(stimulus_index) <= upcoming) begin
      kind = stimulus_kind(stimulus_index);
      if (stimulus_edge(stimulus_index) < upcoming)
        fail($sformatf("stimulus record %0d is out of order", stimulus_index));
      case (kind)
        KIND_WEST: begin
          west_valid <= 1'b1;
          west_data <= stimulus[stimulus_index][255:0];
        end
        KIND_STROBE: begin
          west_strobe <= 1'b1;
          if (last_strobe_edge < 0)
            traffic_start = $realtime;
          if (last_strobe_edge >= 0 && upcoming - last_strobe_edge > strobe_interval_max)
            strobe_interval_max = upcoming - last_strobe_edge;
          last_strobe_edge = upcoming;
        end
        KIND_EAST_READY:
          east_ready <= stimulus[stimulus_index][256];
        KIND_CORE_RESET: begin
          rst_n <= 1'b0;
          earlier_reset_edge = core_reset_edge;
          earlier_release_edge = core_release_edge;
          core_reset_edge = upcoming;
          core_release_edge = upcoming + int'(stimulus[stimulus_index][279:256]);
        end
        KIND_AXI_RESET: begin
          aresetn <= 1'b0;
          axi_reset_active = 1'b1;
          axi_release_edge = upcoming + int'(stimulus[stimulus_index][279:256]);
          abandon_axi();
        end
        KIND_END: begin
          end_edge = upcoming;
          workload = stimulus[stimulus_index][256];
        end
        default:
          fail($sformatf("stimulus record %0d has unknown kind %0d", stimulus_index, kind));
      endcase
      stimulus_index++;
    end
  endtask

  // an AXI reset clears the master too; only accesses marked as dropped may be lost
  task automatic abandon_axi();
    int index;
    if (current_write >= 0)
      fail($sformatf("write %05h not yet taken at the AXI reset", operation_address(current_write)));
    if (current_read >= 0)
      fail($sformatf("read %05h not yet taken at the AXI reset", operation_address(current_read)));
    for (int position = write_head; position < write_tail; position++) begin
      index = write_queue[position % QUEUE_SIZE];
      if (!has_flag(index, FLAG_DROPPED | FLAG_EITHER))
        fail($sformatf("write %05h still open at the AXI reset", operation_address(index)));
      operation_done[index] = 1'b1;
    end
    for (int position = read_head; position < read_tail; position++) begin
      index = read_queue[position % QUEUE_SIZE];
      if (!has_flag(index, FLAG_DROPPED | FLAG_EITHER))
        fail($sformatf("read %05h still open at the AXI reset", operation_address(index)));
      operation_done[index] = 1'b1;
    end
    write_head = write_tail;
    read_head = read_tail;
    current_write = -1;
    current_read = -1;
    address_active = 1'b0;
    data_active = 1'b0;
    read_address_active = 1'b0;
    address_delay = 0;
    data_delay = 0;
  endtask

  task automatic drive_axi();
    int index;
    int flags;
    int upcoming;
    upcoming = origin >= 0 ? edge_count + 1 - origin : 0;

    // responses: ready held low for a few cycles where the access asks for it
    if (axi_reset_active) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_arvalid <= 1'b0;
      axi_bready <= 1'b0;
      axi_rready <= 1'b0;
      return;
    end
    if (response_stall > 0)
      response_stall--;
    axi_bready <= response_stall == 0;
    axi_rready <= response_stall == 0;

    // the later of AW and W waits its skew, counted in aclk cycles
    if (address_delay > 0)
      address_delay--;
    if (data_delay > 0)
      data_delay--;
    dispatch(upcoming);
    axi_awvalid <= address_active && address_delay == 0;
    axi_wvalid <= data_active && data_delay == 0;
    axi_arvalid <= read_address_active;
  endtask

  task automatic dispatch(input int upcoming);
    int index;
    int flags;
    if (next_operation >= operation_count)
      return;
    index = next_operation;
    flags = operation_flags(index);
    if (operation_kind(index) == OPERATION_WRITE ? (address_active || data_active) : read_address_active)
      return;
    if (load_phase != ((flags & FLAG_LOAD) != 0))
      return;
    if (!load_phase && upcoming < operation_edge(index))
      return;
    if (last_dispatched >= 0 && !operation_done[last_dispatched] && !has_flag(last_dispatched, FLAG_OVERLAP))
      return;
    if (operation_kind(index) == OPERATION_WRITE && write_tail - write_head >= QUEUE_SIZE)
      return;
    if (operation_kind(index) == OPERATION_READ && read_tail - read_head >= QUEUE_SIZE)
      return;

    if (operation_stall(index) != 0)
      response_stall = operation_stall(index);
    else if ((flags & FLAG_STALL_READY) != 0)
      response_stall = 4;
    if (operation_kind(index) == OPERATION_WRITE) begin
      address_active = 1'b1;
      data_active = 1'b1;
      address_delay = (flags & FLAG_DATA_FIRST) != 0 ? CHANNEL_SKEW : 0;
      data_delay = (flags & FLAG_ADDRESS_FIRST) != 0 ? CHANNEL_SKEW : 0;
      current_write = index;
      axi_awaddr <= operation_address(index)[19:0];
      axi_wdata <= operation_data(index);
      axi_wstrb <= operation_strobes(index);
      write_queue[write_tail % QUEUE_SIZE] = index;
      write_tail++;
    end else begin
      read_address_active = 1'b1;
      current_read = index;
      axi_araddr <= operation_address(index)[19:0];
      read_queue[read_tail % QUEUE_SIZE] = index;
      read_tail++;
    end
    last_dispatched = index;
    next_operation++;
  endtask

  function automatic bit queues_empty();
    return write_head == write_tail && read_head == read_tail && current_write < 0 && current_read < 0;
  endfunction

  // ----------------------------------------------------------------------------------------------
  // interface rules

  // AXI responses hold until taken
  property response_held(logic valid, logic ready, logic [33:0] payload);
    @(posedge aclk) disable iff (!aresetn || !rst_n)
      valid && !ready |=> valid && $stable(payload);
  endproperty

  write_response_held: assert property (response_held(axi_bvalid, axi_bready, {32'b0, axi_bresp}))
    else fail("bvalid or bresp changed before bready");
  read_response_held: assert property (response_held(axi_rvalid, axi_rready, {axi_rdata, axi_rresp}))
    else fail("rvalid, rdata or rresp changed before rready");

  // east beats hold until taken
  east_held: assert property (@(posedge clk) disable iff (!rst_n)
      east_valid && !east_ready |=> east_valid && $stable(east_data))
    else fail("east_valid or east_data changed before east_ready");

  // nothing is accepted while the logic behind a port is in reset
  west_closed_in_reset: assert property (@(posedge clk) core_reset_settled |-> west_ready == 1'b0)
    else fail("west_ready high while the core is in reset");
  east_closed_in_reset: assert property (@(posedge clk) core_reset_settled |-> east_valid == 1'b0)
    else fail("east_valid high while the core is in reset");
  axi_closed_in_core_reset: assert property (@(posedge aclk) core_reset_settled
      |-> !axi_awready && !axi_wready && !axi_arready)
    else fail("the AXI target accepts while the core is in reset");
  axi_closed_in_reset: assert property (@(posedge aclk) axi_reset_settled
      |-> !axi_awready && !axi_wready && !axi_arready && !axi_bvalid && !axi_rvalid)
    else fail("the AXI target is active in its own reset");

  // outputs known once both resets are over
  outputs_known: assert property (@(posedge clk) disable iff (!rst_n || !aresetn || edge_count < 16)
      !$isunknown({west_ready, east_valid, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
    else fail("control output unknown after reset");

  // a write response only after both halves of the write were taken
  write_response_order: assert property (@(posedge aclk) disable iff (!aresetn)
      axi_bvalid |-> write_head != write_tail)
    else fail("bvalid without an open write");

  // ----------------------------------------------------------------------------------------------
  // bound checkers

  task automatic check_bound_checkers();
`ifdef BOUND_CHECKS
    errors += pwl_checks::errors;
    $display("run %s: %0d solves and %0d re-solve turns on %0d lane checkers, %0d reciprocals on %0d recip checkers",
             test_name, pwl_checks::solves, pwl_checks::turns, pwl_checks::lane_checkers, pwl_checks::reciprocals,
             pwl_checks::recip_checkers);
    if (pwl_checks::lane_checkers != LANES || pwl_checks::solver_checkers != LANES
        || pwl_checks::recip_checkers != LANES)
      fail($sformatf("%0d lane, %0d solver and %0d recip checkers bound, expected %0d of each",
                     pwl_checks::lane_checkers, pwl_checks::solver_checkers, pwl_checks::recip_checkers, LANES));
    if (last_strobe_edge >= 0 && pwl_checks::solves == 0)
      fail("the lane checkers saw no solve");

    // every lane solves at each strobe, and every run has re-solves on every lane
    for (int lane = 0; lane < LANES; lane++) begin
      $display("run %s: lane %0d: %0d solves, %0d re-solve turns, %0d reciprocals", test_name, lane,
               pwl_checks::lane_solves[lane], pwl_checks::lane_turns[lane], pwl_checks::lane_reciprocals[lane]);
      if (last_strobe_edge >= 0 && (pwl_checks::lane_solves[lane] == 0 || pwl_checks::lane_turns[lane] == 0))
        fail($sformatf("the checkers of lane %0d saw %0d solves and %0d re-solve turns", lane,
                       pwl_checks::lane_solves[lane], pwl_checks::lane_turns[lane]));
    end
`endif
  endtask

  // ----------------------------------------------------------------------------------------------
  // run
  task automatic finish_run();
    finished = 1'b1;
    check_bound_checkers();
    if (workload && errors == 0) begin
      $display("FIGURE latency_min %0d", latency_min);
      $display("FIGURE latency_max %0d", latency_max);
      $display("FIGURE step_cycles %0d", strobe_interval_max);
      $display("FIGURE power_from_ns %0d", int'(traffic_start));
      $display("FIGURE power_to_ns %0d", int'(traffic_end));
`ifdef BOUND_CHECKS
      $display("FIGURE solve_cycles_max %0d", pwl_checks::solve_cycles_max);
      $display("FIGURE resolve_turn_max %0d", pwl_checks::turn_max);
      $display("FIGURE finish_cycle_max %0d", pwl_checks::finish_cycle_max);
`endif
    end
    for (int lane = 0; lane < LANES; lane++)
      $display("run %s: lane %0d: %0d east beats, %0d of them after a re-solve", test_name, lane, lane_beats[lane],
               lane_resolved[lane]);
    $display("run %s: %0d of %0d east beats, %0d of %0d AXI accesses, %0d errors", test_name, expected_index,
             expected_count, next_operation, operation_count, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    string directory;
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    directory = {"tests/cases/", test_name, "/"};
    if (LANES != 3)
      directory = $sformatf("tests/cases/lanes%0d/%s/", LANES, test_name);
    stimulus[0] = 'x;
    operations[0] = 'x;
    expected[0] = 'x;
    $readmemh({directory, "stimulus.hex"}, stimulus);
    $readmemh({directory, "axi.hex"}, operations);
    $readmemh({directory, "expect.hex"}, expected);
    if ($isunknown(stimulus[0]) || $isunknown(operations[0]) || $isunknown(expected[0]) || stimulus[0] == 0
        || operations[0] == 0) begin
      $display("ERROR: run %s: vectors missing in %s", test_name, directory);
      $display("BENCH FAIL");
      $finish;
    end
    stimulus_count = int'(stimulus[0]);
    operation_count = int'(operations[0]);
    expected_count = int'(expected[0]);
    // shift the AXI records so that index 0 is the first access
    for (int index = 0; index < operation_count; index++)
      operations[index] = operations[index + 1];
    for (int index = 0; index < expected_count; index++)
      expected[index] = expected[index + 1];
    for (int index = 0; index <= AXI_SIZE; index++)
      operation_done[index] = 1'b0;

    // both resets for eight core cycles
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    axi_reset_active = 1'b0;

    // table load, then the time origin on a shared clk and aclk rise once the west port is open
    while (!(next_operation >= operation_count || !has_flag(next_operation, FLAG_LOAD)) || !queues_empty()
           || west_ready !== 1'b1)
      @(negedge clk);
    repeat (16) @(negedge clk);
    if ((edge_count + 1) % 2 == 0)
      @(negedge clk);
    if (!id_checked) begin
      fail("the ID register was not read during the table load");
      finish_run();
    end
    origin = edge_count + 1;
    load_phase = 1'b0;
    $display("run %s: tables loaded, time origin at clk edge %0d", test_name, origin);

    while (!(end_edge >= 0 && relative_edge() >= end_edge))
      @(negedge clk);
    @(negedge clk);
    if (expected_index != expected_count)
      fail($sformatf("%0d of %0d east beats seen", expected_index, expected_count));
    if (next_operation != operation_count || !queues_empty())
      fail($sformatf("%0d of %0d AXI accesses issued, not all answered", next_operation, operation_count));
    finish_run();
  end

endmodule
