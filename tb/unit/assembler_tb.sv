module assembler_tb;
  import nunki_pkg::*;

  localparam int FIELD_WORDS = 54;
  localparam int SITE_WORDS = 42;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        rst = 1'b1;
  logic        job_start = 1'b0;
  logic [31:0] job_sites = '0;
  logic [31:0] cfg_coeff = '0;
  logic [31:0] cfg_diag = '0;

  logic        fbuf_rreq;
  logic [6:0]  fbuf_raddr;
  logic        fbuf_rgrant;
  logic [63:0] fbuf_rdata;
  logic [1:0]  field_full = '0;
  logic        asm_release;

  logic        bbuf_we;
  logic [6:0]  bbuf_waddr;
  logic [63:0] bbuf_wdata;
  logic [1:0]  block_full = '0;
  logic        asm_done;
  logic        busy;

  nunki_assembler u_dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .job_start(job_start),
    .job_sites(job_sites),
    .cfg_coeff(cfg_coeff),
    .cfg_diag(cfg_diag),
    .fbuf_rreq(fbuf_rreq),
    .fbuf_raddr(fbuf_raddr),
    .fbuf_rgrant(fbuf_rgrant),
    .fbuf_rdata(fbuf_rdata),
    .field_full(field_full),
    .asm_release(asm_release),
    .bbuf_we(bbuf_we),
    .bbuf_waddr(bbuf_waddr),
    .bbuf_wdata(bbuf_wdata),
    .block_full(block_full),
    .asm_done(asm_done),
    .busy(busy)
  );

  // cases
  string       directory;
  string       name;
  logic [63:0] field_words [int];
  logic [63:0] block_words [int];
  logic [31:0] config_words [int];
  int          case_sites;
  int          corrupt_word = -1;
  int          errors = 0;

  function automatic logic [63:0] expected_word(int site, int word);
    logic [63:0] value;
    value = block_words[site * SITE_WORDS + word];
    if (site * SITE_WORDS + word == corrupt_word) begin
      value = value ^ 64'h1;
    end
    return value;
  endfunction

  int job_length = 0;
  int produced = 0;
  int released = 0;
  int finished = 0;
  int consumed = 0;

  // field buffer: writer first, read data one cycle after the grant, unknown otherwise
  logic [63:0] field_memory [0:127];
  logic        writer_we = 1'b0;
  logic [6:0]  writer_addr = '0;
  logic [63:0] writer_data = '0;
  logic        grant_allowed = 1'b0;

  assign fbuf_rgrant = fbuf_rreq && !writer_we && grant_allowed;

  always @(posedge clk) begin
    if (writer_we) begin
      field_memory[writer_addr] <= writer_data;
    end
    if (fbuf_rgrant) begin
      fbuf_rdata <= field_memory[fbuf_raddr];
    end else begin
      fbuf_rdata <= 64'hBAD0BAD0BAD0BAD0;
    end
    grant_allowed <= ($urandom % 4) != 0;
  end

  // engine: one site's 54 words with random gaps, then the slot is full
  int producer_word = 0;

  always @(posedge clk) begin
    writer_we <= 1'b0;
    if (!rst && produced < job_length && !field_full[produced % 2]) begin
      if (($urandom % 3) != 0) begin
        writer_we <= 1'b1;
        writer_addr <= 7'((produced % 2) * 64 + producer_word);
        writer_data <= field_words[produced * FIELD_WORDS + producer_word];
        if (producer_word == FIELD_WORDS - 1) begin
          producer_word <= 0;
          produced <= produced + 1;
        end else begin
          producer_word <= producer_word + 1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (writer_we && writer_addr[5:0] == 6'(FIELD_WORDS - 1)) begin
      field_full[writer_addr[6]] <= 1'b1;
    end
    if (asm_release) begin
      if (!field_full[released % 2]) begin
        $display("ERROR release of slot %0d that is not full", released % 2);
        errors++;
      end
      field_full[released % 2] <= 1'b0;
      released <= released + 1;
    end
  end

  always @(posedge clk) begin
    if (!rst && fbuf_rgrant) begin
      if (!field_full[fbuf_raddr[6]] || int'(fbuf_raddr[6]) != finished % 2 || fbuf_raddr[5:0] >= 6'(FIELD_WORDS)) begin
        $display("ERROR read of address %0d for site %0d", fbuf_raddr, finished);
        errors++;
      end
    end
  end

  // block buffer, every word written once per site
  logic [63:0] block_memory [0:127];
  int          write_count [0:127];
  int          drain_delay = 0;

  always @(posedge clk) begin
    if (!rst && bbuf_we) begin
      if (block_full[bbuf_waddr[6]] || int'(bbuf_waddr[6]) != finished % 2 || bbuf_waddr[5:0] >= 6'(SITE_WORDS)) begin
        $display("ERROR write of address %0d for site %0d", bbuf_waddr, finished);
        errors++;
      end
      block_memory[bbuf_waddr] <= bbuf_wdata;
      write_count[bbuf_waddr] <= write_count[bbuf_waddr] + 1;
    end
    if (!rst && asm_done) begin
      int slot;
      slot = finished % 2;
      for (int word = 0; word < SITE_WORDS; word++) begin
        logic [63:0] expected;
        expected = expected_word(finished, word);
        if (write_count[slot * 64 + word] != 1) begin
          $display("ERROR site %0d word %0d written %0d times", finished, word, write_count[slot * 64 + word]);
          errors++;
        end
        if (block_memory[slot * 64 + word] !== expected) begin
          $display("ERROR site %0d word %0d: expected %016h got %016h", finished, word, expected, block_memory[slot * 64 + word]);
          errors++;
        end
        write_count[slot * 64 + word] <= 0;
      end
      block_full[slot] <= 1'b1;
      finished <= finished + 1;
    end
    if (consumed < finished && block_full[consumed % 2]) begin
      if (drain_delay == 0) begin
        block_full[consumed % 2] <= 1'b0;
        consumed <= consumed + 1;
        drain_delay <= $urandom % 200;
      end else begin
        drain_delay <= drain_delay - 1;
      end
    end
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic run_job(int sites, int limit);
    int start_cycle;
    @(negedge clk);
    job_length = sites;
    produced = 0;
    released = 0;
    finished = 0;
    consumed = 0;
    job_sites = 32'(sites);
    job_start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    job_start = 1'b0;
    for (int wait_cycles = 0; wait_cycles < limit && (busy || consumed < sites); wait_cycles++) begin
      @(negedge clk);
    end
    if (busy || finished != sites) begin
      $display("ERROR job of %0d sites not finished: %0d done", sites, finished);
      errors++;
    end
    $display("job of %0d sites: %0d cycles, %0.1f cycles a site", sites, cycle - start_cycle,
             real'(cycle - start_cycle) / sites);
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases";
    end
    if (!$value$plusargs("case=%s", name)) begin
      name = "w12";
    end
    void'($value$plusargs("corrupt=%d", corrupt_word));
    $readmemh({directory, "/", name, "_field.hex"}, field_words);
    $readmemh({directory, "/", name, "_block.hex"}, block_words);
    $readmemh({directory, "/", name, "_config.hex"}, config_words);
    if (config_words.num() != 4) begin
      $fatal(1, "%s_config.hex holds %0d words", name, config_words.num());
    end
    case_sites = int'(config_words[3]);
    if (field_words.num() != case_sites * FIELD_WORDS || block_words.num() != case_sites * SITE_WORDS) begin
      $fatal(1, "case files do not hold %0d sites", case_sites);
    end
    cfg_coeff = config_words[0];
    cfg_diag = config_words[1];
    for (int address = 0; address < 128; address++) begin
      write_count[address] = 0;
    end

    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);
    if (busy || fbuf_rreq || bbuf_we) begin
      $display("ERROR unit not idle after reset");
      errors++;
    end

    run_job(case_sites, 10000 * case_sites);
    run_job(case_sites < 3 ? case_sites : 3, 30000);

    if (errors == 0) begin
      $display("BENCH PASS (case %s)", name);
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
