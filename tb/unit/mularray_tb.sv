module mularray_tb #(
  parameter int NUM_MULT = 2
);
  import nunki_pkg::*;

  localparam int CYCLES = 20000;
  localparam int DELAY = MUL_LATENCY + 1;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic                   rst = 1'b1;
  logic                   scan_en = 1'b0;
  logic                   eng_req = 1'b0;
  logic [NUM_MULT*32-1:0] eng_a = '0;
  logic [NUM_MULT*32-1:0] eng_b = '0;
  logic                   fac_req = 1'b0;
  logic [NUM_MULT*32-1:0] fac_a = '0;
  logic [NUM_MULT*32-1:0] fac_b = '0;
  logic [NUM_MULT*32-1:0] product;
  logic                   product_eng;
  logic                   product_fac;

  nunki_mularray #(.NUM_MULT(NUM_MULT)) u_dut (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .eng_req(eng_req),
    .eng_a(eng_a),
    .eng_b(eng_b),
    .fac_req(fac_req),
    .fac_a(fac_a),
    .fac_b(fac_b),
    .product(product),
    .product_eng(product_eng),
    .product_fac(product_fac)
  );

  // reference products from the model's vectors
  string directory;
  logic [31:0] words [int];
  int vectors;

  // expected owner and products by issue cycle
  logic [1:0]             owner_at [int];
  logic [NUM_MULT*32-1:0] expected_at [int];
  int errors = 0;
  int issued_eng = 0;
  int issued_fac = 0;
  int seen_eng = 0;
  int seen_fac = 0;
  int collisions = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // random operand pairs, with the expected product of each lane
  task automatic pick(output logic [NUM_MULT*32-1:0] operand_a, output logic [NUM_MULT*32-1:0] operand_b,
                      output logic [NUM_MULT*32-1:0] expected);
    for (int m = 0; m < NUM_MULT; m++) begin
      int index = $urandom_range(vectors - 1);
      operand_a[32*m+:32] = words[3 * index];
      operand_b[32*m+:32] = words[3 * index + 1];
      expected[32*m+:32] = words[3 * index + 2];
    end
  endtask

  initial begin
    logic [NUM_MULT*32-1:0] eng_expected;
    logic [NUM_MULT*32-1:0] fac_expected;
    int eng_rate;
    int fac_rate;

    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases";
    end
    $readmemh({directory, "/fp_mul.hex"}, words);
    if (words.num() == 0 || words.num() % 3 != 0) begin
      $fatal(1, "bad vector file %s/fp_mul.hex", directory);
    end
    vectors = words.num() / 3;

    eng_rate = 50;
    fac_rate = 20;
    for (int cycle = 0; cycle < CYCLES + 2 * DELAY; cycle++) begin
      @(negedge clk);

      // outputs of this cycle against the issue DELAY cycles ago
      if (!rst) begin
        logic [1:0] owner;
        owner = owner_at.exists(cycle - DELAY) ? owner_at[cycle - DELAY] : 2'b00;
        if (product_eng !== owner[0] || product_fac !== owner[1]) begin
          fail($sformatf("cycle %0d flags eng %b fac %b, expected owner %b", cycle, product_eng, product_fac, owner));
        end
        if (owner != 2'b00 && product !== expected_at[cycle - DELAY]) begin
          fail($sformatf("cycle %0d product %h, expected %h", cycle, product, expected_at[cycle - DELAY]));
        end
        if (owner == 2'b00 && product !== '0) begin
          fail($sformatf("cycle %0d product %h without a flag", cycle, product));
        end
        seen_eng += int'(product_eng);
        seen_fac += int'(product_fac);
      end

      // reset at the start and once with products in flight
      rst = cycle < 3 || cycle == CYCLES / 2;
      if (rst) begin
        owner_at.delete();
      end

      // phases of traffic: dense, sparse, idle, and scan enable held high
      if (cycle % 2000 == 0) begin
        eng_rate = $urandom_range(100);
        fac_rate = $urandom_range(100);
        if ($urandom_range(4) == 0) begin
          eng_rate = 0;
          fac_rate = 0;
        end
        scan_en = $urandom_range(5) == 0;
      end

      pick(eng_a, eng_b, eng_expected);
      pick(fac_a, fac_b, fac_expected);
      eng_req = cycle < CYCLES && $urandom_range(99) < eng_rate;
      fac_req = cycle < CYCLES && $urandom_range(99) < fac_rate;

      // the factor unit wins, a reset cycle issues nothing that survives
      if (!rst && fac_req) begin
        owner_at[cycle] = 2'b10;
        expected_at[cycle] = fac_expected;
        issued_fac++;
        collisions += int'(eng_req);
      end else if (!rst && eng_req) begin
        owner_at[cycle] = 2'b01;
        expected_at[cycle] = eng_expected;
        issued_eng++;
      end
    end

    // a reset clears products in flight, so count only those that were due
    if (seen_eng == 0 || seen_fac == 0 || collisions == 0) begin
      fail("traffic did not exercise both users and their collisions");
    end
    $display("NUM_MULT %0d: %0d engine and %0d factor issues (%0d collisions), %0d and %0d products seen, %0d errors",
             NUM_MULT, issued_eng, issued_fac, collisions, seen_eng, seen_fac, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
