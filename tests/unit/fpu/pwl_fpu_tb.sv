// Unit testbench for pwl_fma and pwl_recip against vectors from the reference model

module pwl_fpu_tb;

  localparam int FMA_LATENCY = 5;
  localparam int RECIP_LATENCY = 8;
  // The units' default tag width, so that the same testbench runs on a synthesized netlist
  localparam int TAG_WIDTH = 8;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // Vectors
  // Lines read "fma A B C EXPECTED" or "recip X EXPECTED" in hexadecimal, '#' starts a comment.
  // Any other line stops the run, so that a vector is never skipped unseen.
  logic [31:0] fma_a [$];
  logic [31:0] fma_b [$];
  logic [31:0] fma_c [$];
  logic [31:0] fma_expected [$];
  logic [31:0] recip_x [$];
  logic [31:0] recip_expected [$];

  // Split a line into words, dropping a comment
  function automatic void split_words(input string line, ref string words[$]);
    string current;
    current = "";
    words.delete();
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#") begin
        break;
      end
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\015") begin
        if (current.len() != 0) begin
          words.push_back(current);
        end
        current = "";
      end else begin
        current = {current, string'(line[i])};
      end
    end
    if (current.len() != 0) begin
      words.push_back(current);
    end
  endfunction

  // A word of one to eight hexadecimal digits, or fail
  function automatic logic [31:0] hex_word(input string text, input string where);
    if (text.len() == 0 || text.len() > 8) begin
      $fatal(1, "%s: not a 32-bit hexadecimal word: %s", where, text);
    end
    for (int i = 0; i < text.len(); i++) begin
      if (!((text[i] >= "0" && text[i] <= "9") || (text[i] >= "a" && text[i] <= "f")
            || (text[i] >= "A" && text[i] <= "F"))) begin
        $fatal(1, "%s: not a 32-bit hexadecimal word: %s", where, text);
      end
    end
    return text.atohex();
  endfunction

  task automatic read_vectors(input string path);
    int file;
    int line_number;
    string line;
    string words[$];
    string where;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      split_words(line, words);
      where = $sformatf("%s:%0d", path, line_number);
      if (words.size() == 0) begin
        continue;
      end
      if (words[0] == "fma" && words.size() == 5) begin
        fma_a.push_back(hex_word(words[1], where));
        fma_b.push_back(hex_word(words[2], where));
        fma_c.push_back(hex_word(words[3], where));
        fma_expected.push_back(hex_word(words[4], where));
      end else if (words[0] == "recip" && words.size() == 3) begin
        recip_x.push_back(hex_word(words[1], where));
        recip_expected.push_back(hex_word(words[2], where));
      end else begin
        $fatal(1, "%s: unreadable line: %s", where, line);
      end
    end
    $fclose(file);
  endtask

  // Units under test
  logic fma_valid_in = 1'b0;
  logic [31:0] fma_operand_a = '0;
  logic [31:0] fma_operand_b = '0;
  logic [31:0] fma_operand_c = '0;
  logic [TAG_WIDTH-1:0] fma_tag_in = '0;
  logic fma_valid_out;
  logic [31:0] fma_result;
  logic [TAG_WIDTH-1:0] fma_tag_out;

  pwl_fma u_fma (
    .clk       (clk),
    .rst       (rst),
    .valid_in  (fma_valid_in),
    .a         (fma_operand_a),
    .b         (fma_operand_b),
    .c         (fma_operand_c),
    .tag_in    (fma_tag_in),
    .valid_out (fma_valid_out),
    .result    (fma_result),
    .tag_out   (fma_tag_out)
  );

  logic recip_valid_in = 1'b0;
  logic [31:0] recip_operand = '0;
  logic [TAG_WIDTH-1:0] recip_tag_in = '0;
  logic recip_valid_out;
  logic [31:0] recip_result;
  logic [TAG_WIDTH-1:0] recip_tag_out;

  pwl_recip u_recip (
    .clk       (clk),
    .rst       (rst),
    .valid_in  (recip_valid_in),
    .x         (recip_operand),
    .tag_in    (recip_tag_in),
    .valid_out (recip_valid_out),
    .result    (recip_result),
    .tag_out   (recip_tag_out)
  );

  // Issue
  // Operands are driven and results checked on the falling edge, away from the rising edge that
  // the units sample on, so that a netlist with zero-delay cell models sees no race. About one
  // cycle in eight is left empty, with garbage on the operand ports, to check that only valid
  // issues come out.
  longint cycle = 0;
  int fma_issued = 0;
  int recip_issued = 0;
  longint fma_issue_cycle [$];
  longint recip_issue_cycle [$];
  int fma_checked = 0;
  int recip_checked = 0;
  int errors = 0;
  int seed = 1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (fma_valid_in) begin
        fma_issue_cycle.push_back(cycle);
      end
      if (recip_valid_in) begin
        recip_issue_cycle.push_back(cycle);
      end
    end
  end

  always @(negedge clk) begin
    if (!rst) begin
      fma_valid_in <= 1'b0;
      fma_operand_a <= $urandom();
      fma_operand_b <= $urandom();
      fma_operand_c <= $urandom();
      if (fma_issued < fma_a.size() && ($urandom() % 8) != 0) begin
        fma_valid_in <= 1'b1;
        fma_operand_a <= fma_a[fma_issued];
        fma_operand_b <= fma_b[fma_issued];
        fma_operand_c <= fma_c[fma_issued];
        fma_tag_in <= TAG_WIDTH'(fma_issued);
        fma_issued <= fma_issued + 1;
      end

      recip_valid_in <= 1'b0;
      recip_operand <= $urandom();
      if (recip_issued < recip_x.size() && ($urandom() % 8) != 0) begin
        recip_valid_in <= 1'b1;
        recip_operand <= recip_x[recip_issued];
        recip_tag_in <= TAG_WIDTH'(recip_issued);
        recip_issued <= recip_issued + 1;
      end
    end
  end

  // Check
  // Seen between edges t+4 and t+5, a result is what a register gets at edge t+5.
  always @(negedge clk) begin
    if (!rst && ($isunknown(fma_valid_out) || $isunknown(recip_valid_out))) begin
      errors++;
      $display("ERROR: unknown valid_out at cycle %0d", cycle);
    end

    if (!rst && fma_valid_out) begin
      if (fma_issue_cycle.size() == 0) begin
        errors++;
        $display("ERROR fma: result with no issue at cycle %0d", cycle);
      end else begin
        longint issued_at;
        int index;
        issued_at = fma_issue_cycle.pop_front();
        index = fma_checked;
        if (cycle - issued_at != longint'(FMA_LATENCY)) begin
          errors++;
          $display("ERROR fma: latency %0d, not %0d", cycle - issued_at, FMA_LATENCY);
        end
        if (fma_tag_out != TAG_WIDTH'(index) || fma_result !== fma_expected[index]) begin
          errors++;
          if (errors <= 20) begin
            $display("ERROR fma %08h %08h %08h: got %08h tag %0d, expected %08h tag %0d",
                     fma_a[index], fma_b[index], fma_c[index], fma_result, fma_tag_out,
                     fma_expected[index], TAG_WIDTH'(index));
          end
        end
        fma_checked++;
      end
    end

    if (!rst && recip_valid_out) begin
      if (recip_issue_cycle.size() == 0) begin
        errors++;
        $display("ERROR recip: result with no issue at cycle %0d", cycle);
      end else begin
        longint issued_at;
        int index;
        issued_at = recip_issue_cycle.pop_front();
        index = recip_checked;
        if (cycle - issued_at != longint'(RECIP_LATENCY)) begin
          errors++;
          $display("ERROR recip: latency %0d, not %0d", cycle - issued_at, RECIP_LATENCY);
        end
        if (recip_tag_out != TAG_WIDTH'(index) || recip_result !== recip_expected[index]) begin
          errors++;
          if (errors <= 20) begin
            $display("ERROR recip %08h: got %08h tag %0d, expected %08h tag %0d",
                     recip_x[index], recip_result, recip_tag_out, recip_expected[index],
                     TAG_WIDTH'(index));
          end
        end
        recip_checked++;
      end
    end
  end

  // Run
  initial begin
    string path;
    int count;

    count = 0;
    for (int i = 0; i < 16; i++) begin
      if ($value$plusargs($sformatf("vectors%0d=%%s", i), path)) begin
        read_vectors(path);
        count++;
      end
    end
    if ($value$plusargs("vectors=%s", path)) begin
      read_vectors(path);
      count++;
    end
    if (count == 0 || fma_a.size() + recip_x.size() == 0) begin
      $fatal(1, "no vectors: give +vectors=FILE (or +vectors0=.. +vectors15=..)");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("pwl_fpu_tb: %0d fma and %0d recip vectors", fma_a.size(), recip_x.size());

    repeat (4) @(negedge clk);
    rst = 1'b0;

    wait (fma_issued == fma_a.size() && recip_issued == recip_x.size());
    repeat (RECIP_LATENCY + 4) @(posedge clk);

    if (fma_checked != fma_a.size() || recip_checked != recip_x.size()) begin
      errors++;
      $display("ERROR: %0d of %0d fma and %0d of %0d recip results came out", fma_checked, fma_a.size(),
               recip_checked, recip_x.size());
    end
    if (errors != 0) begin
      $display("FAIL: %0d errors in %0d fma and %0d recip results", errors, fma_checked, recip_checked);
      $fatal(1, "pwl_fpu_tb failed");
    end
    $display("PASS: %0d fma and %0d recip results", fma_checked, recip_checked);
    $finish;
  end

endmodule
