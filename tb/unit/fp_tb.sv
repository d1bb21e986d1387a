module fp_tb;
  import nunki_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [31:0] mul_a = '0;
  logic [31:0] mul_b = '0;
  logic [31:0] mul_product;
  logic [31:0] add_a = '0;
  logic [31:0] add_b = '0;
  logic [31:0] add_sum;
  logic [31:0] recip_d = '0;
  logic [31:0] recip_r;

  nunki_fp_mul u_mul (.clk(clk), .a(mul_a), .b(mul_b), .product(mul_product));
  nunki_fp_add u_add (.clk(clk), .a(add_a), .b(add_b), .sum(add_sum));
  nunki_recip u_recip (.clk(clk), .d(recip_d), .r(recip_r));

  // vector files
  string directory;
  logic [31:0] mul_words [int];
  logic [31:0] add_words [int];
  logic [31:0] recip_words [int];
  int mul_count;
  int add_count;
  int recip_count;
  int errors = 0;

  function automatic int vector_count(string path, int words, int width);
    if (words == 0 || words % width != 0) begin
      $fatal(1, "%s holds %0d words, not lines of %0d", path, words, width);
    end
    return words / width;
  endfunction

  // one vector per cycle into each unit, result checked exactly LATENCY edges later
  task automatic check(string unit, int index, logic [31:0] operand_a, logic [31:0] operand_b,
                       logic [31:0] expected, logic [31:0] actual);
    if (actual !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH %s vector %0d: %08h %08h expected %08h got %08h", unit, index, operand_a, operand_b, expected, actual);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases";
    end
    $readmemh({directory, "/fp_mul.hex"}, mul_words);
    $readmemh({directory, "/fp_add.hex"}, add_words);
    $readmemh({directory, "/recip.hex"}, recip_words);
    mul_count = vector_count({directory, "/fp_mul.hex"}, mul_words.num(), 3);
    add_count = vector_count({directory, "/fp_add.hex"}, add_words.num(), 3);
    recip_count = vector_count({directory, "/recip.hex"}, recip_words.num(), 2);

    for (int cycle = 0; ; cycle++) begin
      int done;
      int index;
      @(negedge clk);
      done = 0;

      if (cycle >= FMUL_LATENCY && cycle - FMUL_LATENCY < mul_count) begin
        index = cycle - FMUL_LATENCY;
        check("fp_mul", index, mul_words[3 * index], mul_words[3 * index + 1], mul_words[3 * index + 2], mul_product);
      end
      if (cycle >= ADD_LATENCY && cycle - ADD_LATENCY < add_count) begin
        index = cycle - ADD_LATENCY;
        check("fp_add", index, add_words[3 * index], add_words[3 * index + 1], add_words[3 * index + 2], add_sum);
      end
      if (cycle >= RECIP_LATENCY && cycle - RECIP_LATENCY < recip_count) begin
        index = cycle - RECIP_LATENCY;
        check("recip", index, recip_words[2 * index], 32'h0, recip_words[2 * index + 1], recip_r);
      end

      if (cycle < mul_count) begin
        mul_a = mul_words[3 * cycle];
        mul_b = mul_words[3 * cycle + 1];
      end else begin
        done++;
      end
      if (cycle < add_count) begin
        add_a = add_words[3 * cycle];
        add_b = add_words[3 * cycle + 1];
      end else begin
        done++;
      end
      if (cycle < recip_count) begin
        recip_d = recip_words[2 * cycle];
      end else begin
        done++;
      end
      if (done == 3 && cycle > mul_count + 16 && cycle > add_count + 16 && cycle > recip_count + 16) begin
        break;
      end
    end

    $display("fp_mul %0d, fp_add %0d, recip %0d vectors from %s, %0d mismatches", mul_count, add_count, recip_count, directory, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
