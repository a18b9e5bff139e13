// AXI4-Lite target on aclk. Each channel has a one-entry slot, and a complete write or a read is
// handed to the register unit by a four-phase level handshake (request from here, acknowledge
// from the core), one access at a time and writes first. When the core's reset begins the
// readies fall and an access inside the core is answered with SLVERR. After its own reset the
// target waits until the core has finished any access it had taken.
module pwl_axi (
  input  logic        aclk,
  input  logic        areset,

  // AXI4-Lite
  input  logic [19:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [19:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  // handshake with the register unit on clk
  output logic        request,
  output logic        request_write,
  output logic [19:2] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        core_early,
  input  logic        core_busy,
  input  logic        core_ack,
  input  logic        core_error,
  input  logic [31:0] core_read_data
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        write_address_full;
  logic [19:2] write_address;
  logic        write_data_full;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        read_address_full;
  logic [19:2] read_address;

  logic        core_up;
  logic        open;
  logic        idle;
  logic        write_waiting;
  logic        start_write;
  logic        start_read;
  logic        finish;
  logic        refused;
  logic        write_address_full_next;
  logic        write_data_full_next;
  logic        read_address_full_next;
  logic        awready_register;
  logic        wready_register;
  logic        arready_register;
  logic        bvalid_register;
  logic        rvalid_register;

  // Each handshake output is also held low by the target's own reset, because its register
  // clears only at the edge where the reset first acts, and a transfer at that edge would be lost.
  assign axi_awready = awready_register && !areset;
  assign axi_wready  = wready_register && !areset;
  assign axi_arready = arready_register && !areset;
  assign axi_bvalid  = bvalid_register && !areset;
  assign axi_rvalid  = rvalid_register && !areset;

  // All core-side inputs here are clk registers, held for at least two core cycles, and are
  // sampled as synchronous single-cycle paths.
  assign open          = core_up && !core_early;
  assign idle          = !request && !core_busy && !axi_bvalid && !axi_rvalid;
  assign write_waiting = write_address_full && write_data_full;
  assign start_write   = open && idle && write_waiting;
  assign start_read    = open && idle && !write_waiting && read_address_full;
  assign finish        = request && (core_ack || core_early);
  assign refused       = core_early || core_error;

  assign write_address_full_next = (axi_awvalid && axi_awready) || (write_address_full && !start_write);
  assign write_data_full_next    = (axi_wvalid && axi_wready) || (write_data_full && !start_write);
  assign read_address_full_next  = (axi_arvalid && axi_arready) || (read_address_full && !start_read);

  // slots and readies
  always_ff @(posedge aclk) begin
    if (areset) begin
      core_up            <= 1'b0;
      write_address_full <= 1'b0;
      write_data_full    <= 1'b0;
      read_address_full  <= 1'b0;
      awready_register   <= 1'b0;
      wready_register    <= 1'b0;
      arready_register   <= 1'b0;
    end else begin
      core_up            <= !core_early && (core_up || !core_busy);
      write_address_full <= write_address_full_next;
      write_data_full    <= write_data_full_next;
      read_address_full  <= read_address_full_next;
      awready_register   <= open && !write_address_full_next;
      wready_register    <= open && !write_data_full_next;
      arready_register   <= open && !read_address_full_next;
    end
  end

  always_ff @(posedge aclk) begin
    if (axi_awvalid && axi_awready)
      write_address <= axi_awaddr[19:2];
    if (axi_wvalid && axi_wready) begin
      write_data   <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
    if (axi_arvalid && axi_arready)
      read_address <= axi_araddr[19:2];
  end

  // request to the core
  always_ff @(posedge aclk) begin
    if (areset) begin
      request <= 1'b0;
    end else if (start_write || start_read) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (start_write || start_read) begin
      request_write   <= start_write;
      request_address <= start_write ? write_address : read_address;
      request_data    <= write_data;
      request_strobe  <= write_strobe;
    end
  end

  // responses
  always_ff @(posedge aclk) begin
    if (areset) begin
      bvalid_register <= 1'b0;
      axi_bresp       <= OKAY;
      rvalid_register <= 1'b0;
      axi_rresp       <= OKAY;
      axi_rdata       <= '0;
    end else begin
      if (finish && request_write) begin
        bvalid_register <= 1'b1;
        axi_bresp       <= refused ? SLVERR : OKAY;
      end else if (axi_bready) begin
        bvalid_register <= 1'b0;
      end

      if (finish && !request_write) begin
        rvalid_register <= 1'b1;
        axi_rresp       <= refused ? SLVERR : OKAY;
        axi_rdata       <= core_early ? '0 : core_read_data;
      end else if (axi_rready) begin
        rvalid_register <= 1'b0;
      end
    end
  end

endmodule
