`timescale 1ns/1ps

module nunki_scan_tb;

  localparam int CHAINS = 9;
  localparam int EXTRA = 128;
  localparam int LONGEST = 4096;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic [8:0]   scan_in = 'x;
  logic [8:0]   scan_out;
  logic         link_tready;
  logic [127:0] inv_tdata;
  logic         inv_tvalid;
  logic         inv_tlast;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  nunki_clv dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .link_tdata    ('0),
    .link_tvalid   (1'b0),
    .link_tlast    (1'b0),
    .link_tuser    (1'b0),
    .link_tready   (link_tready),
    .inv_tdata     (inv_tdata),
    .inv_tvalid    (inv_tvalid),
    .inv_tlast     (inv_tlast),
    .inv_tready    (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // shift mode: both clocks at the level's shift period, which make passes as +period_ns (10 ns at every level so
  // far), fabric a quarter period behind. A run without the period fails.
  realtime half_period = 0.0;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns < 1.0 || period_ns > 100.0) begin
      $display("SCAN FAIL no +period_ns between 1 and 100 ns for the shift clocks");
      $fatal(1, "no shift period");
    end
    half_period = period_ns / 2.0;
    $display("shift clocks period %.3f ns", period_ns);
    forever #(half_period) core_clk = !core_clk;
  end

  initial begin
    wait (half_period > 0.0);
    #(half_period / 2.0);
    forever #(half_period) fabric_clk = !fabric_clk;
  end

  // chain table from the netlist: chain, clock, length, inversion
  int length [CHAINS];
  bit invert [CHAINS];
  bit on_fabric [CHAINS];

  initial begin
    string path;
    string clock;
    int file;
    int chain;
    int flops;
    int parity;
    int count;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN FAIL no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL cannot open %s", path);
    end
    for (int line = 0; line < CHAINS; line++) begin
      count = $fscanf(file, "%d %s %d %d", chain, clock, flops, parity);
      if (count != 4 || chain != line || flops < 2 || flops > LONGEST) begin
        $fatal(1, "SCAN FAIL line %0d of %s unreadable", line + 1, path);
      end
      length[chain] = flops;
      invert[chain] = parity[0];
      on_fabric[chain] = (clock == "fabric_clk");
    end
    $fclose(file);
  end

  // one random pattern a chain, longer than the chain by EXTRA bits
  bit pattern [CHAINS][LONGEST + EXTRA];

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    foreach (pattern[chain, bit_index]) begin
      pattern[chain][bit_index] = 1'($urandom);
    end
  end

  int errors = 0;
  int mismatches [CHAINS];
  int compared [CHAINS];
  bit finished [CHAINS];

  // bits go in at falling edges; the bit sent at falling edge k reaches scan_out at the rising edge
  // before falling edge k + L, inverted once at each flop, and scan_out stays unknown until then
  task automatic run_chain(int chain);
    int cycles;
    logic expected;

    cycles = length[chain] + EXTRA;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (on_fabric[chain]) begin
        @(negedge fabric_clk);
      end else begin
        @(negedge core_clk);
      end

      if (cycle == length[chain] - 1 && scan_out[chain] !== 1'bx) begin
        $display("SCAN FAIL chain %0d: scan_out is %b one edge before the chain length, not unknown",
                 chain, scan_out[chain]);
        errors++;
      end

      if (cycle >= length[chain]) begin
        expected = pattern[chain][cycle - length[chain]] ^ invert[chain];
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 5) begin
            $display("SCAN FAIL chain %0d: bit %0d out as %b, sent as %b", chain, cycle - length[chain],
                     scan_out[chain], pattern[chain][cycle - length[chain]]);
          end
          mismatches[chain]++;
        end
        compared[chain]++;
      end

      scan_in[chain] = pattern[chain][cycle];
    end
    finished[chain] = 1'b1;
  endtask

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        run_chain(index);
      join_none
    end
    wait fork;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!finished[chain] || compared[chain] != EXTRA) begin
        $display("SCAN FAIL chain %0d: %0d bits compared, %0d expected", chain, compared[chain], EXTRA);
        errors++;
      end else if (mismatches[chain] != 0) begin
        $display("SCAN FAIL chain %0d: %0d of %0d bits out wrong", chain, mismatches[chain], EXTRA);
        errors++;
      end else begin
        $display("chain %0d: %0d flops, %0d bits out intact", chain, length[chain], compared[chain]);
      end
    end
    if (errors != 0) begin
      $fatal(1, "SCAN FAIL %0d errors", errors);
    end
    $display("SCAN PASS");
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "SCAN FAIL watchdog");
  end

endmodule
