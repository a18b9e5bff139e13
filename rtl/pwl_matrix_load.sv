// Matrix load and the 6x7 register file of one lane.
// A load reads the configuration's three row pairs from M0..M5 in consecutive cycles, and a reload
// request from the solver reads one pair again during back substitution. Every entry has its own clock
// gate and takes either macro data or an FMA result. The solver reads the file through three operand
// ports and a diagonal port, each limited to the entries that its operations can name.
module pwl_matrix_load (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                load_start,
  input  logic [5:0]          config_index,
  input  logic                reload_request,
  input  logic [1:0]          reload_pair,

  output logic                matrix_read,
  output logic [7:0]          matrix_address,
  input  logic [5:0][63:0]    matrix_read_data,

  input  logic [5:0]          address_a,
  input  logic [5:0]          address_b,
  input  logic [5:0]          address_c,
  input  logic [2:0]          address_d,
  output logic [31:0]         read_a,
  output logic [31:0]         read_b,
  output logic [31:0]         read_c,
  output logic [31:0]         read_d,

  input  logic                write_enable,
  input  logic [5:0]          write_address,
  input  logic [31:0]         write_data
);

  logic [7:0]  config_base;
  logic [1:0]  load_remaining;
  logic [1:0]  read_pair;
  logic        capture;
  logic [1:0]  capture_pair;

  // read sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      load_remaining <= '0;
      matrix_read    <= 1'b0;
      capture        <= 1'b0;
    end else begin
      capture <= matrix_read;
      if (load_start) begin
        load_remaining <= 2'd2;
        matrix_read    <= 1'b1;
      end else if (load_remaining != 0) begin
        load_remaining <= load_remaining - 2'd1;
        matrix_read    <= 1'b1;
      end else begin
        matrix_read <= reload_request;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      config_base    <= {1'b0, config_index, 1'b0} + {2'b00, config_index};
      matrix_address <= {1'b0, config_index, 1'b0} + {2'b00, config_index};
      read_pair      <= 2'd0;
    end else if (load_remaining != 0) begin
      matrix_address <= matrix_address + 8'd1;
      read_pair      <= read_pair + 2'd1;
    end else if (reload_request) begin
      matrix_address <= config_base + {6'd0, reload_pair};
      read_pair      <= reload_pair;
    end
    capture_pair <= read_pair;
  end

  // register file
  logic [5:0][6:0][31:0] entry;
  logic [5:0][6:0][31:0] entry_next;
  logic [5:0][6:0]       entry_enable;
  logic [5:0][6:0]       entry_clock;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j < 7; j++) begin
        logic load_hit;
        logic write_hit;
        load_hit  = capture && j < 6 && capture_pair == 2'(i / 2);
        write_hit = write_enable && write_address == {3'(i), 3'(j)};
        entry_enable[i][j] = load_hit || write_hit;
        if (load_hit)
          entry_next[i][j] = matrix_read_data[(i % 2) * 3 + j / 2][(j % 2) * 32 +: 32];
        else
          entry_next[i][j] = write_data;
      end
    end
  end

  for (genvar i = 0; i < 6; i++) begin : g_row
    for (genvar j = 0; j < 7; j++) begin : g_column
      pwl_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_enable[i][j]),
        .test_enable (scan_en),
        .gated_clk   (entry_clock[i][j])
      );

      logic [31:0] value;

      always_ff @(posedge entry_clock[i][j])
        value <= entry_next[i][j];

      assign entry[i][j] = value;
    end
  end

  // operand ports
  always_comb begin
    read_a = '0;
    read_b = '0;
    read_c = '0;
    read_d = '0;
    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j < 7; j++) begin
        if (j <= i && address_a == {3'(i), 3'(j)})
          read_a = read_a | entry[i][j];
        if (j > i && address_b == {3'(i), 3'(j)})
          read_b = read_b | entry[i][j];
        if ((j == 6 || (i >= 1 && j >= 1)) && address_c == {3'(i), 3'(j)})
          read_c = read_c | entry[i][j];
      end
      if (address_d == 3'(i))
        read_d = read_d | entry[i][i];
    end
  end

endmodule
