`timescale 1ns/1ps

module nunki_reset_tb;

  localparam real RESET_NS = 20.0;
  localparam int SETTLE_CYCLES = 8;
  localparam int SITE_BEATS = 252;
  localparam int INVERSE_BEATS = 21;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic [8:0]   scan_out;

  logic [127:0] link_tdata = '0;
  logic         link_tvalid = 1'b0;
  logic         link_tlast = 1'b0;
  logic         link_tuser = 1'b0;
  logic         link_tready;

  logic [127:0] inv_tdata;
  logic         inv_tvalid;
  logic         inv_tlast;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  nunki_clv dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out),
    .link_tdata    (link_tdata),
    .link_tvalid   (link_tvalid),
    .link_tlast    (link_tlast),
    .link_tuser    (link_tuser),
    .link_tready   (link_tready),
    .inv_tdata     (inv_tdata),
    .inv_tvalid    (inv_tvalid),
    .inv_tlast     (inv_tlast),
    .inv_tready    (1'b1),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // functional clocks, asynchronous to each other: core_clk at the level's period, which make passes as +period_ns,
  // rising first after (rounded up) half a period; fabric_clk at 2.222 ns from 317 ps. A run without the period fails.
  int core_period_ps = 0;
  int core_high_ps = 0;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("RESET FAIL no +period_ns for core_clk");
      $fatal(1, "no +period_ns");
    end
    core_period_ps = int'($floor(period_ns * 1000.0 + 0.5));
    core_high_ps = core_period_ps / 2;
    if (core_period_ps < 500 || core_period_ps > 1481) begin
      $display("RESET FAIL core period %0d ps outside 500 to 1481 ps", core_period_ps);
      $fatal(1, "core period");
    end
    $display("core_clk period %0d ps", core_period_ps);
    #((core_period_ps - core_high_ps) / 1000.0);
    forever begin
      core_clk = 1'b1;
      #(core_high_ps / 1000.0) core_clk = 1'b0;
      #((core_period_ps - core_high_ps) / 1000.0);
    end
  end

  initial begin
    #0.317;
    forever begin
      fabric_clk = 1'b1;
      #1.111 fabric_clk = 1'b0;
      #1.111;
    end
  end

  int errors = 0;

  function automatic void fail(string message);
    if (errors < 20) begin
      $display("RESET FAIL at %0.3f ns: %s", $realtime, message);
    end
    errors++;
  endfunction

  // both resets low from time zero for the minimum length, then released
  bit settled = 1'b0;

  initial begin
    #(RESET_NS);
    if (link_tready !== 1'b0 || inv_tvalid !== 1'b0) begin
      fail($sformatf("ports not closed at the end of the minimum reset: link_tready %b, inv_tvalid %b",
                     link_tready, inv_tvalid));
    end
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge fabric_clk);
    settled = 1'b1;
  end

  // control outputs known at every edge once settled; data known when valid
  localparam int LINK_TREADY = 0;
  localparam int INV_TVALID = 1;
  localparam int INV_TLAST = 2;
  localparam int AHB_HREADYOUT = 3;
  localparam int AHB_HRESP = 4;
  localparam int INV_TDATA = 5;
  localparam int AHB_HRDATA = 6;
  localparam int WATCHED = 7;
  localparam string WATCHED_NAMES [WATCHED] = '{"link_tready", "inv_tvalid", "inv_tlast", "ahb_hreadyout",
                                                "ahb_hresp", "inv_tdata", "ahb_hrdata"};

  int unknown_count [WATCHED];
  realtime unknown_first [WATCHED];

  function automatic void unknown(int signal);
    if (unknown_count[signal] == 0) begin
      unknown_first[signal] = $realtime;
      fail($sformatf("%s x", WATCHED_NAMES[signal]));
    end
    unknown_count[signal]++;
  endfunction

  int inverse_beats = 0;
  int checked_core = 0;
  int checked_fabric = 0;

  always @(negedge core_clk) begin
    if (settled) begin
      checked_core++;
      if ($isunknown(link_tready)) begin
        unknown(LINK_TREADY);
      end
      if ($isunknown(inv_tvalid)) begin
        unknown(INV_TVALID);
      end
      if ($isunknown(inv_tlast)) begin
        unknown(INV_TLAST);
      end
      if (inv_tvalid === 1'b1) begin
        if ($isunknown(inv_tdata)) begin
          unknown(INV_TDATA);
        end
        if (inv_tlast !== (inverse_beats % INVERSE_BEATS == INVERSE_BEATS - 1)) begin
          fail($sformatf("inv_tlast %b on beat %0d", inv_tlast, inverse_beats));
        end
        inverse_beats++;
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (settled) begin
      checked_fabric++;
      if ($isunknown(ahb_hreadyout)) begin
        unknown(AHB_HREADYOUT);
      end
      if ($isunknown(ahb_hresp)) begin
        unknown(AHB_HRESP);
      end
    end
  end

  // AHB-Lite master: one transfer at a time, address phase from one falling edge,
  // response sampled at each falling edge of the data phase
  bit data_phase = 1'b0;

  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error);
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    data_phase = 1'b1;
    for (int wait_cycle = 0; ahb_hreadyout !== 1'b1; wait_cycle++) begin
      if (wait_cycle == 4) begin
        fail($sformatf("no response to address %h", address));
        break;
      end
      @(negedge fabric_clk);
    end
    error = (ahb_hresp === 1'b1);
    read_data = ahb_hrdata;
    if (!write && !error && $isunknown(ahb_hrdata)) begin
      unknown(AHB_HRDATA);
    end
    data_phase = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] read_data, output bit error);
    transfer(1'b0, address, '0, read_data, error);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;

    transfer(1'b1, address, data, unused, error);
  endtask

  // link source: one site of the single-site case, from the beat with link_tuser
  logic [127:0] site_links [SITE_BEATS];
  int link_beat = 0;
  bit link_taken = 1'b0;
  bit link_enabled = 1'b0;

  always @(negedge core_clk) begin
    if (link_taken) begin
      link_beat++;
    end
    link_tvalid = link_enabled && link_beat < SITE_BEATS;
    link_tdata = link_tvalid ? site_links[link_beat] : '0;
    link_tuser = link_tvalid && link_beat == 0;
    link_tlast = link_tvalid && link_beat == SITE_BEATS - 1;
    link_taken = link_tvalid && link_tready === 1'b1;
  end

  // register reads, then one job of one site
  initial begin
    logic [31:0] config_words [4];
    logic [31:0] value;
    bit error;
    int tries;

    $readmemh("tests/cases/s1_links.hex", site_links);
    $readmemh("tests/cases/s1_config.hex", config_words);
    if ($isunknown(site_links[SITE_BEATS - 1]) || $isunknown(config_words[2])) begin
      $fatal(1, "RESET FAIL the single-site case could not be read");
    end

    wait (settled);
    for (int address = 'h000; address <= 'h03c; address += 4) begin
      read(12'(address), value, error);
    end
    read(12'h100, value, error);
    if (!error) begin
      fail("no ERROR response at an unmapped address");
    end

    write(12'h010, config_words[0], error);
    write(12'h014, config_words[1], error);
    write(12'h018, config_words[2], error);

    // START gets ERROR until the first status copy has crossed
    tries = 0;
    do begin
      write(12'h004, 32'd1, error);
      tries++;
    end while (error && tries < 50);
    if (error) begin
      fail("START refused 50 times");
    end
    link_enabled = 1'b1;

    // STATUS until done and not busy
    tries = 0;
    do begin
      repeat (20) @(negedge fabric_clk);
      read(12'h008, value, error);
      tries++;
    end while (value[1:0] !== 2'b10 && tries < 2000);
    if (value[1:0] !== 2'b10) begin
      fail($sformatf("job not done, STATUS %h", value));
    end
    read(12'h01c, value, error);

    repeat (20) @(negedge core_clk);
    if (link_beat != SITE_BEATS) begin
      fail($sformatf("%0d of %0d link beats taken", link_beat, SITE_BEATS));
    end
    if (inverse_beats != INVERSE_BEATS) begin
      fail($sformatf("%0d of %0d inverse beats seen", inverse_beats, INVERSE_BEATS));
    end
    if (checked_core < 100 || checked_fabric < 50) begin
      fail($sformatf("only %0d core and %0d fabric edges checked", checked_core, checked_fabric));
    end
    for (int signal = 0; signal < WATCHED; signal++) begin
      if (unknown_count[signal] != 0) begin
        $display("RESET FAIL %s unknown at %0d checks, first at %0.3f ns", WATCHED_NAMES[signal],
                 unknown_count[signal], unknown_first[signal]);
      end
    end
    if (errors != 0) begin
      $fatal(1, "RESET FAIL %0d errors", errors);
    end
    $display("%0d core and %0d fabric edges checked, %0d inverse beats", checked_core, checked_fabric,
             inverse_beats);
    $display("RESET PASS");
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "RESET FAIL watchdog, %0d errors", errors);
  end

endmodule
