`timescale 1ns/1ps

module nunki_clv_tb;

  localparam int LINK_BEATS = 252;
  localparam int INVERSE_BEATS = 21;
  localparam int MAX_SITES = 12;
  localparam logic [127:0] EMPTY = {4{32'hDEC0ADDE}};

  // core_clk runs at the period of +period_ns, 1.111 ns when it is absent, and rises half a period after time zero
  // (rounded up to the picosecond) and then once a period; fabric_clk runs at 2.222 ns and rises at 317 ps + n 2222 ps.
  // Every edge that a run waits for is counted in cycles of one of the two clocks, and every delay after an edge is a
  // fraction of that clock's period.
  localparam real DEFAULT_CORE_PERIOD_NS = 1.111;
  localparam realtime FABRIC_FIRST_EDGE = 0.317;
  localparam realtime FABRIC_PERIOD = 2.222;
  // AHB transfers are posted at a falling fabric edge, one and a half periods before the rising edge that samples them
  localparam realtime FABRIC_POST_LEAD = 1.5 * FABRIC_PERIOD;
  // resets in the fabric's cycle fall 27% of its period (0.6 ns) after a rising edge
  localparam realtime FABRIC_RESET_PHASE = 0.27 * FABRIC_PERIOD;
  // the minimum length of either reset at its pin (interface)
  localparam realtime RESET_LENGTH = 20.0;
  // fabric edges after fabric_rst_n rises at which a transfer still gets ERROR (interface, AHB-Lite)
  localparam int RELEASE_EDGES = 6;

  localparam logic [11:0] REG_CONFIG = 12'h000;
  localparam logic [11:0] REG_START = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_COEFF = 12'h010;
  localparam logic [11:0] REG_DIAG = 12'h014;
  localparam logic [11:0] REG_EXTENTS = 12'h018;
  localparam logic [11:0] REG_SITES_DONE = 12'h01C;
  localparam logic [11:0] REG_LINK_READ0 = 12'h020;
  localparam logic [11:0] REG_LINK_READ1 = 12'h024;
  localparam logic [11:0] REG_PIVOT0 = 12'h028;

  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_DONE = 32'h2;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h4;
  localparam logic [31:0] STATUS_PENDING = 32'h8;
  localparam logic [31:0] ERROR_FRAME = 32'h1;
  localparam logic [31:0] ERROR_CONFIG = 32'h2;
  localparam logic [31:0] ERROR_BUSY = 32'h4;

  localparam int PIVOT_LAST_ROW = 9;

  // the specification's site time: 5,000 cycles at two multipliers, 2,500 at four, and at most 10,200 cycles a site
  // times multipliers at any count
  localparam int SITE_CYCLE_LIMIT = 5000;
  localparam int SITE_CYCLE_LIMIT_M4 = 2500;
  localparam int SITE_MULTIPLIER_CYCLE_LIMIT = 10200;

  // clocks and resets
  realtime core_period;
  int unsigned core_period_ps;
  int unsigned core_first_edge_ps;
  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;
  logic test_mode;

  // the core period, read before the first edge; the runs assume a core clock at least one and a half times as fast
  // as the fabric's, as the crossings' timing does
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = DEFAULT_CORE_PERIOD_NS;
    core_period_ps = int'($floor(period_ns * 1000.0 + 0.5));
    core_first_edge_ps = (core_period_ps + 1) / 2;
    core_period = core_period_ps / 1000.0;
    if (core_period_ps < 500 || 1.5 * core_period > FABRIC_PERIOD) begin
      $display("BENCH FAIL core period %.3f ns outside 0.500 to %.3f ns", core_period, FABRIC_PERIOD / 1.5);
      $fatal(1, "core period %.3f ns", core_period);
    end
  end

  initial begin
    core_clk = 1'b0;
    #0;
    forever begin
      #(core_first_edge_ps / 1000.0) core_clk = 1'b1;
      #((core_period_ps - core_first_edge_ps) / 1000.0) core_clk = 1'b0;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    #(FABRIC_FIRST_EDGE);
    forever begin
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD / 2.0) fabric_clk = 1'b0;
      #(FABRIC_PERIOD / 2.0);
    end
  end

  // ports
  logic [127:0] link_tdata;
  logic link_tvalid;
  logic link_tlast;
  logic link_tuser;
  logic link_tready;
  logic [127:0] inv_tdata;
  logic inv_tvalid;
  logic inv_tlast;
  logic inv_tready;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [8:0] scan_out;

  // run selection
  string test_name;
  int unsigned seed;
  int run_index;
  event run_begin;
  realtime watchdog_ns;

  // reset and port state seen by the checks
  longint unsigned core_cycle;
  int unsigned core_reset_edges;
  int unsigned fabric_reset_edges;
  logic core_closing;
  logic fabric_known;
  logic core_known;
  logic link_open;
  logic edge_check;
  logic withdraw_allowed;
  int unsigned window_beats;
  int unsigned window_inverse_beats;
  int unsigned job_ends_seen;
  realtime last_fall;

  nunki_clv dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .link_tdata(link_tdata),
    .link_tvalid(link_tvalid),
    .link_tlast(link_tlast),
    .link_tuser(link_tuser),
    .link_tready(link_tready),
    .inv_tdata(inv_tdata),
    .inv_tvalid(inv_tvalid),
    .inv_tlast(inv_tlast),
    .inv_tready(inv_tready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  nunki_link_source source (
    .clk(core_clk),
    .core_rst_n(core_rst_n),
    .link_tdata(link_tdata),
    .link_tvalid(link_tvalid),
    .link_tlast(link_tlast),
    .link_tuser(link_tuser),
    .link_tready(link_tready)
  );

  nunki_inv_sink sink (
    .clk(core_clk),
    .inv_tdata(inv_tdata),
    .inv_tvalid(inv_tvalid),
    .inv_tlast(inv_tlast),
    .inv_tready(inv_tready),
    .armed(core_known),
    .withdraw_allowed(withdraw_allowed)
  );

  nunki_ahb_master ahb (
    .clk(fabric_clk),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp)
  );

  task automatic fail(input string text);
    $display("BENCH FAIL %s", text);
    $fatal(1, "%s", text);
  endtask

  initial begin
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    test_mode = 1'b0;
    core_cycle = 0;
    core_reset_edges = 0;
    fabric_reset_edges = 0;
    core_closing = 1'b1;
    fabric_known = 1'b0;
    core_known = 1'b0;
    link_open = 1'b0;
    edge_check = 1'b0;
    window_beats = 0;
    window_inverse_beats = 0;
    job_ends_seen = 0;
    last_fall = 0.0;
  end

  // an offered inverse beat may be withdrawn only where the reset closes the port
  assign withdraw_allowed = core_closing && core_reset_edges == 3;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_closing)
      core_reset_edges <= core_reset_edges + 1;
  end

  always @(posedge fabric_clk)
    fabric_reset_edges <= fabric_reset_edges + 1;

  // ports close at the first edge after the synchronized reset rises, the third after core_rst_n falls
  always @(posedge core_clk) begin
    if (core_closing && core_reset_edges >= 3) begin
      core_known <= 1'b1;
      if (link_tready !== 1'b0)
        fail($sformatf("link_tready is %b at edge %0d after core_rst_n fell", link_tready, core_reset_edges + 1));
      if (inv_tvalid !== 1'b0)
        fail($sformatf("inv_tvalid is %b at edge %0d after core_rst_n fell", inv_tvalid, core_reset_edges + 1));
    end else if (core_closing) begin
      if (link_tvalid && link_tready === 1'b1)
        window_beats = window_beats + 1;
      if (inv_tvalid === 1'b1 && inv_tready)
        window_inverse_beats = window_inverse_beats + 1;
    end
    if (core_known) begin
      if ($isunknown(link_tready) || $isunknown(inv_tvalid))
        fail($sformatf("link_tready %b or inv_tvalid %b unknown after reset", link_tready, inv_tvalid));
      if (link_tready === 1'b1 && !link_open && !(core_closing && core_reset_edges < 3))
        fail($sformatf("link_tready high at cycle %0d while no job can take a beat", core_cycle));
    end
  end

  always @(posedge fabric_clk) begin
    if (fabric_reset_edges >= 3)
      fabric_known <= 1'b1;
    if (fabric_known && ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)))
      fail($sformatf("ahb_hreadyout %b or ahb_hresp %b unknown after reset", ahb_hreadyout, ahb_hresp));
  end

  // once the job's last beat is taken the port stays closed
  always @(source.job_ends) begin
    if (source.job_ends != job_ends_seen) begin
      job_ends_seen = source.job_ends;
      link_open = 1'b0;
    end
  end

  // port outputs change only at rising core edges
  always @(link_tready or inv_tvalid) begin
    realtime now;
    longint time_ps;
    now = $realtime;
    time_ps = longint'(now * 1000.0);
    if (edge_check && (time_ps - core_first_edge_ps) % core_period_ps != 0)
      fail($sformatf("link_tready or inv_tvalid changed at %0d ps, between core_clk edges", time_ps));
  end

  // test data
  logic [127:0] case_links [0:MAX_SITES*LINK_BEATS-1];
  logic [127:0] case_expect [0:MAX_SITES*INVERSE_BEATS-1];
  logic [31:0] case_config [0:3];
  int unsigned case_sites;
  logic [31:0] case_coeff;
  logic [31:0] case_diag;
  logic [31:0] case_extents;

  task automatic need_file(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(descriptor);
  endtask

  task automatic load_case(input string name);
    string prefix;
    int unsigned product;
    prefix = {"tests/cases/", name};
    need_file({prefix, "_links.hex"});
    need_file({prefix, "_expect.hex"});
    need_file({prefix, "_config.hex"});
    for (int index = 0; index < MAX_SITES * LINK_BEATS; index++)
      case_links[index] = EMPTY;
    for (int index = 0; index < MAX_SITES * INVERSE_BEATS; index++)
      case_expect[index] = EMPTY;
    for (int index = 0; index < 4; index++)
      case_config[index] = 32'hDEC0ADDE;
    $readmemh({prefix, "_links.hex"}, case_links);
    $readmemh({prefix, "_expect.hex"}, case_expect);
    $readmemh({prefix, "_config.hex"}, case_config);

    case_coeff = case_config[0];
    case_diag = case_config[1];
    case_extents = case_config[2];
    case_sites = case_config[3];
    product = case_extents[7:0] * case_extents[15:8] * case_extents[23:16] * case_extents[31:24];
    if (case_sites == 0 || case_sites > MAX_SITES || product != case_sites)
      fail($sformatf("case %s: %0d sites with extents %h", name, case_sites, case_extents));
    if (case_links[case_sites * LINK_BEATS - 1] === EMPTY || case_expect[case_sites * INVERSE_BEATS - 1] === EMPTY)
      fail($sformatf("case %s: data files shorter than %0d sites", name, case_sites));
    if (case_sites < MAX_SITES &&
        (case_links[case_sites * LINK_BEATS] !== EMPTY || case_expect[case_sites * INVERSE_BEATS] !== EMPTY))
      fail($sformatf("case %s: data files longer than %0d sites", name, case_sites));
  endtask

  function automatic logic [31:0] line_extents(input int unsigned sites);
    return {8'd1, 8'd1, 8'd1, sites[7:0]};
  endfunction

  localparam logic [1:0] CHECK_NONE = 2'd0;
  localparam logic [1:0] CHECK_OKAY = 2'd1;
  localparam logic [1:0] CHECK_ERROR = 2'd2;

  // AHB transfer, posted after a falling fabric edge so that its address phase is sampled at the second rising edge;
  // the master judges the response
  task automatic ahb_do(input logic write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size,
                        input logic [1:0] check, input logic [31:0] expected, input logic [31:0] mask, input string label,
                        output logic [31:0] read_data, output logic error);
    int unsigned tag;
    realtime address_time;
    @(negedge fabric_clk);
    ahb.post(write, address, data, size, check, expected, mask, label, tag);
    ahb.collect(tag, read_data, error, address_time);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input string label);
    logic [31:0] read_data;
    logic error;
    ahb_do(1'b1, address, data, 3'd2, CHECK_OKAY, 32'd0, 32'd0, label, read_data, error);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb_do(1'b0, address, 32'd0, 3'd2, CHECK_OKAY, 32'd0, 32'd0, "register read", data, error);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string label);
    logic [31:0] read_data;
    logic error;
    ahb_do(1'b0, address, 32'd0, 3'd2, CHECK_OKAY, expected, 32'hFFFFFFFF, label, read_data, error);
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size, input string label);
    logic [31:0] read_data;
    logic error;
    ahb_do(write, address, 32'hFFFFFFFF, size, CHECK_ERROR, 32'd0, 32'd0, label, read_data, error);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int unsigned polls, input string label,
                             output logic [31:0] status);
    for (int poll = 0; poll < polls; poll++) begin
      reg_read(REG_STATUS, status);
      if ((status & mask) == value)
        return;
      repeat (4) @(posedge fabric_clk);
    end
    fail($sformatf("%s: STATUS reads %h, waited for %h under mask %h", label, status, value, mask));
  endtask

  task automatic wait_fabric(input int unsigned cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  task automatic wait_core(input int unsigned cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // queue the links of one job, sites first to first + count - 1 of the loaded case, less the first skip beats
  task automatic queue_links(input int unsigned first, input int unsigned count, input int unsigned skip);
    for (int unsigned site = 0; site < count; site++) begin
      for (int unsigned beat = 0; beat < LINK_BEATS; beat++) begin
        if (site * LINK_BEATS + beat >= skip)
          source.push(case_links[(first + site) * LINK_BEATS + beat], beat == LINK_BEATS - 1, site == 0 && beat == 0,
                      site == count - 1 && beat == LINK_BEATS - 1);
      end
    end
  endtask

  // beats of the loaded case that belong to no job
  task automatic queue_stale(input int unsigned first_beat, input int unsigned count);
    for (int unsigned beat = first_beat; beat < first_beat + count; beat++)
      source.push(case_links[beat], beat % LINK_BEATS == LINK_BEATS - 1, 1'b0, 1'b0);
  endtask

  task automatic queue_expect(input int unsigned first, input int unsigned count);
    sink.restart(first);
    for (int unsigned beat = first * INVERSE_BEATS; beat < (first + count) * INVERSE_BEATS; beat++)
      sink.push(case_expect[beat]);
  endtask

  task automatic configure(input logic [31:0] extents);
    reg_write(REG_COEFF, case_coeff, "configure");
    reg_write(REG_DIAG, case_diag, "configure");
    reg_write(REG_EXTENTS, extents, "configure");
  endtask

  task automatic job_opened();
    link_open = 1'b1;
    core_closing = 1'b0;
  endtask

  task automatic start_job();
    reg_write(REG_START, 32'd1, "start");
    job_opened();
  endtask

  task automatic finish_job(input int unsigned sites, input logic [31:0] error_bits, input string label);
    logic [31:0] status;
    longint unsigned limit;
    limit = core_cycle + longint'(sites) * 2 * SITE_CYCLE_LIMIT + 20000;
    while (sink.outstanding() > 0) begin
      @(posedge core_clk);
      if (core_cycle > limit)
        fail($sformatf("%s: %0d of the job's inverse beats never came", label, sink.outstanding()));
    end
    if (sink.errors != 0)
      fail($sformatf("%s: %0d inverse beats differ from the model", label, sink.errors));
    wait_status(STATUS_BUSY | STATUS_DONE, STATUS_DONE, 50, label, status);
    if (status !== STATUS_DONE)
      fail($sformatf("%s: STATUS reads %h after the job, expected %h", label, status, STATUS_DONE));
    reg_expect(REG_SITES_DONE, sites, label);
    reg_expect(REG_ERROR, error_bits, label);
  endtask

  // one job of the loaded case
  task automatic run_job(input int unsigned count, input logic [31:0] extents, input string label);
    queue_links(0, count, 0);
    queue_expect(0, count);
    configure(extents);
    start_job();
    finish_job(count, 32'd0, label);
  endtask

  // monitors
  logic [31:0] monitor_link [0:1];
  logic [31:0] monitor_pivot [0:5];
  int unsigned link_worst;
  int unsigned pivot_worst;

  logic [31:0] num_mult;
  int unsigned link_planned;
  int unsigned pivot_planned;

  task automatic check_config_register();
    logic [31:0] value;
    reg_read(REG_CONFIG, value);
    num_mult = value[7:0];
    link_planned = value[15:8];
    pivot_planned = value[23:16];
    if (value[31:8] != 24'h4E0E04 || !(num_mult inside {2, 4, 6}))
      fail($sformatf("CONFIG reads %h", value));
  endtask

  // bank 1 serves only jobs of five sites or more; no wait can enter either loop, so the monitors read the planned
  // latencies of CONFIG, and the last row ends at edge 9
  task automatic read_monitors();
    check_config_register();
    reg_read(REG_LINK_READ0, monitor_link[0]);
    reg_read(REG_LINK_READ1, monitor_link[1]);
    for (int row = 0; row < 6; row++)
      reg_read(REG_PIVOT0 + 12'(4 * row), monitor_pivot[row]);
    link_worst = monitor_link[0] > monitor_link[1] ? monitor_link[0] : monitor_link[1];
    pivot_worst = 0;
    for (int row = 0; row < 6; row++)
      if (monitor_pivot[row] > pivot_worst)
        pivot_worst = monitor_pivot[row];
  endtask

  task automatic check_monitors(input logic bank1_used, input string label);
    read_monitors();
    if (monitor_link[0] != link_planned)
      fail($sformatf("%s: LINK_READ0 reads %0d, expected %0d", label, monitor_link[0], link_planned));
    if (monitor_link[1] != (bank1_used ? link_planned : 0))
      fail($sformatf("%s: LINK_READ1 reads %0d, expected %0d", label, monitor_link[1], bank1_used ? link_planned : 0));
    for (int row = 0; row < 6; row++)
      if (monitor_pivot[row] != (row == 5 ? PIVOT_LAST_ROW : pivot_planned))
        fail($sformatf("%s: PIVOT%0d reads %0d, expected %0d", label, row, monitor_pivot[row],
                       row == 5 ? PIVOT_LAST_ROW : pivot_planned));
  endtask

  // resets
  task automatic core_reset_pin_low();
    core_rst_n = 1'b0;
    last_fall = $realtime;
    core_reset_edges = 0;
    core_closing = 1'b1;
    link_open = 1'b0;
    window_beats = 0;
    window_inverse_beats = 0;
  endtask

  task automatic fabric_reset_pin_low();
    fabric_rst_n = 1'b0;
    fabric_reset_edges = 0;
  endtask

  // minimum-length core reset, falling a fraction of the core period after a rising core edge
  task automatic core_reset_pulse(input real fraction);
    @(posedge core_clk);
    #(fraction * core_period);
    core_reset_pin_low();
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
  endtask

  // after a core reset the source still offers what it had, and the outputs of the abandoned job are dropped
  task automatic abandon_job(input int unsigned stale);
    while (core_reset_edges < 4)
      @(posedge core_clk);
    sink.flush();
    source.keep(stale);
  endtask

  // the source restarts the whole job behind the beat that it still offers, which the next job's search discards
  // even when it is the job's first
  task automatic requeue_after_core_reset();
    source.restart();
    queue_expect(0, 1);
    queue_links(0, 1, 0);
  endtask

  // a write sampled at the first rising fabric edge after a reset pin, low for the minimum length, rises
  task automatic access_after_rise(input logic [11:0] address, input logic [1:0] check, input string label);
    realtime rise;
    realtime edge_time;
    realtime now;
    int unsigned tag;
    logic [31:0] read_data;
    logic error;
    realtime address_time;

    now = $realtime;
    rise = last_fall + RESET_LENGTH;
    edge_time = FABRIC_FIRST_EDGE + FABRIC_PERIOD * $ceil((rise - FABRIC_FIRST_EDGE) / FABRIC_PERIOD + 0.0001);
    if (edge_time - FABRIC_POST_LEAD < now)
      fail($sformatf("%s: bench too late to post the access", label));
    #(edge_time - FABRIC_POST_LEAD - now);
    ahb.post(1'b1, address, 32'd1, 3'd2, check, 32'd0, 32'd0, label, tag);
    ahb.collect(tag, read_data, error, address_time);
    if (address_time < edge_time - 0.01 || address_time > edge_time + 0.01)
      fail($sformatf("%s: sampled at %.3f ns, not at %.3f ns", label, address_time, edge_time));
  endtask

  // START until the core half of the start crossing has left reset; answered is the end of the taken one's data
  // phase, and refused the count of ERROR responses before it
  task automatic start_until_answered(input string label, output realtime answered, output int refused);
    int unsigned tag;
    logic [31:0] read_data;
    logic error;
    realtime address_time;
    for (refused = 0; refused < 40; refused++) begin
      @(negedge fabric_clk);
      ahb.post(1'b1, REG_START, 32'd1, 3'd2, CHECK_NONE, 32'd0, 32'd0, label, tag);
      ahb.collect(tag, read_data, error, address_time);
      if (!error) begin
        job_opened();
        answered = address_time + FABRIC_PERIOD;
        return;
      end
    end
    fail($sformatf("%s: START still refused after 40 attempts", label));
  endtask

  task automatic start_until_taken(input string label);
    realtime answered;
    int refused;
    start_until_answered(label, answered, refused);
  endtask

  // minimum-length reset falling 0.6 ns (27% of the fabric period) after a rising fabric edge P and rising as long
  // after edge P + 9, so that the first rising edge after it is k = P + 10; a read at P + 5 meets the synchronized
  // reset, the given access is sampled at k + offset
  task automatic reset_with_access(input logic core, input logic fabric, input int offset, input logic write,
                                   input logic [11:0] address, input logic [31:0] data, input logic [1:0] check,
                                   input string label, output logic [31:0] read_data);
    int unsigned tag;
    logic error;
    realtime address_time;
    realtime first_edge;

    @(posedge fabric_clk);
    first_edge = $realtime;
    first_edge = first_edge + 10 * FABRIC_PERIOD;
    #(FABRIC_RESET_PHASE);
    if (core)
      core_reset_pin_low();
    if (fabric)
      fabric_reset_pin_low();
    fork
      begin
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
      end
      begin
        wait_fabric(3);
        if (fabric)
          expect_error(1'b0, REG_CONFIG, 3'd2, {label, ", during the reset"});
        else
          wait_fabric(4);
        repeat (offset + 1) @(posedge fabric_clk);
        @(negedge fabric_clk);
        ahb.post(write, address, data, 3'd2, check, 32'd0, 32'd0, label, tag);
        ahb.collect(tag, read_data, error, address_time);
      end
    join
    if (address_time < first_edge + FABRIC_PERIOD * offset - 0.01 ||
        address_time > first_edge + FABRIC_PERIOD * offset + 0.01)
      fail($sformatf("%s: access sampled at %.3f ns, not %0d edges after %.3f ns", label, address_time, offset, first_edge));
    if (fabric && offset < RELEASE_EDGES)
      repeat (RELEASE_EDGES - offset) @(posedge fabric_clk);
  endtask

  // a write in a release cycle (ERROR), then a write and a read in the first cycle after it, each with its own reset
  task automatic fabric_release_sweep(input string label, input int release_offset);
    logic [31:0] data;
    reset_with_access(1'b0, 1'b1, release_offset, 1'b1, REG_DIAG, 32'h40400000, CHECK_ERROR, {label, ", write in release"}, data);
    reg_expect(REG_DIAG, 32'd0, {label, ", refused write"});
    reset_with_access(1'b0, 1'b1, RELEASE_EDGES, 1'b1, REG_DIAG, 32'h40400000, CHECK_OKAY, {label, ", write after release"}, data);
    reg_expect(REG_DIAG, 32'h40400000, {label, ", write after release"});
    reset_with_access(1'b0, 1'b1, RELEASE_EDGES, 1'b0, REG_CONFIG, 32'd0, CHECK_OKAY, {label, ", read after release"}, data);
    if (data[31:24] != 8'h4E)
      fail($sformatf("%s: CONFIG read in the first cycle after release gives %h", label, data));
  endtask

  // runs

  function automatic int unsigned site_cycle_limit(input int unsigned multipliers);
    return multipliers == 4 ? SITE_CYCLE_LIMIT_M4 : SITE_CYCLE_LIMIT;
  endfunction

  task automatic run_workload();
    longint unsigned first_end;
    longint unsigned last_end;
    int unsigned cycles_per_site;

    load_case("w12");
    check_config_register();
    run_job(case_sites, case_extents, "workload");
    read_monitors();

    // steady state, from the last beat of site 3 with the pipeline full to that of the last site
    first_end = sink.site_end_cycle[3];
    last_end = sink.site_end_cycle[case_sites - 1];
    cycles_per_site = int'((last_end - first_end + (case_sites - 4) / 2) / (case_sites - 4));
    $display("FIGURE cycles_per_site %0d", cycles_per_site);
    $display("FIGURE multipliers %0d", num_mult);
    $display("FIGURE link_read_cycles %0d", link_worst);
    $display("FIGURE link_read_cycles_bank0 %0d", monitor_link[0]);
    $display("FIGURE link_read_cycles_bank1 %0d", monitor_link[1]);
    $display("FIGURE pivot_loop_cycles %0d", pivot_worst);
    for (int row = 0; row < 6; row++)
      $display("FIGURE pivot_loop_cycles_row%0d %0d", row, monitor_pivot[row]);
    $display("FIGURE steady_from_ns %0d", int'(sink.site_end_time[3]));
    $display("FIGURE steady_to_ns %0d", int'(sink.site_end_time[case_sites - 1]));
    check_monitors(1'b1, "workload");
    if (cycles_per_site > site_cycle_limit(num_mult))
      fail($sformatf("workload: %0d cycles a site, above the specification's limit of %0d at %0d multipliers",
                     cycles_per_site, site_cycle_limit(num_mult), num_mult));
    if (cycles_per_site * num_mult > SITE_MULTIPLIER_CYCLE_LIMIT)
      fail($sformatf("workload: %0d cycles a site at %0d multipliers, above the specification's %0d multiplier-cycles",
                     cycles_per_site, num_mult, SITE_MULTIPLIER_CYCLE_LIMIT));
  endtask

  task automatic run_stalls();
    logic [31:0] sites_done;
    logic [31:0] previous;
    logic [31:0] status;
    load_case("stall8");
    source.seed(seed);
    sink.seed(seed);
    source.gap_percent = 30;
    source.burst_permille = 4;
    sink.ready_percent = 55;
    sink.burst_permille = 20;
    queue_links(0, case_sites, 0);
    queue_expect(0, case_sites);
    configure(case_extents);
    start_job();

    // the finished-site count follows the stream, a few cycles late at most
    previous = 0;
    while (sink.outstanding() > INVERSE_BEATS) begin
      wait_fabric(97);
      reg_read(REG_SITES_DONE, sites_done);
      if (sites_done < previous || sites_done > sink.sites || sites_done + 1 < sink.sites)
        fail($sformatf("stalls: SITES_DONE reads %0d after %0d, with %0d sites received", sites_done, previous, sink.sites));
      previous = sites_done;
      reg_read(REG_STATUS, status);
      if (status != STATUS_BUSY)
        fail($sformatf("stalls: STATUS reads %h during the job", status));
    end
    finish_job(case_sites, 32'd0, "stalls");
  endtask

  task automatic run_short();
    string names [0:2];
    names[0] = "s1";
    names[1] = "s5";
    names[2] = "s1";

    // each job's first beat waits behind the last one, so a port left open after a job would take it
    load_case(names[0]);
    queue_links(0, case_sites, 0);
    for (int job = 0; job < 3; job++) begin
      load_case(names[job]);
      queue_expect(0, case_sites);
      configure(case_extents);
      start_job();
      if (job < 2) begin
        load_case(names[job + 1]);
        queue_links(0, case_sites, 0);
        load_case(names[job]);
      end
      finish_job(case_sites, 32'd0, {"short, ", names[job]});
      check_monitors(case_sites > 4, {"short, ", names[job]});
      reg_expect(REG_STATUS, STATUS_DONE, {"short, after ", names[job]});
      reg_expect(REG_COEFF, case_coeff, {"short, after ", names[job]});
    end

    // a leaf sum of -0 and +0 whose sign reaches the inverse
    load_case("zeros");
    run_job(case_sites, case_extents, "short, zeros");
  endtask

  task automatic run_regs();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] pattern;
    logic [11:0] address;
    int unsigned tags [0:5];
    logic [31:0] results [0:5];
    logic errors [0:5];
    realtime times [0:5];

    // reset values, then write-read patterns
    check_config_register();
    for (int index = 2; index < 16; index++)
      reg_expect(12'(4 * index), 32'd0, "reset value");
    reg_read(REG_START, data);
    for (int index = 0; index < 4; index++) begin
      pattern = {index[1] ? 16'h5A5A : 16'hA5A5, index[0] ? 16'hFFFF : 16'h0000};
      reg_write(REG_COEFF, pattern, "pattern");
      reg_write(REG_DIAG, ~pattern, "pattern");
      reg_write(REG_EXTENTS, {pattern[15:0], pattern[31:16]}, "pattern");
      reg_expect(REG_COEFF, pattern, "COEFF pattern");
      reg_expect(REG_DIAG, ~pattern, "DIAG pattern");
      reg_expect(REG_EXTENTS, {pattern[15:0], pattern[31:16]}, "EXTENTS pattern");
    end

    // writes to read-only registers change nothing
    for (int index = 0; index < 16; index++) begin
      address = 12'(4 * index);
      if (!(address inside {REG_START, REG_ERROR, REG_COEFF, REG_DIAG, REG_EXTENTS}))
        reg_write(address, 32'hFFFFFFFF, "write to a read-only register");
    end
    check_config_register();
    for (int index = 2; index < 16; index++) begin
      address = 12'(4 * index);
      if (!(address inside {REG_COEFF, REG_DIAG, REG_EXTENTS}))
        reg_expect(address, 32'd0, "read-only register after a write");
    end

    // unmapped addresses and sizes other than 32 bits get ERROR and change nothing
    reg_write(REG_COEFF, 32'h3F800000, "setup");
    for (int index = 0; index < 6; index++) begin
      address = index < 3 ? 12'h040 + 12'(index * 12'h03C) : 12'h7FC + 12'(index * 12'h280);
      expect_error(1'b0, address, 3'd2, "unmapped read");
      expect_error(1'b1, address, 3'd2, "unmapped write");
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(1'b1, REG_COEFF, 3'(size), "write size");
        expect_error(1'b0, REG_CONFIG, 3'(size), "read size");
        expect_error(1'b1, REG_START, 3'(size), "START size");
      end
    end
    // a transfer right behind an ERROR response, withdrawn in its first cycle or held through it
    for (int hold = 0; hold < 2; hold++) begin
      ahb.cancel_on_error = !hold;
      @(negedge fabric_clk);
      ahb.post(1'b0, 12'h080, 32'd0, 3'd2, CHECK_ERROR, 32'd0, 32'd0, "unmapped read, back to back", tags[0]);
      ahb.post(1'b0, REG_COEFF, 32'd0, 3'd2, CHECK_OKAY, 32'h3F800000, 32'hFFFFFFFF, "read behind an ERROR", tags[1]);
      ahb.post(1'b1, REG_DIAG, 32'h12345678, 3'd0, CHECK_ERROR, 32'd0, 32'd0, "byte write, back to back", tags[2]);
      ahb.post(1'b1, REG_DIAG, 32'h40400000, 3'd2, CHECK_OKAY, 32'd0, 32'd0, "write behind an ERROR", tags[3]);
      ahb.post(1'b0, REG_DIAG, 32'd0, 3'd2, CHECK_OKAY, 32'h40400000, 32'hFFFFFFFF, "read back to back", tags[4]);
      for (int index = 0; index < 5; index++)
        ahb.collect(tags[index], results[index], errors[index], times[index]);
      if (hold && times[1] - times[0] > 2.5 * FABRIC_PERIOD)
        fail("a transfer held through an ERROR response was not taken at its end");
    end
    ahb.cancel_on_error = 1'b1;
    reg_expect(REG_COEFF, 32'h3F800000, "after refused transfers");
    reg_expect(REG_STATUS, 32'd0, "after refused transfers");
    reg_expect(REG_ERROR, 32'd0, "after refused transfers");

    // a start with a zero extent sets CONFIG and starts nothing, while the s1 beats wait at the port
    load_case("s1");
    queue_links(0, 1, 0);
    queue_expect(0, 1);
    for (int zero = 0; zero < 5; zero++) begin
      data = 32'h01010101;
      if (zero < 4)
        data[8 * zero +: 8] = 8'd0;
      else
        data = 32'd0;
      configure(data);
      reg_write(REG_START, 32'd1, "start with a zero extent");
      reg_expect(REG_ERROR, ERROR_CONFIG, "start with a zero extent");
      wait_fabric(30);
      reg_expect(REG_STATUS, 32'd0, "start with a zero extent");
      reg_write(REG_ERROR, ERROR_CONFIG, "clear");
      reg_expect(REG_ERROR, 32'd0, "ERROR.CONFIG cleared");
    end

    // START without bit 0 does nothing
    configure(case_extents);
    reg_write(REG_START, 32'hFFFFFFFE, "START without bit 0");
    wait_fabric(30);
    reg_expect(REG_STATUS, 32'd0, "START without bit 0");
    reg_expect(REG_ERROR, 32'd0, "START without bit 0");

    // START, a new coefficient in the next cycle, a second START while the first crosses, then the rest, back to back
    @(negedge fabric_clk);
    ahb.post(1'b1, REG_START, 32'd1, 3'd2, CHECK_OKAY, 32'd0, 32'd0, "back to back", tags[0]);
    ahb.post(1'b1, REG_COEFF, 32'hC0490FDB, 3'd2, CHECK_OKAY, 32'd0, 32'd0, "back to back", tags[1]);
    ahb.post(1'b1, REG_START, 32'd1, 3'd2, CHECK_OKAY, 32'd0, 32'd0, "back to back", tags[2]);
    ahb.post(1'b0, REG_STATUS, 32'd0, 3'd2, CHECK_OKAY, STATUS_PENDING, STATUS_PENDING, "STATUS right after START", tags[3]);
    ahb.post(1'b1, REG_DIAG, 32'h00000000, 3'd2, CHECK_OKAY, 32'd0, 32'd0, "back to back", tags[4]);
    ahb.post(1'b1, REG_EXTENTS, 32'h01010103, 3'd2, CHECK_OKAY, 32'd0, 32'd0, "back to back", tags[5]);
    for (int index = 0; index < 6; index++) begin
      ahb.collect(tags[index], results[index], errors[index], times[index]);
      if (index == 0)
        job_opened();
      if (index > 0 && times[index] - times[index - 1] > 1.5 * FABRIC_PERIOD)
        fail("back-to-back transfers were not taken in consecutive cycles");
    end
    reg_expect(REG_ERROR, ERROR_BUSY, "second START while pending");
    reg_write(REG_ERROR, ERROR_BUSY, "clear");
    wait_status(STATUS_BUSY | STATUS_PENDING | STATUS_DONE, STATUS_BUSY, 50, "job running", status);

    // START while busy
    reg_write(REG_START, 32'd1, "START while busy");
    reg_expect(REG_ERROR, ERROR_BUSY, "START while busy");
    reg_expect(REG_COEFF, 32'hC0490FDB, "COEFF written during the job");
    reg_expect(REG_EXTENTS, 32'h01010103, "EXTENTS written during the job");

    // the job keeps the configuration of its start and ends after one site
    finish_job(1, ERROR_BUSY, "job with its registers rewritten");
    reg_write(REG_ERROR, ERROR_BUSY | ERROR_FRAME, "clear");
    reg_expect(REG_ERROR, 32'd0, "ERROR.BUSY cleared");
    wait_core(300);
    reg_expect(REG_STATUS, STATUS_DONE, "after the job");

    monitors_in_every_cycle();
  endtask

  // reads of one register, one address phase in every fabric cycle, from now until the job's last inverse beat has
  // been taken and a few cycles more
  localparam int READS_IN_FLIGHT = 8;
  logic [31:0] cycle_reads [$];

  task automatic read_in_every_cycle(input logic [11:0] address, input string label);
    int unsigned tags [$];
    int unsigned tag;
    int unsigned extra;
    logic [31:0] data;
    logic error;
    realtime address_time;
    realtime previous;

    cycle_reads.delete();
    extra = READS_IN_FLIGHT;
    @(negedge fabric_clk);
    for (int index = 0; index < READS_IN_FLIGHT; index++) begin
      ahb.post(1'b0, address, 32'd0, 3'd2, CHECK_OKAY, 32'd0, 32'd0, label, tag);
      tags.push_back(tag);
    end
    while (tags.size() > 0) begin
      ahb.collect(tags.pop_front(), data, error, address_time);
      if (cycle_reads.size() > 0 && (address_time - previous < FABRIC_PERIOD - 0.01 ||
                                     address_time - previous > FABRIC_PERIOD + 0.01))
        fail($sformatf("%s: read %0d not in the cycle after the one before it", label, cycle_reads.size()));
      previous = address_time;
      cycle_reads.push_back(data);
      if (sink.outstanding() > 0 || extra > 0) begin
        if (sink.outstanding() == 0)
          extra = extra - 1;
        ahb.post(1'b0, address, 32'd0, 3'd2, CHECK_OKAY, 32'd0, 32'd0, label, tag);
        tags.push_back(tag);
      end
    end
  endtask

  // Each monitor register read in every fabric cycle through a one-site job, one job for each register. A monitor
  // takes a new worst value only when a measurement stops, so a read gives 0 until the first measurement of its bank
  // or row has stopped and the value after the job from then on. A status copy taken while a count still runs shows
  // as any other value, and lasts one copy period, so only reads in every cycle are sure to meet it.
  task automatic monitors_in_every_cycle();
    logic [11:0] address;
    logic [31:0] expected;
    logic [31:0] final_value;
    logic [31:0] status;
    string name;
    string label;
    string runs;
    string running;
    int unsigned count;
    int unsigned zeros;

    check_config_register();
    load_case("s1");
    running = "";
    for (int index = 0; index < 8; index++) begin
      address = REG_LINK_READ0 + 12'(4 * index);
      name = index < 2 ? $sformatf("LINK_READ%0d", index) : $sformatf("PIVOT%0d", index - 2);
      expected = index == 0 ? link_planned : index == 1 ? 0 : index == 7 ? PIVOT_LAST_ROW : pivot_planned;
      queue_links(0, 1, 0);
      queue_expect(0, 1);
      configure(line_extents(1));
      start_job();
      label = {"regs, ", name, " in every cycle"};
      wait_status(STATUS_BUSY | STATUS_PENDING | STATUS_DONE, STATUS_BUSY, 50, label, status);
      read_in_every_cycle(address, label);
      finish_job(1, 32'd0, label);
      reg_read(address, final_value);
      if (final_value != expected)
        fail($sformatf("regs: %s reads %0d after the job, expected %0d", name, final_value, expected));
      if (cycle_reads[cycle_reads.size() - 1] != final_value)
        fail($sformatf("regs: %s reads %0d at the end of the job's reads, %0d after it", name,
                       cycle_reads[cycle_reads.size() - 1], final_value));
      if (cycle_reads[0] != 0)
        fail($sformatf("regs: %s reads %0d in the first read of the job, before any measurement could stop", name,
                       cycle_reads[0]));

      // runs of equal values; zeros, then the final value
      runs = "";
      count = 0;
      zeros = 0;
      for (int read = 0; read < cycle_reads.size(); read++) begin
        count = count + 1;
        if (read == cycle_reads.size() - 1 || cycle_reads[read + 1] != cycle_reads[read]) begin
          runs = {runs, runs == "" ? "" : ", ", $sformatf("%0d (%0d)", cycle_reads[read], count)};
          count = 0;
        end
        if (cycle_reads[read] == 0 && zeros == read)
          zeros = zeros + 1;
      end
      $display("regs: %s in %0d consecutive fabric cycles of a one-site job reads %s", name, cycle_reads.size(), runs);
      foreach (cycle_reads[read])
        if (cycle_reads[read] != (read < zeros ? 0 : final_value)) begin
          running = {running, running == "" ? "" : ", ",
                     $sformatf("%s %0d at read %0d", name, cycle_reads[read], read)};
          break;
        end
    end
    if (running != "")
      fail($sformatf("regs: monitor reads during a job neither 0 nor the value after it: %s", running));
  endtask

  // five sites of a job of 4,100 sites, then a core reset. The fetch count passes 4,099 after the first site, and a
  // count that dropped bit 12 there would end the fetch after site 3.
  task automatic long_job_head();
    logic [31:0] status;
    longint unsigned limit;

    load_case("w12");
    for (int unsigned site = 0; site < 5; site++)
      queue_site(site, 4100);
    queue_expect(0, 5);
    configure({8'd1, 8'd1, 8'd41, 8'd100});
    start_job();
    limit = core_cycle + 5 * 2 * SITE_CYCLE_LIMIT + 20000;
    while (sink.outstanding() > 0) begin
      @(posedge core_clk);
      if (core_cycle > limit)
        fail($sformatf("core_reset: %0d inverse beats of the first five sites of 4,100 never came", sink.outstanding()));
    end
    if (sink.errors != 0)
      fail($sformatf("core_reset: %0d inverse beats of the job of 4,100 sites differ from the model", sink.errors));
    wait_fabric(20);
    reg_expect(REG_SITES_DONE, 32'd5, "core_reset: five sites of 4,100");
    reg_expect(REG_STATUS, STATUS_BUSY, "core_reset: five sites of 4,100");

    core_reset_pulse(0.045);
    abandon_job(0);
    wait_status(STATUS_CORE_RESET | STATUS_BUSY | STATUS_PENDING | STATUS_DONE, 32'd0, 50,
                "core_reset: after the job of 4,100 sites", status);
  endtask

  // The late core resets fall among the pivots of column 1 of the first block's factorization, one in each of
  // LATE_RESETS consecutive cycles. Their moments come from the ports alone: the restarted one-site job before them
  // gives the core cycles from the site's last link beat taken to its first inverse beat offered, and late reset k
  // falls that many cycles, less LATE_RESET_LEAD, plus k, after the last link beat of the same site in a job of its
  // own. After the last link beat every unit of a one-site job runs in core cycles alone, and the factorization and
  // the output stream take the same cycles at every multiplier count, so the moments hold at any core period and
  // multiplier count. Each reset is followed at once by a restart, whose START reaches the factor unit at a cycle set
  // by the fabric clock's phase; the span of cycles moves the restart across the pivot in flight, which it meets in
  // some of the rounds at 1.111 and at 1.000 ns (bench notes). +late_reset_shift=N moves every late reset N cycles
  // later, for the late-reset window check alone, which reads late_round to tell the late resets from the others.
  localparam int LATE_RESET_LEAD = 2360;
  localparam int LATE_RESETS = 20;
  int late_round = -1;
  longint unsigned link_to_inverse_cycles;

  // core cycle at which the job's last link beat is taken, and at which its first inverse beat is offered
  task automatic wait_link_end(output longint unsigned cycle);
    int unsigned ends;
    ends = source.job_ends;
    while (source.job_ends == ends)
      @(posedge core_clk);
    cycle = core_cycle;
  endtask

  task automatic measure_link_to_inverse(input string label);
    longint unsigned link_end;
    wait_link_end(link_end);
    while (inv_tvalid !== 1'b1)
      @(posedge core_clk);
    link_to_inverse_cycles = core_cycle - link_end;
    $display("%s: first inverse beat %0d cycles after the last link beat", label, link_to_inverse_cycles);
  endtask

  // core resets in mid-traffic at several phases of the core cycle, each followed by a restart from site 0
  task automatic run_core_reset();
    real fraction;
    longint unsigned begin_cycle;
    int late_shift;
    longint late_target;
    logic [31:0] status;
    logic [31:0] read_data;
    logic error;

    long_job_head();
    load_case("w12");
    queue_links(0, case_sites, 0);
    queue_expect(0, case_sites);
    configure(case_extents);
    start_job();

    for (int round = 0; round < 5; round++) begin
      // 0.05, 0.30, 0.55, 0.80 and 1.05 ns after an edge at 1.111 ns, the last just before the next edge
      fraction = 0.045 + 0.225 * round;

      // reset while link beats flow, or while an inverse beat waits for inv_tready
      if (round < 3) begin
        wait_core(150 + 170 * round);
        if (!link_tvalid || link_tready !== 1'b1)
          fail($sformatf("core_reset: link port idle before reset %0d", round));
      end else begin
        sink.ready_percent = 40;
        while (sink.beats < 3 + 4 * (round - 3))
          @(posedge core_clk);
        @(posedge core_clk);
        while (!(inv_tvalid === 1'b1 && inv_tready === 1'b0))
          @(posedge core_clk);
      end

      fork
        core_reset_pulse(fraction);
        begin
          // the fabric sees the core in reset, and START in the first fabric cycle after the reset is refused
          @(negedge core_rst_n);
          #(0.375 * RESET_LENGTH);
          reg_read(REG_STATUS, status);
          if ((status & STATUS_CORE_RESET) == 0)
            fail($sformatf("core_reset: STATUS reads %h during the core reset", status));
          access_after_rise(REG_START, CHECK_ERROR, "core_reset: START in the first fabric cycle after the reset");
        end
      join
      $display("core reset %0d, %.2f ns after an edge: %0d link beats and %0d inverse beats taken before the ports closed",
               round, fraction * core_period, window_beats, window_inverse_beats);

      // stale beats of the abandoned job stay in front of the restarted one
      abandon_job(20 + 40 * round);
      sink.ready_percent = 100;
      if (round < 4) begin
        start_until_taken("core_reset");
        queue_links(0, case_sites, 0);
        queue_expect(0, case_sites);
      end
    end

    // counters and monitors cleared, fabric registers kept; stale beats of the old job come first
    reg_write(REG_EXTENTS, line_extents(1), "core_reset");
    wait_fabric(60);
    reg_expect(REG_STATUS, 32'd0, "core_reset: after the reset");
    reg_expect(REG_SITES_DONE, 32'd0, "core_reset: after the reset");
    reg_expect(REG_LINK_READ0, 32'd0, "core_reset: after the reset");
    reg_expect(REG_PIVOT0, 32'd0, "core_reset: after the reset");
    reg_expect(REG_COEFF, case_coeff, "core_reset: fabric registers keep their values");
    reg_expect(REG_DIAG, case_diag, "core_reset: fabric registers keep their values");
    queue_links(0, 1, 0);
    queue_expect(0, 1);
    start_job();
    link_to_inverse_cycles = 0;
    fork
      measure_link_to_inverse("core_reset, restarted job");
    join_none
    finish_job(1, 32'd0, "core_reset, restarted job");
    if (link_to_inverse_cycles <= LATE_RESET_LEAD)
      fail($sformatf("core_reset: first inverse beat %0d cycles after the last link beat, no later than the late reset's lead of %0d",
                     link_to_inverse_cycles, LATE_RESET_LEAD));

    // resets late in the factorization, each with a restart at once, so that the new job's configuration meets the
    // pivots of the abandoned site, whose unit the reset must have stopped
    check_config_register();
    if (!$value$plusargs("late_reset_shift=%d", late_shift))
      late_shift = 0;
    for (int late = 0; late < LATE_RESETS; late++) begin
      queue_links(0, 1, 0);
      queue_expect(0, 1);
      start_job();
      wait_link_end(begin_cycle);
      late_target = longint'(begin_cycle + link_to_inverse_cycles) - LATE_RESET_LEAD + late + late_shift;
      while (longint'(core_cycle) < late_target)
        @(posedge core_clk);
      $display("core_reset: late reset %0d, %0d cycles after the last link beat", late, core_cycle - begin_cycle + 1);
      late_round = late;
      core_reset_pulse(0.27);
      late_round = -1;
      abandon_job(0);
      start_until_taken("core_reset, late reset");
      queue_links(0, 1, 0);
      queue_expect(0, 1);
      finish_job(1, 32'd0, $sformatf("core_reset, job after late reset %0d", late));
      check_monitors(1'b0, $sformatf("core_reset, job after late reset %0d", late));
    end

    held_beat_across_reset();
  endtask

  // the core reset of the held beat falls 174 ps (7.83% of the fabric period) after START has been answered, before
  // the start has crossed and opened the port
  localparam real HELD_RESET_PHASE = 0.0783;

  // Beat 0 of job A, with link_tuser, waits at the port when a core reset falls right after A's START has been
  // answered, and the source keeps it offered through the reset. Told to restart, the source queues job N, another
  // case with another COEFF and DIAG, behind it. The next job's search must discard the held beat whatever its
  // link_tuser, so that N computes on its own beats without FRAME. Then a reset with no beat on offer, after which
  // the restarted source offers the next job's beat 0 at the fifth core edge after the release, which must be taken
  // as the job's first.
  task automatic held_beat_across_reset();
    int unsigned tag;
    int unsigned accepted;
    int unsigned edges;
    int refused;
    int unsigned tags [0:1];
    logic [31:0] read_data;
    logic error;
    realtime address_time;
    realtime answered;
    realtime rise;

    load_case("w12");
    queue_links(0, 1, 0);
    configure(line_extents(1));
    while (!(link_tvalid === 1'b1 && link_tuser === 1'b1 && link_tready === 1'b0))
      @(posedge core_clk);
    accepted = source.accepted;
    @(negedge fabric_clk);
    ahb.post(1'b1, REG_START, 32'd1, 3'd2, CHECK_OKAY, 32'd0, 32'd0, "core_reset, START of job A", tag);
    ahb.collect(tag, read_data, error, address_time);
    job_opened();
    answered = address_time + FABRIC_PERIOD;
    if (answered + HELD_RESET_PHASE * FABRIC_PERIOD < $realtime)
      fail("core_reset: bench too late for the reset after the START of job A");
    #(answered + HELD_RESET_PHASE * FABRIC_PERIOD - $realtime);
    core_reset_pin_low();
    rise = $realtime + RESET_LENGTH;
    fork
      begin
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
      end
      begin
        // job N, COEFF and DIAG written during the reset, START refused at the first fabric edge after it
        abandon_job(0);
        source.restart();
        load_case("s1");
        queue_links(0, 1, 0);
        queue_expect(0, 1);
        @(negedge fabric_clk);
        ahb.post(1'b1, REG_COEFF, case_coeff, 3'd2, CHECK_OKAY, 32'd0, 32'd0, "core_reset, job N", tags[0]);
        ahb.post(1'b1, REG_DIAG, case_diag, 3'd2, CHECK_OKAY, 32'd0, 32'd0, "core_reset, job N", tags[1]);
        for (int index = 0; index < 2; index++)
          ahb.collect(tags[index], read_data, error, address_time);
        access_after_rise(REG_START, CHECK_ERROR, "core_reset: START in the first fabric cycle after the held beat");
      end
    join
    if (source.accepted != accepted)
      fail($sformatf("core_reset: %0d link beats taken between the START of job A and its reset, so no beat was held",
                     source.accepted - accepted));
    if (!(link_tvalid === 1'b1 && link_tuser === 1'b1))
      fail("core_reset: beat 0 of job A no longer offered after the reset");
    start_until_answered("core_reset, job N behind the held beat", answered, refused);
    $display("core_reset: beat 0 of job A held, reset %.3f ns after its START; START of job N taken %.1f ns after release, %0d ERROR before",
             HELD_RESET_PHASE * FABRIC_PERIOD, answered - rise, refused + 1);
    finish_job(1, 32'd0, "core_reset, job N behind the held beat");
    check_monitors(1'b0, "core_reset, job N behind the held beat");

    // nothing on offer through the reset: the next job's beat 0, first offered at the fifth edge after the release,
    // is new
    load_case("s5");
    configure(line_extents(1));
    if (link_tvalid !== 1'b0)
      fail("core_reset: a link beat still offered after job N");
    fork
      core_reset_pulse(0.27);
      begin
        @(negedge core_rst_n);
        abandon_job(0);
        source.restart();
        queue_links(0, 1, 0);
        queue_expect(0, 1);
      end
      begin
        @(posedge core_rst_n);
        edges = 0;
        while (link_tvalid !== 1'b1) begin
          @(posedge core_clk);
          edges = edges + 1;
          @(negedge core_clk);
        end
      end
    join
    if (edges != 5)
      fail($sformatf("core_reset: beat 0 first offered at edge %0d after the release, not at the fifth", edges));
    start_until_taken("core_reset, beat 0 offered at the fifth edge after the reset");
    finish_job(1, 32'd0, "core_reset, beat 0 offered at the fifth edge after the reset");
  endtask

  task automatic run_fabric_reset();
    logic [31:0] data;
    logic [31:0] status;

    // CONFIG error set beforehand, so the reset is seen to clear it
    load_case("w12");
    reg_write(REG_START, 32'd1, "fabric_reset setup");
    reg_expect(REG_ERROR, ERROR_CONFIG, "fabric_reset setup");
    queue_links(0, 2, 0);
    queue_expect(0, 2);
    configure(line_extents(2));
    start_job();
    wait_status(STATUS_BUSY, STATUS_BUSY, 50, "fabric_reset: job running", status);

    // resets spread over the job: loading, engine, factor, stream and the second site
    wait_core(200);
    fabric_release_sweep("fabric_reset, loading", 0);
    reg_expect(REG_COEFF, 32'd0, "fabric_reset: COEFF after the reset");
    reg_expect(REG_EXTENTS, 32'd0, "fabric_reset: EXTENTS after the reset");
    reg_expect(REG_ERROR, 32'd0, "fabric_reset: ERROR after the reset");
    check_config_register();
    wait_core(1500);
    fabric_release_sweep("fabric_reset, engine", 2);
    wait_core(2300);
    fabric_release_sweep("fabric_reset, factor", 4);
    while (sink.beats < 5)
      @(posedge core_clk);
    fabric_release_sweep("fabric_reset, stream", 5);
    wait_core(1500);
    fabric_release_sweep("fabric_reset, second site", 3);
    finish_job(2, 32'd0, "fabric_reset, job through fifteen fabric resets");

    // START in the last release cycle is refused and changes nothing; a later START may still meet the core half of the
    // start crossing in reset, and once taken it meets the zero extents
    reset_with_access(1'b0, 1'b1, RELEASE_EDGES - 1, 1'b1, REG_START, 32'd1, CHECK_ERROR, "fabric_reset, START in release", data);
    wait_fabric(40);
    reg_expect(REG_STATUS, STATUS_DONE, "fabric_reset: START refused in release");
    reg_expect(REG_ERROR, 32'd0, "fabric_reset: START refused in release");
    start_until_taken("fabric_reset, START after release");
    link_open = 1'b0;
    reg_expect(REG_ERROR, ERROR_CONFIG, "fabric_reset: START after release");
    reg_write(REG_ERROR, ERROR_CONFIG, "clear");

    load_case("s1");
    run_job(1, case_extents, "fabric_reset, job after the resets");
  endtask

  // in test mode both resets bypass their synchronizers, so the block is out of reset once both pins are high again,
  // and test_mode falls without a reset
  task automatic test_mode_reset();
    wait_fabric(10);
    test_mode = 1'b1;
    wait_fabric(10);
    core_reset_pin_low();
    fabric_reset_pin_low();
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    wait_fabric(40);
    reg_expect(REG_STATUS, 32'd0, "both_reset: STATUS after both resets in test mode");
    reg_expect(REG_COEFF, 32'd0, "both_reset: COEFF after both resets in test mode");
    reg_expect(REG_SITES_DONE, 32'd0, "both_reset: SITES_DONE after both resets in test mode");
    wait_fabric(10);
    test_mode = 1'b0;
    wait_fabric(10);
  endtask

  task automatic run_both_reset();
    logic [31:0] data;
    logic [31:0] status;

    // the first reset of the run started from the simulator's random state
    check_config_register();
    reg_expect(REG_STATUS, 32'd0, "both_reset: after the first reset");
    reset_with_access(1'b1, 1'b1, 0, 1'b0, REG_CONFIG, 32'd0, CHECK_ERROR, "both_reset, read in release", data);
    reset_with_access(1'b1, 1'b1, RELEASE_EDGES - 1, 1'b1, REG_COEFF, 32'h3F800000, CHECK_ERROR, "both_reset, write in release", data);
    reg_expect(REG_COEFF, 32'd0, "both_reset: write refused in release");
    reset_with_access(1'b1, 1'b1, RELEASE_EDGES, 1'b1, REG_COEFF, 32'h3F800000, CHECK_OKAY, "both_reset, write after release", data);
    reg_expect(REG_COEFF, 32'h3F800000, "both_reset: write after release");
    load_case("s1");
    run_job(1, case_extents, "both_reset, first job");

    // both resets in mid-job, then a full job
    load_case("s5");
    queue_links(0, case_sites, 0);
    queue_expect(0, case_sites);
    configure(case_extents);
    start_job();
    wait_core(2000);
    reset_with_access(1'b1, 1'b1, 1, 1'b0, REG_STATUS, 32'd0, CHECK_ERROR, "both_reset, mid-job", data);
    abandon_job(60);
    wait_status(STATUS_CORE_RESET | STATUS_BUSY | STATUS_PENDING | STATUS_DONE, 32'd0, 30, "both_reset: after the reset", status);
    reg_expect(REG_COEFF, 32'd0, "both_reset: COEFF after the reset");
    reg_expect(REG_ERROR, 32'd0, "both_reset: ERROR after the reset");

    load_case("s1");
    queue_links(0, 1, 0);
    queue_expect(0, 1);
    configure(case_extents);
    start_until_taken("both_reset");
    finish_job(1, 32'd0, "both_reset, job after the reset");

    test_mode_reset();
    load_case("s5");
    run_job(1, line_extents(1), "both_reset, job after test mode");
  endtask

  // START taken just before a fabric reset, at each core cycle of two rounds of the status crossing, then EXTENTS at
  // the seventh fabric edge after release and START at the tenth. The job of the first START runs, so the second must
  // get ERROR or be refused as busy. A core half of the crossings left out of the fabric reset keeps a status copy
  // taken before the first START and lets the second one through.
  task automatic start_after_fabric_reset();
    logic [31:0] status;
    logic [31:0] read_data;
    logic [31:0] error_bits;
    logic first_error;
    logic second_error;
    logic error;
    int unsigned tags [0:3];
    realtime address_time;
    realtime rise;
    realtime release_edge;
    string label;

    for (int delay = 0; delay < core_span(32); delay++) begin
      label = $sformatf("cdc_reset, START after a fabric reset, delay %0d", delay);
      configure(line_extents(1));
      wait_core(delay);

      // fabric_rst_n falls 3.844 ns before the rising edge that samples START, 77% of a fabric period after the
      // falling edge before the one at which START is posted
      @(negedge fabric_clk);
      fork
        begin
          #(0.77 * FABRIC_PERIOD);
          fabric_reset_pin_low();
          #(RESET_LENGTH);
          fabric_rst_n = 1'b1;
          rise = $realtime;
        end
        begin
          @(negedge fabric_clk);
          ahb.post(1'b1, REG_START, 32'd1, 3'd2, CHECK_NONE, 32'd0, 32'd0, label, tags[0]);
          ahb.collect(tags[0], read_data, first_error, address_time);
          if (!first_error)
            job_opened();
        end
      join

      release_edge = FABRIC_FIRST_EDGE + FABRIC_PERIOD * $ceil((rise - FABRIC_FIRST_EDGE) / FABRIC_PERIOD + 0.0001);
      #(release_edge + RELEASE_EDGES * FABRIC_PERIOD - FABRIC_POST_LEAD - $realtime);
      ahb.post(1'b1, REG_EXTENTS, line_extents(1), 3'd2, CHECK_OKAY, 32'd0, 32'd0, label, tags[0]);
      ahb.post(1'b0, REG_CONFIG, 32'd0, 3'd2, CHECK_OKAY, 32'd0, 32'd0, label, tags[1]);
      ahb.post(1'b0, REG_CONFIG, 32'd0, 3'd2, CHECK_OKAY, 32'd0, 32'd0, label, tags[2]);
      ahb.post(1'b1, REG_START, 32'd1, 3'd2, CHECK_NONE, 32'd0, 32'd0, label, tags[3]);
      for (int index = 0; index < 3; index++)
        ahb.collect(tags[index], read_data, error, address_time);
      ahb.collect(tags[3], read_data, second_error, address_time);
      if (address_time < release_edge + 9 * FABRIC_PERIOD - 0.01 || address_time > release_edge + 9 * FABRIC_PERIOD + 0.01)
        fail($sformatf("%s: START sampled at %.3f ns, not at the tenth edge after %.3f ns", label, address_time, rise));
      reg_read(REG_ERROR, error_bits);
      wait_fabric(20);
      reg_read(REG_STATUS, status);
      if (first_error)
        fail($sformatf("%s: START 3.8 ns after fabric_rst_n fell got ERROR", label));
      if (!second_error && (error_bits & ERROR_BUSY) == 0 || (status & STATUS_PENDING) != 0)
        fail($sformatf("%s: START taken while the job runs, ERROR %h, STATUS %h", label, error_bits, status));

      // the job is dropped by a core reset
      reg_write(REG_ERROR, ERROR_BUSY, "clear");
      core_reset_pulse(0.045);
      abandon_job(0);
      wait_status(STATUS_CORE_RESET | STATUS_BUSY | STATUS_PENDING | STATUS_DONE, 32'd0, 50, label, status);
    end
  endtask

  // core cycles in as many fabric half periods, rounded up: a span of the crossings' handshakes, which take fabric
  // cycles and core cycles alike, that holds the same handshake cycles at any core period (n at 1.111 ns)
  function automatic int core_span(input int half_periods);
    return int'($ceil(half_periods * FABRIC_PERIOD / 2.0 / core_period - 0.001));
  endfunction

  // a reset of either domain at each cycle of the start crossing's handshake, each followed by a job that must work
  task automatic run_cdc_reset();
    logic [31:0] status;
    logic [31:0] read_data;
    logic error;
    int unsigned tag;
    realtime address_time;
    realtime step;
    int unsigned round;
    logic fabric_side;
    string label;
    realtime fall;
    realtime lead;

    start_after_fabric_reset();
    round = 0;
    for (int side = 0; side < 2; side++) begin
      fabric_side = side == 0;
      step = fabric_side ? FABRIC_PERIOD : core_period;
      for (int offset = fabric_side ? -5 : -core_span(8); offset < (fabric_side ? 15 : core_span(30)); offset++) begin
        label = $sformatf("cdc_reset, %0s reset %0d cycles after START", fabric_side ? "fabric" : "core", offset);

        // alternate cases, so that a stale configuration shows in the results
        load_case(round % 2 == 0 ? "s1" : "s5");
        round++;
        queue_links(0, 1, 0);
        queue_expect(0, 1);
        configure(line_extents(1));

        // START posted at a falling edge is sampled one and a half fabric periods (3.333 ns) and taken two and a half
        // (5.555 ns) later, offset 0 falls 27% of a fabric period after that; the START is posted late enough for the
        // fall to come no earlier than the first falling edge
        fall = 2.5 * FABRIC_PERIOD + FABRIC_RESET_PHASE + step * offset;
        lead = fall < 0.0 ? $ceil(-fall / FABRIC_PERIOD) : 0.0;
        @(negedge fabric_clk);
        fork
          begin
            #(fall + FABRIC_PERIOD * lead);
            if (fabric_side)
              fabric_reset_pin_low();
            else
              core_reset_pin_low();
            #(RESET_LENGTH);
            core_rst_n = 1'b1;
            fabric_rst_n = 1'b1;
          end
          begin
            repeat (int'(lead)) @(negedge fabric_clk);
            ahb.post(1'b1, REG_START, 32'd1, 3'd2, CHECK_NONE, 32'd0, 32'd0, label, tag);
            ahb.collect(tag, read_data, error, address_time);
            if (!error && core_rst_n)
              job_opened();
          end
        join

        if (fabric_side) begin
          // the core took the start before the reset reached the crossing, or never saw it; a START answered with
          // ERROR starts nothing, and 11 ns after a START the core has long taken its configuration
          wait_fabric(40);
          reg_read(REG_STATUS, status);
          if (status & STATUS_PENDING)
            fail($sformatf("%s: STATUS reads %h long after the reset", label, status));
          if (error && (status & STATUS_BUSY))
            fail($sformatf("%s: a START answered with ERROR started a job", label));
          if (offset >= 5 && (status & STATUS_BUSY) == 0)
            fail($sformatf("%s: the job of a START taken 11 ns before the reset is lost", label));
          if (status & STATUS_BUSY)
            $display("%s: START answered %0s, its job kept", label, error ? "ERROR" : "OKAY");
          else
            $display("%s: START answered %0s, its job lost and started again", label, error ? "ERROR" : "OKAY");
          if ((status & STATUS_BUSY) == 0) begin
            configure(line_extents(1));
            start_job();
          end
        end else begin
          abandon_job(0);
          requeue_after_core_reset();
          start_until_taken(label);
        end
        finish_job(1, 32'd0, label);
      end
    end
  endtask

  // the meeting job's sink release, counted from the cycle in which the turn's last link beat is taken, steps by
  // MEETING_STEP cycles a turn from 0 to MEETING_LAST, across every cycle of the turn at which the assembler can write
  // the site's blocks, whatever the core period and the multiplier count
  localparam int unsigned MEETING_STEP = 100;
  localparam int unsigned MEETING_LAST = 4600;

  // inv_tready low until every slot has filled, then high
  task automatic run_backpressure();
    longint unsigned start_cycle;
    longint unsigned release_cycle;
    load_case("stall8");
    check_config_register();
    sink.hold = 1'b1;
    queue_links(0, 8, 0);
    queue_expect(0, 8);
    configure(line_extents(8));
    start_job();
    start_cycle = core_cycle;

    // six sites at the specification's site time fill the output, block and field slots, and the engine then waits
    while (core_cycle < start_cycle + 6 * SITE_CYCLE_LIMIT + 1000)
      @(posedge core_clk);
    if (sink.beats != 0 || inv_tvalid !== 1'b1)
      fail("backpressure: no inverse beat waiting at the port");

    // one site out and two site times closed, so that the engine runs two sites ahead of the freed field slot and
    // must wait before site 7 writes its first plane into the slot that still holds the unread field of site 5
    sink.limited = 1'b1;
    sink.beat_limit = INVERSE_BEATS;
    sink.hold = 1'b0;
    release_cycle = sink.cycle;
    wait_core(2 * site_cycle_limit(num_mult));
    if (sink.beats != INVERSE_BEATS)
      fail($sformatf("backpressure: %0d inverse beats taken in the one-site release", sink.beats));
    sink.limited = 1'b0;
    finish_job(8, 32'd0, "backpressure");
    for (int site = 0; site < 8; site++)
      $display("backpressure: site %0d ends %0d cycles after inv_tready rose", site, sink.site_end_cycle[site] - release_cycle);
    check_monitors(1'b1, "backpressure");
    $display("backpressure: link reads %0d and %0d cycles, pivots %0d %0d %0d %0d %0d %0d cycles", monitor_link[0],
             monitor_link[1], monitor_pivot[0], monitor_pivot[1], monitor_pivot[2], monitor_pivot[3], monitor_pivot[4],
             monitor_pivot[5]);

    // then a job paced by both streams with every slot behind the sink full: the engine starts each site when its
    // links arrive and the assembler the site before it when the sink frees a slot, one cycle later in each turn, so
    // that the assembler's field reads meet the engine's field writes at every relative cycle
    run_paced(5, 60, SITE_CYCLE_LIMIT, 300, 1, 1'b0, "backpressure, paced");
    check_monitors(1'b1, "backpressure, paced");

    // three sites in flight, so that the assembler starts each site when its links arrive, and the sink's release
    // moves 100 cycles a turn after the turn's last link beat across the assembler's block writes, which the factor
    // unit's load of block 1 then meets in some turns
    if (!$test$plusargs("no_meeting")) begin
      run_paced(3, MEETING_LAST / MEETING_STEP + 1, SITE_CYCLE_LIMIT, 0, MEETING_STEP, 1'b1, "backpressure, meeting");
      check_monitors(1'b1, "backpressure, meeting");
    end
  endtask

  // site n of a job made of the loaded case's sites in turn
  task automatic queue_site(input int unsigned site, input int unsigned sites);
    int unsigned first;
    first = (site % case_sites) * LINK_BEATS;
    for (int unsigned beat = 0; beat < LINK_BEATS; beat++)
      source.push(case_links[first + beat], beat == LINK_BEATS - 1, site == 0 && beat == 0,
                  site == sites - 1 && beat == LINK_BEATS - 1);
  endtask

  // the source and the sink take turns, one site each per period, after the first sites have filled the slots behind
  // the sink, and the sink's release moves by a step each turn; it counts from the start of the turn, or with
  // from_links set from the cycle in which the turn's last link beat is taken
  task automatic run_paced(input int unsigned filled, input int unsigned turns, input int unsigned period,
                           input int unsigned release_delay, input int unsigned release_step, input logic from_links,
                           input string label);
    int unsigned sites;
    longint unsigned turn_start;
    longint unsigned release_base;
    int unsigned taken;
    sites = filled + turns;
    sink.restart(0);
    for (int unsigned site = 0; site < sites; site++)
      for (int unsigned beat = 0; beat < INVERSE_BEATS; beat++)
        sink.push(case_expect[(site % case_sites) * INVERSE_BEATS + beat]);
    sink.beat_limit = 0;
    sink.limited = 1'b1;
    for (int unsigned site = 0; site < filled; site++)
      queue_site(site, sites);
    configure(line_extents(sites));
    start_job();

    // five sites fill the output and block slots and the assembler's field slot, three only the output slots and one
    // block slot
    wait_core(filled * period + 2000);
    if (sink.beats != 0 || inv_tvalid !== 1'b1)
      fail($sformatf("%s: no inverse beat waiting at the port", label));

    for (int unsigned turn = 0; turn < turns; turn++) begin
      turn_start = core_cycle;
      taken = source.accepted;
      queue_site(filled + turn, sites);
      release_base = turn_start;
      if (from_links && source.pending() != LINK_BEATS)
        fail($sformatf("%s: %0d link beats of earlier turns still wait at the start of turn %0d", label,
                       source.pending() - LINK_BEATS, turn));
      if (from_links) begin
        while (source.accepted < taken + LINK_BEATS)
          @(posedge core_clk);
        release_base = core_cycle;
      end
      if (release_base + release_delay + release_step * turn + 2 * INVERSE_BEATS >= turn_start + period)
        fail($sformatf("%s: the release of turn %0d comes too late in its turn", label, turn));
      while (core_cycle < release_base + release_delay + release_step * turn)
        @(posedge core_clk);
      sink.beat_limit = INVERSE_BEATS * (turn + 1);
      while (core_cycle < turn_start + period)
        @(posedge core_clk);
      if (sink.beats != INVERSE_BEATS * (turn + 1))
        fail($sformatf("%s: %0d inverse beats taken in turn %0d, so one site per %0d cycles is not sustained", label,
                       sink.beats, turn, period));
    end
    sink.limited = 1'b0;
    finish_job(sites, 32'd0, label);
  endtask

  // one-site jobs with an early link_tlast, a missing link_tlast and a late link_tuser, then a clean one, each
  // behind stale beats; every start clears FRAME
  task automatic run_framing();
    logic [31:0] status;
    int unsigned early_last;
    int unsigned missing_last;
    int unsigned late_user;
    load_case("w12");

    for (int job = 0; job < 4; job++) begin
      // stale beats before each job are discarded without a framing error
      queue_stale(LINK_BEATS * (job + 1) + 200, 15 + 20 * job);
      early_last = job == 0 ? 200 : LINK_BEATS;
      missing_last = job == 1 ? LINK_BEATS - 1 : LINK_BEATS;
      late_user = job == 2 ? 237 : LINK_BEATS;
      for (int unsigned beat = 0; beat < LINK_BEATS; beat++)
        source.push(case_links[job * LINK_BEATS + beat], (beat == LINK_BEATS - 1 || beat == early_last) && beat != missing_last,
                    beat == 0 || beat == late_user, beat == LINK_BEATS - 1);
      queue_expect(job, 1);
      configure(line_extents(1));
      start_job();
      wait_status(STATUS_BUSY | STATUS_PENDING, STATUS_BUSY, 50, "framing: job running", status);
      reg_expect(REG_ERROR, 32'd0, $sformatf("framing: FRAME after the start of job %0d", job));
      finish_job(1, job < 3 ? ERROR_FRAME : 32'd0, $sformatf("framing, job %0d", job));
      reg_write(REG_ERROR, ERROR_FRAME, "write of 1 to FRAME");
      reg_expect(REG_ERROR, job < 3 ? ERROR_FRAME : 32'd0, "framing: FRAME is read-only");
    end
  endtask

  task automatic run_edge();
    load_case("ident");
    run_job(case_sites, case_extents, "edge, ident");
    load_case("edge");
    run_job(case_sites, case_extents, "edge, edge");
    load_case("corner");
    run_job(case_sites, case_extents, "edge, corner");
    load_case("tie");
    run_job(case_sites, case_extents, "edge, tie");
    load_case("large");
    run_job(case_sites, case_extents, "edge, large");
    load_case("overflow");
    run_job(case_sites, case_extents, "edge, overflow");
    load_case("cancel");
    run_job(case_sites, case_extents, "edge, cancel");
    load_case("small");
    run_job(case_sites, case_extents, "edge, small");
    load_case("pivot");
    run_job(case_sites, case_extents, "edge, pivot");
  endtask

  // run selection

  task automatic end_run();
    if (source.pending() != 0)
      fail($sformatf("%0d link beats left unsent", source.pending()));
    wait_core(100);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    run_index = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    case (test_name)
      "workload": watchdog_ns = 120000.0;
      "stalls": watchdog_ns = 150000.0;
      "short": watchdog_ns = 150000.0;
      "regs": watchdog_ns = 120000.0;
      "core_reset": watchdog_ns = 400000.0;
      "fabric_reset": watchdog_ns = 80000.0;
      "both_reset": watchdog_ns = 80000.0;
      "cdc_reset": watchdog_ns = 800000.0;
      "backpressure": watchdog_ns = 1000000.0;
      "framing": watchdog_ns = 80000.0;
      "edge": watchdog_ns = 150000.0;
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // both pins low from time zero for the minimum length, from whatever state the simulator starts in
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    wait_fabric(20);
    edge_check = 1'b1;
    run_index = test_name == "workload" ? 1 : test_name == "stalls" ? 2 : test_name == "short" ? 3 : test_name == "regs" ? 4 :
                test_name == "core_reset" ? 5 : test_name == "fabric_reset" ? 6 : test_name == "both_reset" ? 7 :
                test_name == "cdc_reset" ? 8 : test_name == "backpressure" ? 9 : test_name == "framing" ? 10 : 11;
    -> run_begin;
  end

  initial begin
    #1.0;
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %.0f ns", test_name, watchdog_ns));
  end

  // each run is a process of its own, which keeps the simulator's code for each small
  initial begin
    @(run_begin);
    if (run_index == 1) begin
      run_workload();
      end_run();
    end
  end
  initial begin
    @(run_begin);
    if (run_index == 2) begin
      run_stalls();
      end_run();
    end
  end
  initial begin
    @(run_begin);
    if (run_index == 3) begin
      run_short();
      end_run();
    end
  end
  initial begin
    @(run_begin);
    if (run_index == 4) begin
      run_regs();
      end_run();
    end
  end
  initial begin
    @(run_begin);
    if (run_index == 5) begin
      run_core_reset();
      end_run();
    end
  end
  initial begin
    @(run_begin);
    if (run_index == 6) begin
      run_fabric_reset();
      end_run();
    end
  end
  initial begin
    @(run_begin);
    if (run_index == 7) begin
      run_both_reset();
      end_run();
    end
  end
  initial begin
    @(run_begin);
    if (run_index == 8) begin
      run_cdc_reset();
      end_run();
    end
  end
  initial begin
    @(run_begin);
    if (run_index == 9) begin
      run_backpressure();
      end_run();
    end
  end
  initial begin
    @(run_begin);
    if (run_index == 10) begin
      run_framing();
      end_run();
    end
  end
  initial begin
    @(run_begin);
    if (run_index == 11) begin
      run_edge();
      end_run();
    end
  end

endmodule
