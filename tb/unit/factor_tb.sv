module factor_tb;
  import nunki_pkg::*;

  parameter int NUM_MULT = 2;
  localparam int SITE_WORDS = 42;
  localparam int PIVOT_LIMIT = 17;
  localparam int PIVOT_PLANNED = 14;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic rst = 1'b1;
  logic job_start = 1'b0;
  logic [31:0] job_sites = '0;

  // block buffer port
  logic        bbuf_rreq;
  logic [6:0]  bbuf_raddr;
  logic        bbuf_rgrant;
  logic [63:0] bbuf_rdata;
  logic [1:0]  block_full = '0;
  logic        factor_release;

  // output buffer port
  logic        obuf_we;
  logic [6:0]  obuf_waddr;
  logic [63:0] obuf_wdata;
  logic [1:0]  out_full = '0;
  logic        factor_done;

  // multiplier array
  logic                   eng_req = 1'b0;
  logic [NUM_MULT*32-1:0] eng_a = '0;
  logic [NUM_MULT*32-1:0] eng_b = '0;
  logic                   fac_req;
  logic [NUM_MULT*32-1:0] fac_a;
  logic [NUM_MULT*32-1:0] fac_b;
  logic [NUM_MULT*32-1:0] product;
  logic                   product_eng;
  logic                   product_fac;

  logic       mon_pivot_load;
  logic       mon_pivot_done;
  logic [2:0] mon_pivot_row;
  logic       busy;

  nunki_mularray #(.NUM_MULT(NUM_MULT)) u_array (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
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

  nunki_factor #(.NUM_MULT(NUM_MULT)) u_dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .job_start(job_start),
    .job_sites(job_sites),
    .bbuf_rreq(bbuf_rreq),
    .bbuf_raddr(bbuf_raddr),
    .bbuf_rgrant(bbuf_rgrant),
    .bbuf_rdata(bbuf_rdata),
    .block_full(block_full),
    .factor_release(factor_release),
    .obuf_we(obuf_we),
    .obuf_waddr(obuf_waddr),
    .obuf_wdata(obuf_wdata),
    .out_full(out_full),
    .factor_done(factor_done),
    .fac_req(fac_req),
    .fac_a(fac_a),
    .fac_b(fac_b),
    .product(product),
    .product_fac(product_fac),
    .mon_pivot_load(mon_pivot_load),
    .mon_pivot_done(mon_pivot_done),
    .mon_pivot_row(mon_pivot_row),
    .busy(busy)
  );

  // cases
  string       directory;
  string       name;
  logic [63:0] block_words [int];
  logic [127:0] expect_beats [int];
  logic [31:0] pivot_words [int];
  logic [31:0] config_words [int];
  int          case_sites;
  int          corrupt_word = -1;
  int          errors = 0;

  function automatic logic [63:0] expected_word(int site, int word);
    logic [127:0] beat;
    logic [63:0] value;
    beat = expect_beats[site * (SITE_WORDS / 2) + word / 2];
    value = (word % 2 == 1) ? beat[127:64] : beat[63:0];
    if (site * SITE_WORDS + word == corrupt_word) begin
      value = value ^ 64'h1;
    end
    return value;
  endfunction

  // job under test and progress counters
  int job_length = 0;
  int produced = 0;
  int released = 0;
  int finished = 0;
  int consumed = 0;

  // block buffer: writer first, read data one cycle after the grant, unknown otherwise
  logic [63:0] block_memory [0:127];
  logic        writer_we = 1'b0;
  logic [6:0]  writer_addr = '0;
  logic [63:0] writer_data = '0;
  logic        grant_allowed = 1'b0;

  assign bbuf_rgrant = bbuf_rreq && !writer_we && grant_allowed;

  always @(posedge clk) begin
    if (writer_we) begin
      block_memory[writer_addr] <= writer_data;
    end
    if (bbuf_rgrant) begin
      bbuf_rdata <= block_memory[bbuf_raddr];
    end else begin
      bbuf_rdata <= 64'hBAD0BAD0BAD0BAD0;
    end
    grant_allowed <= ($urandom % 4) != 0;
  end

  // producer: one site's 42 words with random gaps, then the slot is full
  int producer_word = 0;

  always @(posedge clk) begin
    writer_we <= 1'b0;
    if (!rst && produced < job_length && !block_full[produced % 2]) begin
      if (($urandom % 3) != 0) begin
        writer_we <= 1'b1;
        writer_addr <= 7'((produced % 2) * 64 + producer_word);
        writer_data <= block_words[produced * SITE_WORDS + producer_word];
        if (producer_word == SITE_WORDS - 1) begin
          producer_word <= 0;
          produced <= produced + 1;
        end else begin
          producer_word <= producer_word + 1;
        end
      end
    end
  end

  // slot flags as the controller keeps them
  always @(posedge clk) begin
    if (writer_we && writer_addr[5:0] == 6'(SITE_WORDS - 1)) begin
      block_full[writer_addr[6]] <= 1'b1;
    end
    if (factor_release) begin
      if (!block_full[released % 2]) begin
        $display("ERROR release of slot %0d that is not full", released % 2);
        errors++;
      end
      block_full[released % 2] <= 1'b0;
      released <= released + 1;
    end
  end

  // reads only from a full slot of the current site
  always @(posedge clk) begin
    if (!rst && bbuf_rgrant) begin
      if (!block_full[bbuf_raddr[6]] || int'(bbuf_raddr[6]) != finished % 2 || bbuf_raddr[5:0] >= 6'(SITE_WORDS)) begin
        $display("ERROR read of address %0d for site %0d", bbuf_raddr, finished);
        errors++;
      end
    end
  end

  // output buffer, every word written once per site
  logic [63:0] out_memory [0:127];
  int          write_count [0:127];
  int          drain_delay = 0;

  // site done: check all 42 words, then the stream drains the slot after a while
  always @(posedge clk) begin
    if (!rst && obuf_we) begin
      if (out_full[obuf_waddr[6]] || int'(obuf_waddr[6]) != finished % 2 || obuf_waddr[5:0] >= 6'(SITE_WORDS)) begin
        $display("ERROR write of address %0d for site %0d", obuf_waddr, finished);
        errors++;
      end
      out_memory[obuf_waddr] <= obuf_wdata;
      write_count[obuf_waddr] <= write_count[obuf_waddr] + 1;
    end
    if (!rst && factor_done) begin
      int slot;
      slot = finished % 2;
      for (int word = 0; word < SITE_WORDS; word++) begin
        logic [63:0] expected;
        expected = expected_word(finished, word);
        if (write_count[slot * 64 + word] != 1) begin
          $display("ERROR site %0d word %0d written %0d times", finished, word, write_count[slot * 64 + word]);
          errors++;
        end
        if (out_memory[slot * 64 + word] !== expected) begin
          $display("ERROR site %0d word %0d: expected %016h got %016h", finished, word, expected, out_memory[slot * 64 + word]);
          errors++;
        end
        write_count[slot * 64 + word] <= 0;
      end
      out_full[slot] <= 1'b1;
      finished <= finished + 1;
    end
    if (consumed < finished && out_full[consumed % 2]) begin
      if (drain_delay == 0) begin
        out_full[consumed % 2] <= 1'b0;
        consumed <= consumed + 1;
        drain_delay <= $urandom % 40;
      end else begin
        drain_delay <= drain_delay - 1;
      end
    end
  end

  // engine: random requests, an issue counts only without the factor
  logic engine_running = 1'b1;
  int engine_issues = 0;
  int engine_products = 0;
  int factor_issues = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (eng_req && !fac_req) begin
        engine_issues <= engine_issues + 1;
      end
      if (fac_req) begin
        factor_issues <= factor_issues + 1;
        if (NUM_MULT > 2 && (fac_a[NUM_MULT*32-1:64] != '0 || fac_b[NUM_MULT*32-1:64] != '0)) begin
          $display("ERROR operands of multipliers above 1 are not zero");
          errors++;
        end
      end
      if (product_eng) begin
        engine_products <= engine_products + 1;
      end
    end
    eng_req <= engine_running && ($urandom % 4) != 0;
    for (int m = 0; m < NUM_MULT; m++) begin
      eng_a[32*m +: 32] <= $urandom;
      eng_b[32*m +: 32] <= $urandom;
    end
  end

  // pivot loop: latency per row, pivot value against the model
  int pivot_start = 0;
  int pivot_number = 0;
  int pivot_open = 0;
  int pivot_worst [0:5];
  int pivot_best [0:5];
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && mon_pivot_load) begin
      int site;
      int chirality;
      int row;
      site = pivot_number / 12;
      chirality = (pivot_number / 6) % 2;
      row = pivot_number % 6;
      if (pivot_open != 0) begin
        $display("ERROR pivot load while a pivot is open");
        errors++;
      end
      if (int'(mon_pivot_row) != row) begin
        $display("ERROR pivot row %0d, expected %0d", mon_pivot_row, row);
        errors++;
      end
      if (u_dut.pivot !== pivot_words[site * 24 + chirality * 12 + row]) begin
        $display("ERROR site %0d block %0d pivot %0d: expected %08h got %08h", site, chirality, row,
                 pivot_words[site * 24 + chirality * 12 + row], u_dut.pivot);
        errors++;
      end
      pivot_start <= cycle;
      pivot_open <= 1;
    end
    if (!rst && mon_pivot_done) begin
      int latency;
      latency = cycle - pivot_start;
      if (pivot_open == 0) begin
        $display("ERROR pivot done without a load");
        errors++;
      end
      if (latency > pivot_worst[mon_pivot_row]) begin
        pivot_worst[mon_pivot_row] <= latency;
      end
      if (latency < pivot_best[mon_pivot_row]) begin
        pivot_best[mon_pivot_row] <= latency;
      end
      pivot_open <= 0;
      pivot_number <= pivot_number + 1;
    end
  end

  // one product flag lost on the way, which the unit's own assertion must catch
  initial begin
    if ($test$plusargs("drop_product")) begin
      @(posedge product_fac);
      @(negedge clk);
      force product_fac = 1'b0;
      @(negedge clk);
      release product_fac;
    end
  end

  // one job: counters cleared, start pulse, wait for the last site
  task automatic run_job(int sites, int limit);
    int start_cycle;
    int start_issues;
    @(negedge clk);
    job_length = sites;
    produced = 0;
    released = 0;
    finished = 0;
    consumed = 0;
    pivot_number = 0;
    job_sites = 32'(sites);
    job_start = 1'b1;
    start_cycle = cycle;
    start_issues = factor_issues;
    @(negedge clk);
    job_start = 1'b0;
    for (int wait_cycles = 0; wait_cycles < limit && (busy || consumed < sites); wait_cycles++) begin
      @(negedge clk);
    end
    if (busy || finished != sites) begin
      $display("ERROR job of %0d sites not finished: %0d done", sites, finished);
      errors++;
    end
    $display("job of %0d sites: %0d cycles, %0.1f cycles a site, %0.1f array cycles a site", sites,
             cycle - start_cycle, real'(cycle - start_cycle) / sites, real'(factor_issues - start_issues) / sites);
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases";
    end
    if (!$value$plusargs("case=%s", name)) begin
      name = "w12";
    end
    void'($value$plusargs("corrupt=%d", corrupt_word));
    $readmemh({directory, "/", name, "_block.hex"}, block_words);
    $readmemh({directory, "/", name, "_expect.hex"}, expect_beats);
    $readmemh({directory, "/", name, "_pivots.hex"}, pivot_words);
    $readmemh({directory, "/", name, "_config.hex"}, config_words);
    if (config_words.num() != 4) begin
      $fatal(1, "%s_config.hex holds %0d words", name, config_words.num());
    end
    case_sites = int'(config_words[3]);
    if (block_words.num() != case_sites * SITE_WORDS || expect_beats.num() != case_sites * SITE_WORDS / 2 ||
        pivot_words.num() != case_sites * 24) begin
      $fatal(1, "case files do not hold %0d sites", case_sites);
    end
    for (int address = 0; address < 128; address++) begin
      write_count[address] = 0;
    end
    for (int row = 0; row < 6; row++) begin
      pivot_worst[row] = 0;
      pivot_best[row] = 1000;
    end

    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);
    if (busy || fac_req || bbuf_rreq || obuf_we) begin
      $display("ERROR unit not idle after reset");
      errors++;
    end

    run_job(case_sites, 20000 * case_sites);
    run_job(case_sites < 3 ? case_sites : 3, 60000);

    engine_running = 1'b0;
    repeat (MUL_LATENCY + 3) @(negedge clk);
    if (engine_products != engine_issues) begin
      $display("ERROR engine issued %0d products and got %0d", engine_issues, engine_products);
      errors++;
    end
    for (int row = 0; row < 6; row++) begin
      $display("pivot row %0d: %0d to %0d cycles (planned %0d, limit %0d)", row, pivot_best[row], pivot_worst[row],
               row == 5 ? 9 : PIVOT_PLANNED, PIVOT_LIMIT);
      if (pivot_worst[row] > PIVOT_LIMIT || pivot_best[row] > pivot_worst[row]) begin
        $display("ERROR pivot row %0d out of range", row);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS (case %s)", name);
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
