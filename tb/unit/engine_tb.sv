module engine_tb;
  import nunki_pkg::*;

  parameter int NUM_MULT = 2;

  localparam int MAX_SITES = 16;
  localparam int LINKS = 56;
  localparam int BEATS = 252;
  localparam int FIELD_WORDS = 54;
  localparam int READ_LATENCY = 4;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic                   rst;
  logic                   job_start;
  logic [31:0]            job_sites;
  logic [7:0]             link_full;
  logic                   engine_release;
  logic [1:0]             bank_rd_req;
  logic [7:0]             bank_rd_addr;
  logic [575:0]           link_data;
  logic                   link_valid;
  logic                   eng_req;
  logic [NUM_MULT*32-1:0] eng_a;
  logic [NUM_MULT*32-1:0] eng_b;
  logic                   fac_req;
  logic [NUM_MULT*32-1:0] fac_a;
  logic [NUM_MULT*32-1:0] fac_b;
  logic                   steal;
  logic [NUM_MULT*32-1:0] steal_a;
  logic [NUM_MULT*32-1:0] steal_b;
  logic [NUM_MULT*32-1:0] product;
  logic                   product_eng;
  logic                   product_fac;
  logic                   fbuf_we;
  logic [6:0]             fbuf_waddr;
  logic [63:0]            fbuf_wdata;
  logic [1:0]             field_full;
  logic [1:0]             field_flags;
  logic [7:0]             link_flags;
  logic                   start;
  logic [31:0]            start_sites;
  logic                   engine_done;
  logic                   mon_operand_load;
  logic                   busy;

  nunki_engine #(.NUM_MULT(NUM_MULT)) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .job_start(job_start),
    .job_sites(job_sites),
    .link_full(link_full),
    .engine_release(engine_release),
    .bank_rd_req(bank_rd_req),
    .bank_rd_addr(bank_rd_addr),
    .link_data(link_data),
    .link_valid(link_valid),
    .eng_req(eng_req),
    .eng_a(eng_a),
    .eng_b(eng_b),
    .fac_req(fac_req),
    .product(product),
    .product_eng(product_eng),
    .fbuf_we(fbuf_we),
    .fbuf_waddr(fbuf_waddr),
    .fbuf_wdata(fbuf_wdata),
    .field_full(field_full),
    .engine_done(engine_done),
    .mon_operand_load(mon_operand_load),
    .busy(busy)
  );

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

  // the units' gated clocks rise a delta after clk, so the models drive the ports a little later
  assign #1 fac_req = steal;
  assign #1 fac_a = steal_a;
  assign #1 fac_b = steal_b;
  assign #1 link_full = link_flags;
  assign #1 field_full = field_flags;
  assign #1 job_start = start;
  assign #1 job_sites = start_sites;
  assign #1 link_valid = read_valid[READ_LATENCY-1];
  assign #1 link_data = read_valid[READ_LATENCY-1] ? read_data[READ_LATENCY-1] : 'x;

  // test case and settings of the running job
  logic [127:0] beats [MAX_SITES*BEATS];
  logic [63:0]  expected [MAX_SITES*FIELD_WORDS];
  logic [31:0]  config_words [4];
  int           sites;
  int           steal_percent;
  int           burst_percent;
  int           load_cycles;
  int           release_cycles_max;
  int           errors = 0;
  longint       cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [575:0] site_link(int site, int link);
    logic [575:0] matrix;
    for (int word = 0; word < 9; word++) begin
      int index;
      index = 9 * link + word;
      matrix[64*word +: 64] = beats[site * BEATS + index / 2][64 * (index % 2) +: 64];
    end
    return matrix;
  endfunction

  // factor unit stand-in: steals cycles from a register, sometimes in bursts
  logic in_burst;

  always_ff @(posedge clk) begin
    if (rst) begin
      steal <= 1'b0;
      in_burst <= 1'b0;
    end else begin
      if (in_burst) begin
        in_burst <= $urandom_range(99) >= 10;
      end else begin
        in_burst <= $urandom_range(999) < 10 * burst_percent;
      end
      steal <= in_burst || $urandom_range(99) < steal_percent;
    end
    for (int m = 0; m < NUM_MULT; m++) begin
      steal_a[32*m +: 32] <= $urandom;
      steal_b[32*m +: 32] <= $urandom;
    end
  end

  // link banks and loader: slot n & 7, bank (n >> 2) & 1, address 64 (n & 3) + link
  logic [575:0] bank [2][256];
  int           loaded_sites;
  int           released_sites;
  int           load_timer;
  int           reads_of_slot [8];
  longint       last_read_cycle [8];

  always @(posedge clk) begin
    if (rst || start) begin
      link_flags <= '0;
      loaded_sites = 0;
      released_sites = 0;
      load_timer = load_cycles;
      for (int slot = 0; slot < 8; slot++) begin
        reads_of_slot[slot] = 0;
      end
    end else begin
      if (engine_release) begin
        int slot;
        slot = released_sites % 8;
        if (!link_flags[slot]) begin
          fail("release of an empty link slot");
        end
        if (reads_of_slot[slot] != 4 * 24) begin
          fail($sformatf("release of slot %0d after %0d reads", slot, reads_of_slot[slot]));
        end
        if (last_read_cycle[slot] >= cycle) begin
          fail("release in the cycle of the site's last read request");
        end
        reads_of_slot[slot] = 0;
        for (int link = 0; link < 64; link++) begin
          bank[slot / 4][64 * (slot % 4) + link] = {9{64'hFFC0_DEAD_FFC0_DEAD}};
        end
        link_flags[slot] <= 1'b0;
        released_sites++;
      end
      if (loaded_sites < sites && !link_flags[loaded_sites % 8]) begin
        if (load_timer > 0) begin
          load_timer--;
        end else begin
          int slot;
          slot = loaded_sites % 8;
          for (int link = 0; link < LINKS; link++) begin
            bank[slot / 4][64 * (slot % 4) + link] = site_link(loaded_sites, link);
          end
          link_flags[slot] <= 1'b1;
          loaded_sites++;
          load_timer = load_cycles;
        end
      end
    end
  end

  // bank read: request in cycle t, data and valid in cycle t + 4
  logic [575:0] read_data [READ_LATENCY];
  logic         read_valid [READ_LATENCY];

  always @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < READ_LATENCY; stage++) begin
        read_valid[stage] <= 1'b0;
      end
    end else begin
      if (bank_rd_req == 2'b11) begin
        fail("read request to both banks");
      end
      if (bank_rd_req != 2'b00) begin
        int bank_index;
        int slot;
        bank_index = bank_rd_req[1] ? 1 : 0;
        slot = 4 * bank_index + bank_rd_addr[7:6];
        if (!link_flags[slot]) begin
          fail($sformatf("read of empty link slot %0d", slot));
        end
        if (bank_rd_addr[5:0] >= LINKS) begin
          fail("read beyond the site's links");
        end
        reads_of_slot[slot]++;
        last_read_cycle[slot] = cycle;
      end
      read_valid[0] <= bank_rd_req != 2'b00;
      read_data[0] <= bank[bank_rd_req[1] ? 1 : 0][bank_rd_addr];
      for (int stage = 1; stage < READ_LATENCY; stage++) begin
        read_valid[stage] <= read_valid[stage-1];
        read_data[stage] <= read_data[stage-1];
      end
    end
  end


  // field buffer check and assembler stand-in
  int     done_sites;
  int     next_site [2];
  logic   written [2][FIELD_WORDS];
  int     hold_timer [2];
  longint done_cycle [MAX_SITES];
  int     operand_loads;

  always @(posedge clk) begin
    if (rst || start) begin
      field_flags <= '0;
      done_sites = 0;
      operand_loads = 0;
      for (int slot = 0; slot < 2; slot++) begin
        next_site[slot] = slot;
        for (int word = 0; word < FIELD_WORDS; word++) begin
          written[slot][word] = 1'b0;
        end
      end
    end else begin
      if (mon_operand_load) begin
        operand_loads++;
      end
      if (fbuf_we) begin
        int slot;
        int offset;
        int site;
        slot = fbuf_waddr[6];
        offset = fbuf_waddr[5:0];
        site = next_site[slot];
        if (field_flags[slot]) begin
          fail($sformatf("write to full field slot %0d", slot));
        end else if (offset >= FIELD_WORDS) begin
          fail($sformatf("write to field offset %0d", offset));
        end else if (site >= sites) begin
          fail("write for a site beyond the job");
        end else begin
          if (written[slot][offset]) begin
            fail($sformatf("second write of site %0d word %0d", site, offset));
          end
          written[slot][offset] = 1'b1;
          if (fbuf_wdata !== expected[site * FIELD_WORDS + offset]) begin
            fail($sformatf("site %0d plane %0d word %0d: %016h, expected %016h", site, offset / 9, offset % 9,
              fbuf_wdata, expected[site * FIELD_WORDS + offset]));
          end
        end
      end
      if (engine_done && fbuf_we) begin
        fail("done in the cycle of a field write");
      end
      if (engine_done) begin
        int slot;
        slot = done_sites % 2;
        for (int word = 0; word < FIELD_WORDS; word++) begin
          if (!written[slot][word]) begin
            fail($sformatf("site %0d done without word %0d", done_sites, word));
          end
          written[slot][word] = 1'b0;
        end
        done_cycle[done_sites] = cycle;
        next_site[slot] += 2;
        field_flags[slot] <= 1'b1;
        hold_timer[slot] = release_cycles_max > 0 ? $urandom_range(release_cycles_max) : 0;
        done_sites++;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (field_flags[slot]) begin
          if (hold_timer[slot] > 0) begin
            hold_timer[slot]--;
          end else begin
            field_flags[slot] <= 1'b0;
          end
        end
      end
    end
  end

  // internal hazards that the schedule must rule out
  always @(posedge clk) begin
    if (!rst) begin
      if (dut.field_valid && dut.accumulate) begin
        fail("field strength and leaf sum share the adder in one cycle");
      end
      if (dut.u_field.phase == 3'd1 && dut.result_final && dut.result_kind == 2'd1 && dut.result_leaf == 2'd0) begin
        fail("leaf L1 stored while the field strength reads the leaf sum");
      end
      if (dut.field_start && dut.u_field.phase != 3'd0) begin
        fail("field strength start while the previous plane runs");
      end
      if (product_eng !== 1'b0 && product_eng !== 1'b1) begin
        fail("unknown product flag");
      end
    end
  end

  // the engine's 1/8 scaling against fmul by 0x3E000000, every exponent and sign
  logic [31:0] scale_input;
  logic [31:0] scale_output;
  logic [31:0] scale_reference;

  nunki_engine_eighth u_eighth (
    .value(scale_input),
    .scaled(scale_output)
  );

  nunki_fp_mul u_reference (
    .clk(clk),
    .a(scale_input),
    .b(EIGHTH),
    .product(scale_reference)
  );

  task automatic check_eighth();
    logic [22:0] fractions [5] = '{23'h000000, 23'h000001, 23'h400000, 23'h7FFFFF, 23'h2AAAAA};
    int checked = 0;
    for (int sign = 0; sign < 2; sign++) begin
      for (int exponent = 0; exponent < 256; exponent++) begin
        for (int index = 0; index < 5; index++) begin
          scale_input = {1'(sign), 8'(exponent), fractions[index]};
          repeat (FMUL_LATENCY + 2) @(posedge clk);
          if (scale_output !== scale_reference) begin
            fail($sformatf("1/8 of %08h is %08h, fmul gives %08h", scale_input, scale_output, scale_reference));
          end
          checked++;
        end
      end
    end
    $display("1/8 scaling: %0d values checked against fmul", checked);
  endtask

  // one job from a test case
  task automatic run_job(string directory, string name, int steal, int burst, int load, int hold, output real per_site);
    longint start_cycle;
    longint limit;
    $readmemh({directory, "/", name, "_config.hex"}, config_words);
    sites = config_words[3];
    if (sites < 1 || sites > MAX_SITES) begin
      $display("ERROR: case %s has %0d sites", name, sites);
      $finish;
    end
    $readmemh({directory, "/", name, "_links.hex"}, beats, 0, sites * BEATS - 1);
    $readmemh({directory, "/", name, "_field.hex"}, expected, 0, sites * FIELD_WORDS - 1);
    steal_percent = steal;
    burst_percent = burst;
    load_cycles = load;
    release_cycles_max = hold;

    @(posedge clk);
    start_sites <= sites;
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    start_cycle = cycle;
    limit = cycle + 64'(sites) * 20000 + 20000;
    @(posedge clk);
    while (busy && cycle < limit) begin
      @(posedge clk);
    end
    if (busy) begin
      fail($sformatf("case %s: time-out after %0d sites", name, done_sites));
    end
    repeat (8) @(posedge clk);
    if (done_sites != sites) begin
      fail($sformatf("case %s: %0d of %0d sites done", name, done_sites, sites));
    end
    if (operand_loads != 96 * sites) begin
      fail($sformatf("case %s: %0d operand loads for %0d sites", name, operand_loads, sites));
    end
    if (eng_req || bank_rd_req != 2'b00 || fbuf_we || engine_release || engine_done) begin
      fail($sformatf("case %s: engine not idle after busy fell", name));
    end
    per_site = real'(done_cycle[sites - 1] - start_cycle) / real'(sites);
    $display("case %s, NUM_MULT %0d, steal %0d%%: %0d sites, %0.1f cycles per site from start%s", name, NUM_MULT, steal,
      sites, per_site, sites > 1 ? $sformatf(", %0.1f between first and last site",
      real'(done_cycle[sites - 1] - done_cycle[0]) / real'(sites - 1)) : "");
  endtask

  initial begin
    string directory;
    real per_site;
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases";
    end
    rst = 1'b1;
    start = 1'b0;
    start_sites = '0;
    steal_percent = 0;
    burst_percent = 0;
    load_cycles = 0;
    release_cycles_max = 0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    if (eng_req !== 1'b0 || bank_rd_req !== 2'b00 || fbuf_we !== 1'b0 || engine_done !== 1'b0 || busy !== 1'b0
        || engine_release !== 1'b0 || mon_operand_load !== 1'b0 || ^eng_a === 1'bx || ^eng_b === 1'bx
        || ^bank_rd_addr === 1'bx || ^fbuf_waddr === 1'bx || ^fbuf_wdata === 1'bx) begin
      fail("outputs not idle and known after reset");
    end

    check_eighth();

    // throughput with the array to itself and a fast loader
    run_job(directory, "w12", 0, 0, 0, 0, per_site);
    $display("FIGURE engine_cycles_per_site %0.1f", per_site);

    // stolen cycles, a slow loader and a slow assembler
    run_job(directory, "w12", 10, 2, 300, 15000, per_site);
    run_job(directory, "w12", 20, 5, 6000, 0, per_site);
    run_job(directory, "edge", 30, 5, 0, 200, per_site);
    run_job(directory, "s1", 50, 0, 5000, 0, per_site);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
