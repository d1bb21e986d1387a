`timescale 1ps/1ps

// AHB register block, start and status crossings, resets and port closing,
// with the testbench as engine and factorization unit; the two port gates
// are the top level's
module io_cdc_tb;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic test_mode = 1'b0;

  // asynchronous clocks whose phases drift
  always #555 core_clk = !core_clk;
  always #1113 fabric_clk = !fabric_clk;

  int unsigned core_cycle = 0;
  int unsigned fabric_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge fabric_clk) begin
    fabric_cycle <= fabric_cycle + 1;
  end

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR at %0t ps: %s", $time, message);
    errors++;
  endtask

  // initial processes drive just after the edge, because the simulator runs
  // their nonblocking assignments as blocking ones
  task automatic core_tick(input int count = 1);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  task automatic fabric_tick(input int count = 1);
    repeat (count) @(posedge fabric_clk);
    #1;
  endtask

  // device
  logic        rst;
  logic        link_closed;
  logic        inv_closed;
  logic        fabric_reset_ahead;
  logic        fabric_reset;
  logic        core_in_reset;
  logic        start_blocked;
  logic        start_accept;
  logic [31:0] fabric_coeff;
  logic [31:0] fabric_diag;
  logic [31:0] fabric_extents;
  logic        start_pending;
  logic        start_ready;
  logic        cfg_load;
  logic [31:0] cfg_coeff;
  logic [31:0] cfg_diag;
  logic [31:0] cfg_extents;
  logic [98:0] status_core;
  logic [98:0] status_fabric;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  nunki_cdc u_cdc (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_rst_n),
    .test_mode           (test_mode),
    .scan_en             (1'b0),
    .core_reset          (rst),
    .link_closed         (link_closed),
    .inv_closed          (inv_closed),
    .fabric_reset_ahead  (fabric_reset_ahead),
    .fabric_reset        (fabric_reset),
    .core_in_reset       (core_in_reset),
    .start_blocked       (start_blocked),
    .start_accept        (start_accept),
    .cfg_fabric          ({fabric_coeff, fabric_diag, fabric_extents}),
    .start_pending       (start_pending),
    .start_ready         (start_ready),
    .cfg_load            (cfg_load),
    .cfg_coeff           (cfg_coeff),
    .cfg_diag            (cfg_diag),
    .cfg_extents         (cfg_extents),
    .status_core         (status_core),
    .status_fabric       (status_fabric)
  );

  nunki_regs #(
    .NUM_MULT (2)
  ) u_regs (
    .clk                 (fabric_clk),
    .rst_ahead           (fabric_reset_ahead),
    .rst                 (fabric_reset),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .start_accept        (start_accept),
    .coeff               (fabric_coeff),
    .diag                (fabric_diag),
    .extents             (fabric_extents),
    .start_pending       (start_pending),
    .core_in_reset       (core_in_reset),
    .start_blocked       (start_blocked),
    .status_busy         (status_fabric[0]),
    .status_done         (status_fabric[1]),
    .status_frame        (status_fabric[2]),
    .status_sites_done   (status_fabric[34:3]),
    .status_link_read    (status_fabric[50:35]),
    .status_pivot        (status_fabric[98:51])
  );

  logic        job_start;
  logic [31:0] job_sites;
  logic        busy;
  logic        done;
  logic [7:0]  link_full;
  logic        loader_done;
  logic        engine_release = 1'b0;
  logic [1:0]  field_full;
  logic [1:0]  block_full;
  logic [1:0]  out_full;
  logic        factor_done = 1'b0;
  logic        stream_release;
  logic [15:0] link_read_worst;
  logic [47:0] pivot_worst;
  logic [31:0] sites_done;
  logic        frame_error;

  assign status_core = {pivot_worst, link_read_worst, sites_done, frame_error, done, busy};

  nunki_ctrl u_ctrl (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .cfg_load         (cfg_load),
    .cfg_extents      (cfg_extents),
    .start_ready      (start_ready),
    .job_start        (job_start),
    .job_sites        (job_sites),
    .busy             (busy),
    .done             (done),
    .loader_done      (loader_done),
    .engine_release   (engine_release),
    .link_full        (link_full),
    .engine_done      (1'b0),
    .asm_release      (1'b0),
    .field_full       (field_full),
    .asm_done         (1'b0),
    .factor_release   (1'b0),
    .block_full       (block_full),
    .factor_done      (factor_done),
    .stream_release   (stream_release),
    .out_full         (out_full),
    .mon_addr_load    (2'b00),
    .mon_operand_load (1'b0),
    .mon_pivot_load   (1'b0),
    .mon_pivot_done   (1'b0),
    .mon_pivot_row    (3'd0),
    .link_read_worst  (link_read_worst),
    .pivot_worst      (pivot_worst),
    .sites_done       (sites_done)
  );

  // link port
  logic [127:0] link_tdata = '0;
  logic         link_tvalid = 1'b0;
  logic         link_tlast = 1'b0;
  logic         link_tuser = 1'b0;
  logic         loader_tready;
  logic         link_tready;
  logic [1:0]   wr_req;
  logic [127:0] wr_data;
  logic [8:0]   wr_macro_en;
  logic [8:0]   wr_macro_hi;
  logic [71:0]  wr_addr;

  nunki_loader u_loader (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .job_start   (job_start),
    .job_sites   (job_sites),
    .link_tdata  (link_tdata),
    .link_tvalid (link_tvalid),
    .link_tlast  (link_tlast),
    .link_tuser  (link_tuser),
    .link_tready (loader_tready),
    .link_full   (link_full),
    .loader_done (loader_done),
    .frame_error (frame_error),
    .wr_req      (wr_req),
    .wr_ready    (2'b11),
    .wr_data     (wr_data),
    .wr_macro_en (wr_macro_en),
    .wr_macro_hi (wr_macro_hi),
    .wr_addr     (wr_addr)
  );

  assign link_tready = loader_tready & !link_closed;

  // inverse port
  logic         obuf_we = 1'b0;
  logic [6:0]   obuf_waddr = '0;
  logic [63:0]  obuf_wdata = '0;
  logic         obuf_rreq;
  logic [6:0]   obuf_raddr;
  logic         obuf_rgrant;
  logic [63:0]  obuf_rdata;
  logic [127:0] inv_tdata;
  logic         stream_tvalid;
  logic         inv_tvalid;
  logic         inv_tlast;
  logic         inv_tready = 1'b0;

  nunki_buffer u_out_buf (
    .clk     (core_clk),
    .rst     (rst),
    .scan_en (1'b0),
    .we      (obuf_we),
    .waddr   (obuf_waddr),
    .wdata   (obuf_wdata),
    .rreq    (obuf_rreq),
    .raddr   (obuf_raddr),
    .rgrant  (obuf_rgrant),
    .rdata   (obuf_rdata)
  );

  nunki_outstream u_outstream (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .job_start      (job_start),
    .out_full       (out_full),
    .stream_release (stream_release),
    .sites_done     (sites_done),
    .obuf_rreq      (obuf_rreq),
    .obuf_raddr     (obuf_raddr),
    .obuf_rgrant    (obuf_rgrant),
    .obuf_rdata     (obuf_rdata),
    .inv_tdata      (inv_tdata),
    .inv_tvalid     (stream_tvalid),
    .inv_tlast      (inv_tlast),
    .inv_tready     (inv_tready)
  );

  assign inv_tvalid = stream_tvalid & !inv_closed;

  // engine and factorization roles: release each loaded site, then fill its
  // output slot, in site order
  int engine_site = 0;
  int factor_site = 0;
  int factor_word = 0;

  always @(posedge core_clk) begin
    engine_release <= 1'b0;
    factor_done <= 1'b0;
    obuf_we <= 1'b0;
    if (rst | job_start) begin
      engine_site <= 0;
      factor_site <= 0;
      factor_word <= 0;
    end else begin
      if (link_full[engine_site[2:0]] & !engine_release) begin
        engine_release <= 1'b1;
        engine_site <= engine_site + 1;
      end
      if (factor_site < engine_site && !out_full[factor_site[0]] && !factor_done) begin
        obuf_we <= 1'b1;
        obuf_waddr <= 7'(64 * factor_site[0] + factor_word);
        obuf_wdata <= {32'(factor_site), 32'(factor_word)};
        if (factor_word == 41) begin
          factor_word <= 0;
          factor_site <= factor_site + 1;
          factor_done <= 1'b1;
        end else begin
          factor_word <= factor_word + 1;
        end
      end
    end
  end

  // link source: beats for job after job, each led by junk beats
  typedef struct {
    logic [127:0] data;
    logic         last;
    logic         user;
  } beat_t;

  beat_t source_queue [$];
  int    source_accepted = 0;
  logic  source_enable = 1'b1;

  task automatic queue_job_beats(input int sites, input int junk);
    beat_t beat;
    for (int index = 0; index < junk; index++) begin
      beat.data = 128'(index) | {8'hEE, 120'd0};
      beat.last = index[0];
      beat.user = 1'b0;
      source_queue.push_back(beat);
    end
    for (int site = 0; site < sites; site++) begin
      for (int index = 0; index < 252; index++) begin
        beat.data = {32'(site), 32'(index), 64'd0};
        beat.last = (index == 251);
        beat.user = (site == 0) && (index == 0);
        source_queue.push_back(beat);
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (link_tvalid & link_tready) begin
      source_accepted <= source_accepted + 1;
    end
    if ((link_tvalid & link_tready) | !link_tvalid) begin
      if (source_enable && source_queue.size() != 0 && $urandom_range(3) != 0) begin
        beat_t beat;
        beat = source_queue.pop_front();
        link_tvalid <= 1'b1;
        link_tdata <= beat.data;
        link_tlast <= beat.last;
        link_tuser <= beat.user;
      end else begin
        link_tvalid <= 1'b0;
      end
    end
  end

  // sink
  int   sink_ready_percent = 100;
  int   sink_taken = 0;

  always @(posedge core_clk) begin
    if (inv_tvalid & inv_tready) begin
      sink_taken <= sink_taken + 1;
    end
    inv_tready <= ($urandom_range(99) < sink_ready_percent);
  end

  // beats seen accepted at the ports must be the beats the logic took: the
  // logic counts only at edges where it is not being reset
  int loader_taken = 0;
  int stream_taken = 0;

  always @(posedge core_clk) begin
    if (!rst && u_loader.accept) begin
      loader_taken <= loader_taken + 1;
    end
    if (!rst && stream_tvalid && inv_tready) begin
      stream_taken <= stream_taken + 1;
    end
  end

  // the ports change only at core_clk edges
  time core_edge_time = 0;

  always @(posedge core_clk) begin
    core_edge_time = $time;
  end

  always @(link_tready or inv_tvalid) begin
    if ($time > 0 && $time != core_edge_time) begin
      fail($sformatf("port changed between core_clk edges, %0t ps after the edge", $time - core_edge_time));
    end
  end

  // the holding register must not change while the core copies it: compare
  // each copy with the configuration of the last accepted start
  logic [95:0] accepted_cfg;
  int          copies = 0;

  always @(posedge fabric_clk) begin
    if (start_accept) begin
      accepted_cfg <= {fabric_coeff, fabric_diag, fabric_extents};
    end
  end

  always @(posedge core_clk) begin
    if (u_cdc.copy_load) begin
      copies <= copies + 1;
      if (u_cdc.cfg_hold !== accepted_cfg) begin
        fail($sformatf("core copies %h, accepted %h", u_cdc.cfg_hold, accepted_cfg));
      end
    end
  end

  // AHB master, pipelined, with the slave's HREADYOUT as HREADY
  typedef struct {
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    int          tag;
  } transfer_t;

  typedef struct {
    logic        error;
    logic [31:0] data;
    int          tag;
  } response_t;

  transfer_t request_queue [$];
  response_t response_queue [$];
  logic      address_busy = 1'b0;
  logic      data_busy = 1'b0;
  transfer_t address_item;
  transfer_t data_item;
  int        next_tag = 0;

  always @(posedge fabric_clk) begin
    if (ahb_hreadyout) begin
      if (data_busy) begin
        response_t response;
        response.error = ahb_hresp;
        response.data = ahb_hrdata;
        response.tag = data_item.tag;
        response_queue.push_back(response);
      end
      data_busy <= address_busy;
      data_item <= address_item;
      ahb_hwdata <= address_busy ? address_item.data : 32'hx;
      if (request_queue.size() != 0) begin
        transfer_t item;
        item = request_queue.pop_front();
        address_busy <= 1'b1;
        address_item <= item;
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_haddr <= item.address;
        ahb_hwrite <= item.write;
        ahb_hsize <= item.size;
      end else begin
        address_busy <= 1'b0;
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_haddr <= 'x;
        ahb_hwrite <= 1'bx;
        ahb_hsize <= 3'bx;
      end
    end else if (!ahb_hresp) begin
      fail("wait state without ERROR");
    end
  end

  task automatic ahb_queue(input logic write, input logic [11:0] address, input logic [31:0] data,
                           input logic [2:0] size, output int tag);
    transfer_t item;
    item.write = write;
    item.address = address;
    item.data = data;
    item.size = size;
    item.tag = next_tag;
    tag = next_tag;
    next_tag++;
    request_queue.push_back(item);
  endtask

  task automatic ahb_wait(input int tag, output logic error, output logic [31:0] data);
    forever begin
      foreach (response_queue[index]) begin
        if (response_queue[index].tag == tag) begin
          error = response_queue[index].error;
          data = response_queue[index].data;
          response_queue.delete(index);
          return;
        end
      end
      fabric_tick();
    end
  endtask

  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic error, output logic [31:0] read_data, input logic [2:0] size = 3'd2);
    int tag;
    ahb_queue(write, address, data, size, tag);
    ahb_wait(tag, error, read_data);
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic        error;
    logic [31:0] unused;
    ahb_access(1'b1, address, data, error, unused);
    if (error) begin
      fail($sformatf("write of %h to %h got ERROR", data, address));
    end
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb_access(1'b0, address, 32'h0, error, data);
    if (error) begin
      fail($sformatf("read of %h got ERROR", address));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    read_ok(address, data);
    if ((data & mask) !== value) begin
      fail($sformatf("read %h from %h, expected %h under mask %h", data, address, value, mask));
    end
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size);
    logic        error;
    logic [31:0] unused;
    ahb_access(write, address, 32'hFFFF_FFFF, error, unused, size);
    if (!error) begin
      fail($sformatf("%s of %h with size %0d did not get ERROR", write ? "write" : "read", address, size));
    end
  endtask

  localparam logic [11:0] CONFIG = 12'h000;
  localparam logic [11:0] START = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ERROR = 12'h00C;
  localparam logic [11:0] COEFF = 12'h010;
  localparam logic [11:0] DIAG = 12'h014;
  localparam logic [11:0] EXTENTS = 12'h018;
  localparam logic [11:0] SITES_DONE = 12'h01C;

  // wait until STATUS shows the job finished, and check the count
  task automatic wait_job_end(input int sites);
    logic [31:0] status;
    int          polls = 0;
    do begin
      read_ok(STATUS, status);
      polls++;
      if (polls > 20000) begin
        fail("job does not end");
        return;
      end
    end while (status[3:0] != 4'b0010);
    expect_read(SITES_DONE, 32'hFFFF_FFFF, 32'(sites));
  endtask

  // start a job and check that pending gives way only to busy or done
  task automatic start_job(input int sites);
    logic [31:0] status;
    write_ok(START, 32'h1);
    do begin
      read_ok(STATUS, status);
    end while (status[3]);
    if (!status[0] && !status[1]) begin
      fail($sformatf("pending cleared with STATUS %h", status));
    end
    if (cfg_extents != fabric_extents) begin
      fail("core copy of the extents differs");
    end
  endtask

  task automatic reset_core(input int length_ps);
    core_rst_n = 1'b0;
    #(length_ps);
    core_rst_n = 1'b1;
  endtask

  task automatic reset_fabric(input int length_ps);
    fabric_rst_n = 1'b0;
    #(length_ps);
    fabric_rst_n = 1'b1;
  endtask

  // tests
  logic [31:0] data;
  logic        error;
  int          refused_after_fabric_reset = 0;
  int          refused_after_core_reset = 0;
  int          first_write_after_release = -1;
  int          handshakes_started = 0;
  int          refused_beside_core_reset = 0;
  int          lost_with_core_reset = 0;
  int          refused_beside_fabric_reset = 0;
  int          busy_refusals = 0;

  initial begin
    // both resets at power-up, transfers during them get ERROR
    #20000;
    fabric_tick();
    for (int index = 0; index < 4; index++) begin
      expect_error(1'b0, CONFIG, 3'd2);
    end
    fork
      begin
        #5000;
        core_rst_n = 1'b1;
      end
      begin
        #7000;
        fabric_rst_n = 1'b1;
      end
    join
    fabric_tick(10);

    // registers
    expect_read(CONFIG, 32'hFFFF_FFFF, 32'h4E0E_0402);
    expect_read(STATUS, 32'hFFFF_FFFF, 32'h0);
    expect_read(ERROR, 32'hFFFF_FFFF, 32'h0);
    expect_read(START, 32'hFFFF_FFFF, 32'h0);
    for (int offset = 12'h01C; offset <= 12'h03C; offset += 4) begin
      expect_read(12'(offset), 32'hFFFF_FFFF, 32'h0);
    end
    write_ok(COEFF, 32'h3F80_0000);
    write_ok(DIAG, 32'h4000_0000);
    write_ok(EXTENTS, 32'h0102_0304);
    expect_read(COEFF, 32'hFFFF_FFFF, 32'h3F80_0000);
    expect_read(DIAG, 32'hFFFF_FFFF, 32'h4000_0000);
    expect_read(EXTENTS, 32'hFFFF_FFFF, 32'h0102_0304);

    // a read right behind a write sees the new value
    begin
      int tags [3];
      ahb_queue(1'b1, COEFF, 32'h1234_5678, 3'd2, tags[0]);
      ahb_queue(1'b0, COEFF, 32'h0, 3'd2, tags[1]);
      ahb_queue(1'b1, COEFF, 32'h3F80_0000, 3'd2, tags[2]);
      ahb_wait(tags[0], error, data);
      ahb_wait(tags[1], error, data);
      if (data !== 32'h1234_5678) begin
        fail($sformatf("read behind write gave %h", data));
      end
      ahb_wait(tags[2], error, data);
    end

    // ERROR cases change nothing
    expect_error(1'b0, 12'h040, 3'd2);
    expect_error(1'b1, 12'h800, 3'd2);
    expect_error(1'b0, 12'hFFC, 3'd2);
    expect_error(1'b1, 12'h012, 3'd2);
    expect_error(1'b1, COEFF, 3'd1);
    expect_error(1'b1, COEFF, 3'd0);
    expect_error(1'b0, STATUS, 3'd3);
    expect_read(COEFF, 32'hFFFF_FFFF, 32'h3F80_0000);

    // errors between good transfers, pipelined
    begin
      int tags [4];
      ahb_queue(1'b1, DIAG, 32'h4040_0000, 3'd2, tags[0]);
      ahb_queue(1'b1, 12'h044, 32'h0, 3'd2, tags[1]);
      ahb_queue(1'b1, DIAG, 32'h0, 3'd1, tags[2]);
      ahb_queue(1'b0, DIAG, 32'h0, 3'd2, tags[3]);
      ahb_wait(tags[0], error, data);
      if (error) fail("good write before an error got ERROR");
      ahb_wait(tags[1], error, data);
      if (!error) fail("unmapped write got OKAY");
      ahb_wait(tags[2], error, data);
      if (!error) fail("halfword write got OKAY");
      ahb_wait(tags[3], error, data);
      if (error || data !== 32'h4040_0000) fail($sformatf("read after errors gave %h", data));
    end

    // start with a zero extent
    write_ok(EXTENTS, 32'h0102_0003);
    write_ok(START, 32'h1);
    expect_read(ERROR, 32'hFFFF_FFFF, 32'h2);
    expect_read(STATUS, 32'hFFFF_FFFF, 32'h0);
    write_ok(ERROR, 32'h1);
    expect_read(ERROR, 32'hFFFF_FFFF, 32'h2);
    write_ok(ERROR, 32'h2);
    expect_read(ERROR, 32'hFFFF_FFFF, 32'h0);
    if (copies != 0) fail("refused start reached the core");

    // a normal job, a later configuration write does not reach it, and
    // starts while pending or busy are refused
    write_ok(EXTENTS, 32'h0201_0102);
    queue_job_beats(4, 5);
    begin
      int tags [3];
      ahb_queue(1'b1, START, 32'h1, 3'd2, tags[0]);
      ahb_queue(1'b1, COEFF, 32'hDEAD_BEEF, 3'd2, tags[1]);
      ahb_queue(1'b1, START, 32'h1, 3'd2, tags[2]);
      foreach (tags[index]) begin
        ahb_wait(tags[index], error, data);
        if (error) fail("start sequence got ERROR");
      end
    end
    expect_read(ERROR, 32'hFFFF_FFFF, 32'h4);
    do begin
      read_ok(STATUS, data);
    end while (data[3]);
    if (data[3:0] != 4'b0001) fail($sformatf("STATUS %h after the start", data));
    if (cfg_coeff !== 32'h3F80_0000 || cfg_diag !== 32'h4040_0000 || cfg_extents !== 32'h0201_0102) begin
      fail($sformatf("core copy %h %h %h", cfg_coeff, cfg_diag, cfg_extents));
    end
    if (copies != 1) fail($sformatf("%0d copies for one start", copies));
    write_ok(ERROR, 32'h4);
    write_ok(START, 32'h1);
    expect_read(ERROR, 32'hFFFF_FFFF, 32'h4);
    write_ok(ERROR, 32'h4);
    wait_job_end(4);
    if (source_queue.size() != 0) fail("beats left over after the job");
    if (source_accepted != loader_taken) fail("port and loader counts differ");

    // START in each fabric cycle after a fabric reset: the reset cleared the
    // extents, so OKAY must set ERROR.CONFIG and ERROR must change nothing
    for (int delay = 0; delay < 14; delay++) begin
      int copies_before;
      write_ok(EXTENTS, 32'h0101_0101);
      reset_fabric(20000);
      fabric_tick(delay);
      copies_before = copies;
      ahb_access(1'b1, START, 32'h1, error, data);
      if (delay > 11 && error) fail("START long after the fabric reset got ERROR");
      refused_after_fabric_reset += int'(error);
      fabric_tick(14);
      expect_read(ERROR, 32'h6, error ? 32'h0 : 32'h2);
      if (copies != copies_before) fail("START with zero extents reached the core");
      write_ok(ERROR, 32'h6);
    end

    // COEFF write in each fabric cycle of the release: OKAY takes effect,
    // ERROR changes nothing
    for (int delay = 0; delay < 10; delay++) begin
      logic first_error;
      reset_fabric(20000);
      fabric_tick(delay);
      ahb_access(1'b1, COEFF, 32'hC0DE_0000 + delay, first_error, data);
      fabric_tick(10);
      expect_read(COEFF, 32'hFFFF_FFFF, first_error ? 32'h0 : 32'hC0DE_0000 + delay);
      if (delay >= 6 && first_error) fail($sformatf("COEFF write %0d cycles after release got ERROR", delay));
      if (delay == 0 && !first_error) fail("write in the first cycle after release got OKAY");
      if (!first_error && first_write_after_release < 0) first_write_after_release = delay;
    end

    // fabric reset at each point of the start handshake: the copy is never
    // mixed, a started job finishes, and the next start works
    for (int delay = 0; delay < 14; delay++) begin
      int copies_before;
      write_ok(COEFF, 32'h4100_0000 + delay);
      write_ok(DIAG, 32'h4200_0000 + delay);
      write_ok(EXTENTS, 32'h0101_0201);
      source_queue.delete();
      queue_job_beats(2, 3);
      copies_before = copies;
      write_ok(START, 32'h1);
      fabric_tick(delay);
      reset_fabric(20000);
      fabric_tick(8);
      if (copies == copies_before + 1) begin
        handshakes_started++;
        if (cfg_coeff !== 32'h4100_0000 + delay || cfg_diag !== 32'h4200_0000 + delay) begin
          fail("job started with a wrong configuration");
        end
        wait_job_end(2);
      end else if (copies != copies_before) begin
        fail("one start gave two copies");
      end else begin
        expect_read(STATUS, 32'h0000_0009, 32'h0);
      end
      write_ok(COEFF, 32'h4300_0000 + delay);
      write_ok(EXTENTS, 32'h0101_0201);
      source_queue.delete();
      queue_job_beats(2, 1);
      start_job(2);
      if (cfg_coeff !== 32'h4300_0000 + delay) fail("restart after fabric reset used a wrong configuration");
      wait_job_end(2);
    end

    // START and the fabric reset close together: OKAY must start the job and
    // ERROR must change nothing
    for (int step = 0; step < 30; step++) begin
      int copies_before;
      int offset;
      write_ok(COEFF, 32'h4400_0000 + step);
      write_ok(EXTENTS, 32'h0101_0101);
      source_queue.delete();
      queue_job_beats(1, 1);
      copies_before = copies;
      offset = 500 * step - 10000;
      fork
        begin
          #(offset > 0 ? offset : 0);
          ahb_access(1'b1, START, 32'h1, error, data);
        end
        begin
          #(offset < 0 ? -offset : 0);
          reset_fabric(20000);
        end
      join
      fabric_tick(12);
      if (!error && copies != copies_before + 1) fail($sformatf("START beside a fabric reset (%0d ps): OKAY but no job", offset));
      if (error && copies != copies_before) fail($sformatf("START beside a fabric reset (%0d ps): ERROR but a job", offset));
      if (!error && cfg_coeff !== 32'h4400_0000 + step) fail("START beside a fabric reset used a wrong configuration");
      refused_beside_fabric_reset += int'(error);
      if (!error) begin
        wait_job_end(1);
      end
    end

    // fabric reset in the middle of a running job
    write_ok(COEFF, 32'h4500_0000);
    write_ok(EXTENTS, 32'h0101_0108);
    source_queue.delete();
    queue_job_beats(8, 2);
    start_job(8);
    core_tick(300);

    // after each fabric reset, a START in any cycle once the fabric logic is
    // back must see the job busy: ERROR, or OKAY with ERROR.BUSY set (the
    // reset cleared the extents, so ERROR.CONFIG is set as well)
    for (int delay = 0; delay < 14; delay++) begin
      int          copies_before;
      logic [31:0] unused;
      copies_before = copies;
      reset_fabric(20000);
      fabric_tick(delay);
      ahb_access(1'b1, START, 32'h1, error, unused);
      fabric_tick(4);
      if (copies != copies_before) fail("START accepted during a job after a fabric reset");
      if (!error) begin
        busy_refusals++;
        expect_read(ERROR, 32'h6, 32'h6);
        write_ok(ERROR, 32'h6);
      end
    end
    if (cfg_coeff !== 32'h4500_0000 || cfg_extents !== 32'h0101_0108 || !busy) begin
      fail("fabric reset reached the running job");
    end
    wait_job_end(8);
    expect_read(COEFF, 32'hFFFF_FFFF, 32'h0);

    // core reset at several phases in mid-traffic: the ports close at the
    // first edge after the synchronized reset rises; the logic reset flop
    // rises at the same edge, so the logic is reset at the next one
    for (int phase = 0; phase < 8; phase++) begin
      int close_edge;
      int reset_edge;
      int sync_edge;
      write_ok(EXTENTS, 32'h0101_0108);
      source_queue.delete();
      queue_job_beats(8, 1);
      sink_ready_percent = 50;
      start_job(8);
      core_tick(500 + 37 * phase);
      if (!link_tready && !inv_tvalid) fail("ports not busy before the core reset");
      #(phase * 139);
      fork
        reset_core(20000);
        begin
          while (!u_cdc.core_reset_sync) @(posedge core_clk);
          sync_edge = core_cycle;
          while (!link_closed) @(posedge core_clk);
          close_edge = core_cycle;
          if (link_tready || inv_tvalid) fail("ports open after the close edge");
          while (!rst) @(posedge core_clk);
          reset_edge = core_cycle;
        end
        begin
          fabric_tick(4);
          expect_read(STATUS, 32'hF, 32'h4);
          expect_error(1'b1, START, 3'd2);
          expect_read(SITES_DONE, 32'hFFFF_FFFF, 32'h0);
        end
      join
      if (close_edge != sync_edge + 1 || reset_edge != close_edge) begin
        fail($sformatf("close %0d, reset %0d, synchronized reset %0d", close_edge, reset_edge, sync_edge));
      end
      core_tick(30);
      if (source_accepted != loader_taken) fail($sformatf("port accepted %0d beats, loader took %0d", source_accepted, loader_taken));
      if (sink_taken != stream_taken) fail($sformatf("sink took %0d beats, stream sent %0d", sink_taken, stream_taken));
      sink_ready_percent = 100;
      expect_read(STATUS, 32'hF, 32'h0);
    end

    // after a core reset the loader discards beats up to link_tuser
    begin
      int accepted_before;
      int stale;
      write_ok(EXTENTS, 32'h0101_0102);
      source_queue.delete();
      stale = int'(link_tvalid);
      queue_job_beats(2, 40);
      accepted_before = source_accepted;
      start_job(2);
      wait_job_end(2);
      if (source_accepted - accepted_before != stale + 40 + 2 * 252) fail("wrong beat count after core reset");
      expect_read(ERROR, 32'h1, 32'h0);
    end

    // START and the core reset close together: ERROR, a job, or a start lost
    // with the reset, and never a pending start left behind
    for (int step = 0; step < 56; step++) begin
      int          copies_before;
      int          offset;
      logic [31:0] status;
      write_ok(EXTENTS, 32'h0101_0101);
      source_queue.delete();
      queue_job_beats(1, 1);
      copies_before = copies;
      offset = 1000 * step - 12000;
      fork
        begin
          #(offset > 0 ? offset : 0);
          ahb_access(1'b1, START, 32'h1, error, data);
        end
        begin
          #(offset < 0 ? -offset : 0);
          reset_core(20000);
        end
      join
      fabric_tick(30);
      read_ok(STATUS, status);
      if (status[3] || status[2]) fail($sformatf("STATUS %h after START beside a core reset", status));
      if (copies > copies_before + 1) fail("one start gave two copies");
      if (error) begin
        refused_beside_core_reset++;
      end else if (status[1:0] == 2'b00) begin
        lost_with_core_reset++;
      end else begin
        wait_job_end(1);
      end
    end

    // START in each fabric cycle after a core reset
    for (int delay = 0; delay < 10; delay++) begin
      int copies_before;
      write_ok(EXTENTS, 32'h0101_0101);
      source_queue.delete();
      queue_job_beats(1, 1);
      reset_core(20000);
      fabric_tick(delay);
      copies_before = copies;
      ahb_access(1'b1, START, 32'h1, error, data);
      fabric_tick(12);
      if (!error && copies != copies_before + 1) fail($sformatf("START %0d cycles after core reset: OKAY but no job", delay));
      if (error && copies != copies_before) fail($sformatf("START %0d cycles after core reset: ERROR but a job", delay));
      if (delay > 8 && error) fail("START long after the core reset got ERROR");
      refused_after_core_reset += int'(error);
      if (!error) wait_job_end(1);
    end

    // both resets together
    fork
      reset_core(20000);
      reset_fabric(20000);
    join
    for (int delay = 0; delay < 8; delay++) begin
      ahb_access(1'b0, CONFIG, 32'h0, error, data);
      if (!error && data !== 32'h4E0E_0402) fail("CONFIG read wrong after both resets");
    end
    fabric_tick(10);
    write_ok(EXTENTS, 32'h0101_0101);
    source_queue.delete();
    queue_job_beats(1, 1);
    start_job(1);
    wait_job_end(1);

    // test mode bypasses the synchronizers
    test_mode = 1'b1;
    core_rst_n = 1'b0;
    #1;
    if (!u_cdc.u_core_reset_sync.rst_out) fail("test mode does not bypass the reset synchronizer");
    core_rst_n = 1'b1;
    #1;
    if (u_cdc.u_core_reset_sync.rst_out) fail("test mode does not bypass the reset synchronizer");
    test_mode = 1'b0;

    $display("START after fabric reset: ERROR in %0d of 14 cycles; first OKAY write %0d cycles after release",
             refused_after_fabric_reset, first_write_after_release);
    $display("fabric reset during the handshake: %0d of 14 starts reached the core", handshakes_started);
    $display("START beside a fabric reset: ERROR in %0d of 30", refused_beside_fabric_reset);
    $display("START during a job after a fabric reset: %0d of 14 refused as busy, the rest with ERROR", busy_refusals);
    $display("START beside a core reset: %0d ERROR, %0d lost with the reset, %0d ran, of 56",
             refused_beside_core_reset, lost_with_core_reset, 56 - refused_beside_core_reset - lost_with_core_reset);
    $display("START after core reset: ERROR in %0d of 10 cycles", refused_after_core_reset);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    fail("time-out");
    $display("BENCH FAIL: time-out");
    $finish;
  end

endmodule
