`timescale 1ns/1ps

module nunki_clv_tb;

  localparam int LINK_BEATS = 252;
  localparam int INVERSE_BEATS = 21;
  localparam int MAX_SITES = 12;
  localparam logic [127:0] EMPTY = {4{32'hDEC0ADDE}};

  // core edges rise at 556 ps + n 1111 ps, fabric edges at 317 ps + n 2222 ps
  localparam int CORE_FIRST_EDGE_PS = 556;
  localparam int CORE_PERIOD_PS = 1111;
  localparam realtime FABRIC_FIRST_EDGE = 0.317;
  localparam realtime FABRIC_PERIOD = 2.222;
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
  localparam int SITE_CYCLE_LIMIT = 5000;

  // clocks and resets
  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;

  initial begin
    core_clk = 1'b0;
    forever begin
      #0.556 core_clk = 1'b1;
      #0.555 core_clk = 1'b0;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    #(FABRIC_FIRST_EDGE);
    forever begin
      fabric_clk = 1'b1;
      #1.111 fabric_clk = 1'b0;
      #1.111;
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  nunki_link_source source (
    .clk(core_clk),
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
    if (edge_check && (time_ps - CORE_FIRST_EDGE_PS) % CORE_PERIOD_PS != 0)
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

  // minimum-length core reset, falling phase ns after a rising core edge
  task automatic core_reset_pulse(input realtime phase);
    @(posedge core_clk);
    #(phase);
    core_reset_pin_low();
    #20.0;
    core_rst_n = 1'b1;
  endtask

  // after a core reset the source still offers what it had, and the outputs of the abandoned job are dropped
  task automatic abandon_job(input int unsigned stale);
    while (core_reset_edges < 4)
      @(posedge core_clk);
    sink.flush();
    source.keep(stale);
  endtask

  // the beat on offer cannot be withdrawn: if it is the job's first, the rest of the job follows it
  task automatic requeue_after_core_reset();
    queue_expect(0, 1);
    if (source.link_tvalid && source.offered[129])
      queue_links(0, 1, 1);
    else
      queue_links(0, 1, 0);
  endtask

  // a write sampled at the first rising fabric edge after a reset pin, low since 20 ns before now, rises
  task automatic access_after_rise(input logic [11:0] address, input logic [1:0] check, input string label);
    realtime rise;
    realtime edge_time;
    realtime now;
    int unsigned tag;
    logic [31:0] read_data;
    logic error;
    realtime address_time;

    now = $realtime;
    rise = now + 20.0 - (now - last_fall);
    edge_time = FABRIC_FIRST_EDGE + FABRIC_PERIOD * $ceil((rise - FABRIC_FIRST_EDGE) / FABRIC_PERIOD + 0.0001);
    if (edge_time - 3.333 < now)
      fail($sformatf("%s: bench too late to post the access", label));
    #(edge_time - 3.333 - now);
    ahb.post(1'b1, address, 32'd1, 3'd2, check, 32'd0, 32'd0, label, tag);
    ahb.collect(tag, read_data, error, address_time);
    if (address_time < edge_time - 0.01 || address_time > edge_time + 0.01)
      fail($sformatf("%s: sampled at %.3f ns, not at %.3f ns", label, address_time, edge_time));
  endtask

  // START until the core half of the start crossing has left reset
  task automatic start_until_taken(input string label);
    logic [31:0] read_data;
    logic error;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ahb_do(1'b1, REG_START, 32'd1, 3'd2, CHECK_NONE, 32'd0, 32'd0, label, read_data, error);
      if (!error) begin
        job_opened();
        return;
      end
    end
    fail($sformatf("%s: START still refused after 40 attempts", label));
  endtask

  // minimum-length reset falling 0.6 ns after a rising fabric edge P and rising 0.6 ns after edge P + 9, so that the
  // first rising edge after it is k = P + 10; a read at P + 5 meets the synchronized reset, the given access is
  // sampled at k + offset
  task automatic reset_with_access(input logic core, input logic fabric, input int offset, input logic write,
                                   input logic [11:0] address, input logic [31:0] data, input logic [1:0] check,
                                   input string label, output logic [31:0] read_data);
    int unsigned tag;
    logic error;
    realtime address_time;
    realtime first_edge;

    @(posedge fabric_clk);
    first_edge = $realtime;
    first_edge = first_edge + 10 * 2.222;
    #0.6;
    if (core)
      core_reset_pin_low();
    if (fabric)
      fabric_reset_pin_low();
    fork
      begin
        #20.0;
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
    if (address_time < first_edge + 2.222 * offset - 0.01 || address_time > first_edge + 2.222 * offset + 0.01)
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
      if (hold && times[1] - times[0] > 4.5)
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
      if (index > 0 && times[index] - times[index - 1] > 2.3)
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
  endtask

  // core resets in mid-traffic at several phases of the core cycle, each followed by a restart from site 0
  task automatic run_core_reset();
    realtime phase;
    logic [31:0] status;
    logic [31:0] read_data;
    logic error;

    load_case("w12");
    queue_links(0, case_sites, 0);
    queue_expect(0, case_sites);
    configure(case_extents);
    start_job();

    for (int round = 0; round < 5; round++) begin
      phase = 0.05 + 0.25 * round;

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
        core_reset_pulse(phase);
        begin
          // the fabric sees the core in reset, and START in the first fabric cycle after the reset is refused
          @(negedge core_rst_n);
          #7.5;
          reg_read(REG_STATUS, status);
          if ((status & STATUS_CORE_RESET) == 0)
            fail($sformatf("core_reset: STATUS reads %h during the core reset", status));
          access_after_rise(REG_START, CHECK_ERROR, "core_reset: START in the first fabric cycle after the reset");
        end
      join
      $display("core reset %0d, %.2f ns after an edge: %0d link beats and %0d inverse beats taken before the ports closed",
               round, phase, window_beats, window_inverse_beats);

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
    finish_job(1, 32'd0, "core_reset, restarted job");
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
  endtask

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

    round = 0;
    for (int side = 0; side < 2; side++) begin
      fabric_side = side == 0;
      step = fabric_side ? 2.222 : 1.111;
      for (int offset = fabric_side ? -5 : -8; offset < (fabric_side ? 15 : 30); offset++) begin
        label = $sformatf("cdc_reset, %0s reset %0d cycles after START", fabric_side ? "fabric" : "core", offset);

        // alternate cases, so that a stale configuration shows in the results
        load_case(round % 2 == 0 ? "s1" : "s5");
        round++;
        queue_links(0, 1, 0);
        queue_expect(0, 1);
        configure(line_extents(1));

        // START posted at a falling edge is sampled 3.333 ns and taken 5.555 ns later, offset 0 falls 0.6 ns after
        // that; the START is posted late enough for the fall to come no earlier than the first falling edge
        fall = 5.555 + 0.6 + step * offset;
        lead = fall < 0.0 ? $ceil(-fall / 2.222) : 0.0;
        @(negedge fabric_clk);
        fork
          begin
            #(fall + 2.222 * lead);
            if (fabric_side)
              fabric_reset_pin_low();
            else
              core_reset_pin_low();
            #20.0;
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
    sink.hold = 1'b0;
    release_cycle = sink.cycle;
    finish_job(8, 32'd0, "backpressure");
    for (int site = 0; site < 8; site++)
      $display("backpressure: site %0d ends %0d cycles after inv_tready rose", site, sink.site_end_cycle[site] - release_cycle);
    check_monitors(1'b1, "backpressure");
    $display("backpressure: link reads %0d and %0d cycles, pivots %0d %0d %0d %0d %0d %0d cycles", monitor_link[0],
             monitor_link[1], monitor_pivot[0], monitor_pivot[1], monitor_pivot[2], monitor_pivot[3], monitor_pivot[4],
             monitor_pivot[5]);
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
      "regs": watchdog_ns = 40000.0;
      "core_reset": watchdog_ns = 80000.0;
      "fabric_reset": watchdog_ns = 80000.0;
      "both_reset": watchdog_ns = 80000.0;
      "cdc_reset": watchdog_ns = 800000.0;
      "backpressure": watchdog_ns = 120000.0;
      "framing": watchdog_ns = 80000.0;
      "edge": watchdog_ns = 80000.0;
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // both pins low from time zero for the minimum length, from whatever state the simulator starts in
    #20.0;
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
