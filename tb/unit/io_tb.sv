`timescale 1ps/1ps

// link path (loader, banks, select), slot flags, monitors and the inverse
// stream, with the testbench as engine and factorization unit
module io_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #555 clk = !clk;

  int unsigned cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // initial processes drive just after the edge, because the simulator runs
  // their nonblocking assignments as blocking ones
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // a wrong expectation on purpose shows that the latency check can fail
  int link_latency = 4;

  initial begin
    if ($test$plusargs("wrong_latency")) begin
      link_latency = 5;
    end
  end

  // control
  logic        cfg_load = 1'b0;
  logic [31:0] cfg_extents = '0;
  logic        start_ready;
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
  logic [1:0]  mon_addr_load;
  logic        mon_operand_load = 1'b0;
  logic        mon_pivot_load = 1'b0;
  logic        mon_pivot_done = 1'b0;
  logic [2:0]  mon_pivot_row = '0;
  logic [15:0] link_read_worst;
  logic [47:0] pivot_worst;
  logic [31:0] sites_done;

  nunki_ctrl u_ctrl (
    .clk              (clk),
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
    .mon_addr_load    (mon_addr_load),
    .mon_operand_load (mon_operand_load),
    .mon_pivot_load   (mon_pivot_load),
    .mon_pivot_done   (mon_pivot_done),
    .mon_pivot_row    (mon_pivot_row),
    .link_read_worst  (link_read_worst),
    .pivot_worst      (pivot_worst),
    .sites_done       (sites_done)
  );

  // link path
  logic [127:0] link_tdata = '0;
  logic         link_tvalid = 1'b0;
  logic         link_tlast = 1'b0;
  logic         link_tuser = 1'b0;
  logic         link_tready;
  logic         frame_error;
  logic [1:0]   wr_req;
  logic [1:0]   wr_ready;
  logic [127:0] wr_data;
  logic [8:0]   wr_macro_en;
  logic [8:0]   wr_macro_hi;
  logic [71:0]  wr_addr;
  logic [1:0]   bank_rd_req = '0;
  logic [7:0]   bank_rd_addr = '0;
  logic [575:0] bank_data [2];
  logic [1:0]   bank_valid;
  logic [575:0] link_data;
  logic         link_valid;

  nunki_loader u_loader (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .job_start   (job_start),
    .job_sites   (job_sites),
    .link_tdata  (link_tdata),
    .link_tvalid (link_tvalid),
    .link_tlast  (link_tlast),
    .link_tuser  (link_tuser),
    .link_tready (link_tready),
    .link_full   (link_full),
    .loader_done (loader_done),
    .frame_error (frame_error),
    .wr_req      (wr_req),
    .wr_ready    (wr_ready),
    .wr_data     (wr_data),
    .wr_macro_en (wr_macro_en),
    .wr_macro_hi (wr_macro_hi),
    .wr_addr     (wr_addr)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    nunki_link_bank u_bank (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (1'b0),
      .rd_req        (bank_rd_req[bank]),
      .rd_addr       (bank_rd_addr),
      .wr_req        (wr_req[bank]),
      .wr_data       (wr_data),
      .wr_macro_en   (wr_macro_en),
      .wr_macro_hi   (wr_macro_hi),
      .wr_addr       (wr_addr),
      .wr_ready      (wr_ready[bank]),
      .rd_data       (bank_data[bank]),
      .rd_valid      (bank_valid[bank]),
      .mon_addr_load (mon_addr_load[bank])
    );
  end

  nunki_link_select u_link_sel (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .bank0_data  (bank_data[0]),
    .bank0_valid (bank_valid[0]),
    .bank1_data  (bank_data[1]),
    .bank1_valid (bank_valid[1]),
    .link_data   (link_data),
    .link_valid  (link_valid)
  );

  // output buffer and inverse stream
  logic         obuf_we = 1'b0;
  logic [6:0]   obuf_waddr = '0;
  logic [63:0]  obuf_wdata = '0;
  logic         obuf_rreq;
  logic [6:0]   obuf_raddr;
  logic         obuf_rgrant;
  logic [63:0]  obuf_rdata;
  logic [127:0] inv_tdata;
  logic         inv_tvalid;
  logic         inv_tlast;
  logic         inv_tready = 1'b0;

  nunki_buffer u_out_buf (
    .clk     (clk),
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
    .clk            (clk),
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
    .inv_tvalid     (inv_tvalid),
    .inv_tlast      (inv_tlast),
    .inv_tready     (inv_tready)
  );

  // test data
  int job = 0;

  function automatic logic [63:0] link_word(input int job_number, input int site, input int word);
    return {8'hA0 | 8'(job_number), 24'(site), 16'(word), 16'(site * 7 + word * 3)};
  endfunction

  function automatic logic [63:0] inverse_word(input int job_number, input int site, input int word);
    return {8'h50 | 8'(job_number), 24'(site), 16'(word), 16'(site * 5 + word)};
  endfunction

  // link source, AXI4-Stream rules; beats before the job's first beat and
  // beats of the next job are offered too
  typedef struct {
    logic [127:0] data;
    logic         last;
    logic         user;
  } beat_t;

  beat_t source_queue [$];
  int    source_gap_percent = 30;
  int    beats_accepted = 0;

  task automatic queue_job_beats(input int job_number, input int sites, input int junk,
                                 input int bad_last_site, input int bad_last_beat,
                                 input int bad_user_site, input int bad_user_beat);
    beat_t beat;
    for (int index = 0; index < junk; index++) begin
      beat.data = {64'hDEAD_0000_0000_0000 | 64'(index), 64'hBAD};
      beat.last = index[0];
      beat.user = 1'b0;
      source_queue.push_back(beat);
    end
    for (int site = 0; site < sites; site++) begin
      for (int index = 0; index < 252; index++) begin
        beat.data = {link_word(job_number, site, 2 * index + 1), link_word(job_number, site, 2 * index)};
        beat.last = (index == 251);
        beat.user = (site == 0) && (index == 0);
        if (site == bad_last_site && index == bad_last_beat) begin
          beat.last = !beat.last;
        end
        if (site == bad_user_site && index == bad_user_beat) begin
          beat.user = 1'b1;
        end
        source_queue.push_back(beat);
      end
    end
  endtask

  always @(posedge clk) begin
    if (link_tvalid & link_tready) begin
      beats_accepted <= beats_accepted + 1;
    end
    if ((link_tvalid & link_tready) | !link_tvalid) begin
      if (source_queue.size() != 0 && $urandom_range(99) >= source_gap_percent) begin
        beat_t beat;
        beat = source_queue.pop_front();
        link_tvalid <= 1'b1;
        link_tdata <= beat.data;
        link_tlast <= beat.last;
        link_tuser <= beat.user;
      end else begin
        link_tvalid <= 1'b0;
        link_tdata <= 'x;
      end
    end
  end

  // engine role: read every link of each site, check data and latency
  typedef struct {
    int unsigned  edge_number;
    int           bank;
    logic         check;
    logic [575:0] data;
  } read_t;

  read_t read_queue [$];
  int    engine_sites = 0;
  int    reads_checked = 0;
  int    read_conflicts = 0;
  int    dummy_reads = 0;

  task automatic issue_read(input int bank, input int address, input logic check, input logic [575:0] data);
    read_t read;
    bank_rd_req = 2'b01 << bank;
    bank_rd_addr = 8'(address);
    tick();
    read.edge_number = cycle - 1;
    read.bank = bank;
    read.check = check;
    read.data = data;
    read_queue.push_back(read);
    bank_rd_req = '0;
    bank_rd_addr = 'x;
  endtask

  task automatic engine_site(input int job_number, input int site);
    int            bank;
    int            slot;
    int            order [56];
    logic [575:0]  expected;
    bank = (site >> 2) & 1;
    slot = site & 3;
    while (!link_full[site & 7]) begin
      tick();
    end
    for (int link = 0; link < 56; link++) begin
      order[link] = link;
    end
    order.shuffle();
    for (int index = 0; index < 56; index++) begin
      for (int element = 0; element < 9; element++) begin
        expected[64 * element +: 64] = link_word(job_number, site, 9 * order[index] + element);
      end
      issue_read(bank, 64 * slot + order[index], 1'b1, expected);
      if ($urandom_range(9) == 0) begin
        issue_read(1 - bank, $urandom_range(255), 1'b0, '0);
        dummy_reads++;
      end
      repeat ($urandom_range(3)) tick();
    end
    while (read_queue.size() != 0) begin
      tick();
    end
    engine_release = 1'b1;
    tick();
    engine_release = 1'b0;
    engine_sites++;
  endtask

  // address load and station timing, data, operand-load pulse
  always @(posedge clk) begin
    mon_operand_load <= 1'b0;
    if (!rst) begin
      if ((|wr_req) & (wr_req & bank_rd_req) != 0) begin
        read_conflicts++;
      end
      foreach (read_queue[index]) begin
        if (cycle == read_queue[index].edge_number + 1 && !mon_addr_load[read_queue[index].bank]) begin
          fail("no address-load pulse in the cycle after edge 0");
        end
      end
      if (bank_valid == 2'b11) begin
        fail("both banks valid at the select station");
      end
      if (link_valid) begin
        if (read_queue.size() == 0) begin
          fail("link_valid without a read");
        end else begin
          read_t read;
          read = read_queue.pop_front();
          if (cycle - read.edge_number != link_latency) begin
            fail($sformatf("link data at edge %0d after the address load, expected %0d",
                           cycle - read.edge_number, link_latency));
          end
          if (read.check && link_data !== read.data) begin
            fail($sformatf("link data %h, expected %h", link_data[127:0], read.data[127:0]));
          end
          reads_checked++;
          mon_operand_load <= 1'b1;
        end
      end
    end
  end

  // factorization role: fill output slots
  task automatic factor_site(input int job_number, input int site);
    while (out_full[site & 1] || engine_sites <= site) begin
      tick();
    end
    for (int word = 0; word < 42; word++) begin
      obuf_we = 1'b1;
      obuf_waddr = 7'(64 * (site & 1) + word);
      obuf_wdata = inverse_word(job_number, site, word);
      tick();
      obuf_we = 1'b0;
      obuf_waddr = 'x;
      obuf_wdata = 'x;
      if ($urandom_range(3) == 0) begin
        tick();
      end
    end
    factor_done = 1'b1;
    tick();
    factor_done = 1'b0;
  endtask

  // sink with random stalls, AXI4-Stream stability and content
  int sink_ready_percent = 60;
  int stream_site = 0;
  int stream_beat = 0;
  logic         held_valid = 1'b0;
  logic [127:0] held_data;
  logic         held_last;

  always @(posedge clk) begin
    inv_tready <= ($urandom_range(99) < sink_ready_percent);
    if (!rst) begin
      if (held_valid && (!inv_tvalid || inv_tdata !== held_data || inv_tlast !== held_last)) begin
        fail("inverse stream changed while stalled");
      end
      held_valid <= inv_tvalid & !inv_tready;
      held_data <= inv_tdata;
      held_last <= inv_tlast;
      if (inv_tvalid & inv_tready) begin
        if (inv_tdata !== {inverse_word(job, stream_site, 2 * stream_beat + 1), inverse_word(job, stream_site, 2 * stream_beat)}) begin
          fail($sformatf("inverse beat %0d of site %0d: %h", stream_beat, stream_site, inv_tdata));
        end
        if (inv_tlast !== (stream_beat == 20)) begin
          fail($sformatf("inv_tlast %b on beat %0d", inv_tlast, stream_beat));
        end
        if (stream_beat == 20) begin
          stream_beat <= 0;
          stream_site <= stream_site + 1;
        end else begin
          stream_beat <= stream_beat + 1;
        end
      end
    end
  end

  // pivot monitor stimulus: rows 0 to 4 take 14 edges, row 5 takes 9, and a
  // second pivot may start before the first ends
  int pivot_delay [6] = '{14, 14, 14, 14, 14, 9};
  int pivot_done_edges [$];

  task automatic pivot_pulses();
    for (int round = 0; round < 4; round++) begin
      for (int row = 0; row < 6; row++) begin
        mon_pivot_load = 1'b1;
        mon_pivot_row = 3'(row);
        tick();
        pivot_done_edges.push_back(cycle - 2 + pivot_delay[row]);
        mon_pivot_load = 1'b0;
        repeat (row == 2 ? 3 : 16) tick();
      end
    end
  endtask

  always @(posedge clk) begin
    mon_pivot_done <= 1'b0;
    if (pivot_done_edges.size() != 0 && cycle == pivot_done_edges[0]) begin
      void'(pivot_done_edges.pop_front());
      mon_pivot_done <= 1'b1;
    end
  end

  // a worst value changes only when a measurement stops, so in every cycle
  // it reads 0 or the job's figure, never a count still running
  logic monitor_reported = 1'b0;

  always @(posedge clk) begin
    if (!rst && !monitor_reported) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (!(link_read_worst[8 * bank +: 8] inside {8'd0, 8'd4})) begin
          fail($sformatf("link-read monitor %0d reads %0d", bank, link_read_worst[8 * bank +: 8]));
          monitor_reported = 1'b1;
        end
      end
      for (int row = 0; row < 6; row++) begin
        if (!(pivot_worst[8 * row +: 8] inside {8'd0, 8'(pivot_delay[row])})) begin
          fail($sformatf("pivot monitor %0d reads %0d", row, pivot_worst[8 * row +: 8]));
          monitor_reported = 1'b1;
        end
      end
    end
  end

  // beats of an abandoned job taken ahead of the next job and discarded
  int held_beats = 0;

  // one job
  task automatic run_job(input int job_number, input logic [31:0] extents, input int junk,
                         input int bad_last_site, input int bad_last_beat,
                         input int bad_user_site, input int bad_user_beat,
                         input logic expect_frame_error);
    int sites;
    int accepted_before;
    sites = extents[7:0] * extents[15:8] * extents[23:16] * extents[31:24];
    job = job_number;
    engine_sites = 0;
    stream_site = 0;
    stream_beat = 0;
    queue_job_beats(job_number, sites, junk, bad_last_site, bad_last_beat, bad_user_site, bad_user_beat);
    repeat (20) tick();
    if (link_tready) begin
      fail("link_tready high before the start");
    end
    accepted_before = beats_accepted;
    cfg_extents = extents;
    cfg_load = 1'b1;
    tick();
    cfg_load = 1'b0;
    while (!job_start) begin
      tick();
    end
    if (job_sites != 32'(sites)) begin
      fail($sformatf("job_sites %0d, expected %0d", job_sites, sites));
    end
    fork
      begin
        for (int site = 0; site < sites; site++) begin
          engine_site(job_number, site);
        end
      end
      begin
        for (int site = 0; site < sites; site++) begin
          factor_site(job_number, site);
        end
      end
      begin
        pivot_pulses();
      end
    join
    while (busy) begin
      tick();
    end
    if (!done) begin
      fail("done not set at the end of the job");
    end
    if (sites_done != 32'(sites) || stream_site != sites) begin
      fail($sformatf("sites done %0d, streamed %0d, expected %0d", sites_done, stream_site, sites));
    end
    if (beats_accepted - accepted_before != held_beats + junk + 252 * sites) begin
      fail($sformatf("accepted %0d beats, expected %0d", beats_accepted - accepted_before,
                     held_beats + junk + 252 * sites));
    end
    held_beats = 0;
    if (frame_error !== expect_frame_error) begin
      fail($sformatf("frame error %b, expected %b", frame_error, expect_frame_error));
    end
    if (link_full != 0 || out_full != 0) begin
      fail("slot flags left set at the end of the job");
    end
    if (link_read_worst != {8'd4, 8'd4}) begin
      fail($sformatf("link-read monitors %0d and %0d, expected 4", link_read_worst[7:0], link_read_worst[15:8]));
    end
    if (pivot_worst != {8'd9, 8'd14, 8'd14, 8'd14, 8'd14, 8'd14}) begin
      fail($sformatf("pivot monitors %h", pivot_worst));
    end
    $display("job %0d: %0d sites, %0d reads checked (%0d to the other bank), %0d write conflicts, frame error %b",
             job_number, sites, reads_checked, dummy_reads, read_conflicts, frame_error);
  endtask

  // the next job's beats wait while no job runs
  always @(posedge clk) begin
    if (!rst && link_tready && !busy) begin
      fail("link_tready high while no job runs");
    end
  end

  initial begin
    repeat (5) tick();
    rst = 1'b0;
    repeat (5) tick();

    // twelve sites reuse every link slot and both output slots
    run_job(1, {8'd3, 8'd1, 8'd2, 8'd2}, 7, -1, -1, -1, -1, 1'b0);

    // framing errors: a wrong tlast and a second tuser, still stored by count
    source_gap_percent = 0;
    sink_ready_percent = 100;
    run_job(2, {8'd1, 8'd1, 8'd2, 8'd1}, 0, 0, 100, 1, 5, 1'b1);

    // one site, with a long stalled sink
    source_gap_percent = 50;
    sink_ready_percent = 10;
    run_job(3, {8'd1, 8'd1, 8'd1, 8'd1}, 300, -1, -1, -1, -1, 1'b0);

    // beat 0 of another job held across a reset, then a job behind it
    source_gap_percent = 0;
    sink_ready_percent = 100;
    begin
      beat_t beat;
      beat.data = {link_word(9, 0, 1), link_word(9, 0, 0)};
      beat.last = 1'b0;
      beat.user = 1'b1;
      source_queue.push_back(beat);
    end
    while (!link_tvalid) begin
      tick();
    end
    rst = 1'b1;
    repeat (3) tick();
    rst = 1'b0;
    repeat (2) tick();
    held_beats = 1;
    run_job(4, {8'd1, 8'd1, 8'd1, 8'd1}, 0, -1, -1, -1, -1, 1'b0);

    if (read_conflicts == 0) begin
      fail("no read and write met in a bank");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(2_000_000_000);
    fail("time-out");
    $display("BENCH FAIL: time-out");
    $finish;
  end

endmodule
