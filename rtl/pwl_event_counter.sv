// Saturating 16-bit event counter, up to five events a cycle
module pwl_event_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic [2:0]  events,
  output logic [15:0] count
);

  logic [3:0]  low;
  logic [11:0] high;
  logic [11:0] high_plus_one;
  logic        high_full;
  logic        saturated;
  logic [4:0]  low_sum;

  assign low_sum = {1'b0, low} + {2'b0, events};

  // The upper part takes its increment and all-ones flag from registers of the cycle before.
  // After a carry the lower part holds at most 4, so the next carry is three cycles away.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      low           <= '0;
      high          <= '0;
      high_plus_one <= 12'd1;
      high_full     <= 1'b0;
      saturated     <= 1'b0;
    end else begin
      high_plus_one <= high + 12'd1;
      high_full     <= &high;

      if (!saturated) begin
        if (low_sum[4] && high_full) begin
          saturated <= 1'b1;
        end else begin
          low <= low_sum[3:0];
          if (low_sum[4])
            high <= high_plus_one;
        end
      end
    end
  end

  assign count = saturated ? 16'hFFFF : {high, low};

endmodule
