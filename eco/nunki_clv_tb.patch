--- a/tb/nunki_clv_tb.sv
+++ b/tb/nunki_clv_tb.sv
@@ -1159,6 +1159,7 @@
     end
 
     held_beat_across_reset();
+    core_reset_frame("core_reset, FRAME");
   endtask
 
   // the core reset of the held beat falls 174 ps (7.83% of the fabric period) after START has been answered, before
@@ -1304,6 +1305,14 @@
     reg_expect(REG_ERROR, ERROR_CONFIG, "fabric_reset: START after release");
     reg_write(REG_ERROR, ERROR_CONFIG, "clear");
 
+    // a framed job, its FRAME cleared, then fabric resets alone
+    queue_framed_site(0);
+    configure(line_extents(1));
+    start_job();
+    finish_job(1, ERROR_FRAME, "fabric_reset, framed job");
+    clear_by_write_back(ERROR_FRAME, "fabric_reset, framed job");
+    fabric_reset_frame("fabric_reset, FRAME");
+
     load_case("s1");
     run_job(1, case_extents, "fabric_reset, job after the resets");
   endtask
@@ -1650,8 +1659,298 @@
     finish_job(sites, 32'd0, label);
   endtask
 
+  // level nunki_clv_m4_eco: ERROR.FRAME is write-1-to-clear
+
+  // one site of the loaded case with link_tlast on beat 0 as well, a framing error at the first beat
+  task automatic queue_framed_site(input int unsigned site);
+    for (int unsigned beat = 0; beat < LINK_BEATS; beat++)
+      source.push(case_links[site * LINK_BEATS + beat], beat == 0 || beat == LINK_BEATS - 1, beat == 0,
+                  beat == LINK_BEATS - 1);
+    queue_expect(site, 1);
+  endtask
+
+  // the software's clear: read ERROR, write the value back, read again until it reads zero
+  task automatic clear_by_write_back(input logic [31:0] expected, input string label);
+    logic [31:0] value;
+    reg_read(REG_ERROR, value);
+    if (value !== expected)
+      fail($sformatf("%s: ERROR reads %h before the write-back, expected %h", label, value, expected));
+    for (int round = 0; round < 3; round++) begin
+      if (value == 32'd0)
+        return;
+      reg_write(REG_ERROR, value, {label, ", write-back"});
+      reg_read(REG_ERROR, value);
+    end
+    fail($sformatf("%s: ERROR still reads %h after three write-backs", label, value));
+  endtask
+
+  // a series of accesses, one address phase in every fabric cycle
+  localparam int SERIES_MAX = 64;
+  logic series_write [0:SERIES_MAX-1];
+  logic [11:0] series_address [0:SERIES_MAX-1];
+  logic [31:0] series_write_data [0:SERIES_MAX-1];
+  logic [31:0] series_data [0:SERIES_MAX-1];
+
+  // reads of first, second and third in turn, over turn registers
+  task automatic fill_series(input logic [11:0] first, input logic [11:0] second, input logic [11:0] third,
+                             input int turn);
+    for (int index = 0; index < SERIES_MAX; index++) begin
+      series_write[index] = 1'b0;
+      series_address[index] = index % turn == 0 ? first : index % turn == 1 ? second : third;
+      series_write_data[index] = 32'd0;
+    end
+  endtask
+
+  task automatic series_put_write(input int index, input logic [11:0] address, input logic [31:0] data);
+    series_write[index] = 1'b1;
+    series_address[index] = address;
+    series_write_data[index] = data;
+  endtask
+
+  // every access must end OKAY; at_edge, if not 0, is the rising edge that must sample the first address phase
+  task automatic run_series(input int count, input realtime at_edge, input string label);
+    int unsigned tags [0:SERIES_MAX-1];
+    realtime times [0:SERIES_MAX-1];
+    logic error;
+    realtime now;
+
+    if (at_edge != 0.0) begin
+      now = $realtime;
+      if (at_edge - FABRIC_POST_LEAD < now)
+        fail($sformatf("%s: bench too late to post the accesses", label));
+      #(at_edge - FABRIC_POST_LEAD - now);
+    end else begin
+      @(negedge fabric_clk);
+    end
+    for (int index = 0; index < count; index++)
+      ahb.post(series_write[index], series_address[index], series_write_data[index], 3'd2, CHECK_OKAY, 32'd0, 32'd0,
+               label, tags[index]);
+    for (int index = 0; index < count; index++) begin
+      ahb.collect(tags[index], series_data[index], error, times[index]);
+      if (series_write[index] && series_address[index] == REG_START)
+        job_opened();
+      if (index > 0 && (times[index] - times[index - 1] < 2.212 || times[index] - times[index - 1] > 2.232))
+        fail($sformatf("%s: access %0d not in the cycle after access %0d", label, index, index - 1));
+    end
+    if (at_edge != 0.0 && (times[0] < at_edge - 0.01 || times[0] > at_edge + 0.01))
+      fail($sformatf("%s: first access sampled at %.3f ns, not at %.3f ns", label, times[0], at_edge));
+  endtask
+
+  // the reads after a START at index start, in a job after one with a framing error. START pending must read 1
+  // until it falls in a read that shows busy alone. FRAME must read 0 from the START on and 1 in every ERROR read
+  // after the fall, which is one cycle after the copy that ends START pending has loaded. SITES_DONE may read the
+  // last job's site until then, and must read 0 after the fall, because that copy was taken after the core started
+  // the job
+  task automatic check_start_window(input int start, input string label);
+    int fall;
+    int busy_seen;
+    int cleared;
+    logic [31:0] data;
+    fall = -1;
+    busy_seen = -1;
+    cleared = -1;
+    for (int index = start + 1; index < SERIES_MAX; index++) begin
+      data = series_data[index];
+      if (series_address[index] == REG_STATUS) begin
+        if (busy_seen < 0 && (data & STATUS_BUSY) != 0)
+          busy_seen = index - start;
+        if (fall < 0 && (data & STATUS_PENDING) == 0) begin
+          fall = index;
+          if (data !== STATUS_BUSY)
+            fail($sformatf("%s: START pending fell with STATUS %h, before a copy taken after the core took the start",
+                           label, data));
+        end else if (fall >= 0 && data !== STATUS_BUSY) begin
+          fail($sformatf("%s: STATUS reads %h %0d cycles after START, after START pending fell", label, data,
+                         index - start));
+        end else if (fall < 0 && data !== (STATUS_PENDING | STATUS_DONE) && data !== (STATUS_PENDING | STATUS_BUSY)) begin
+          fail($sformatf("%s: STATUS reads %h %0d cycles after START, while START is pending", label, data,
+                         index - start));
+        end
+      end else if (series_address[index] == REG_ERROR) begin
+        if (data !== (fall >= 0 ? ERROR_FRAME : 32'd0))
+          fail($sformatf("%s: ERROR reads %h %0d cycles after START, %0s START pending fell", label, data,
+                         index - start, fall < 0 ? "before" : "after"));
+      end else if (series_address[index] == REG_SITES_DONE) begin
+        if (cleared < 0 && data == 32'd0)
+          cleared = index - start;
+        if (data !== (cleared < 0 ? 32'd1 : 32'd0))
+          fail($sformatf("%s: SITES_DONE reads %h %0d cycles after START", label, data, index - start));
+        if (fall >= 0 && cleared < 0)
+          fail($sformatf("%s: SITES_DONE reads the last job's site after START pending fell", label));
+      end
+    end
+    if (fall < 0)
+      fail($sformatf("%s: START pending still reads 1 at the end of the series", label));
+    $display("%s: START pending fell in the read %0d cycles after START, busy first read %0d cycles after it%0s", label,
+             fall - start, busy_seen, cleared < 0 ? "" : $sformatf(", SITES_DONE 0 at %0d", cleared));
+  endtask
+
+  // a minimum-length fabric reset 0.6 ns (27% of the fabric period) after a rising fabric edge P, then the series
+  // from the first cycle after the release (P + 10 + RELEASE_EDGES); with the core idle the status crossing starts
+  // again from its reset, so the first copy loads in the same cycle of every such series
+  task automatic fabric_reset_series(input int count, input string label);
+    realtime first_edge;
+    @(posedge fabric_clk);
+    first_edge = $realtime + (10 + RELEASE_EDGES) * FABRIC_PERIOD;
+    #(FABRIC_RESET_PHASE);
+    fabric_reset_pin_low();
+    #(RESET_LENGTH);
+    fabric_rst_n = 1'b1;
+    run_series(count, first_edge, label);
+  endtask
+
+  // index of the first status copy after a fabric reset alone, with the last job done
+  localparam int RESET_SERIES = 24;
+
+  task automatic first_copy_after_reset(input string label, output int copy);
+    fill_series(REG_STATUS, REG_STATUS, REG_STATUS, 1);
+    fabric_reset_series(RESET_SERIES, {label, ", STATUS after the reset"});
+    copy = -1;
+    for (int index = 0; index < RESET_SERIES; index++) begin
+      if (copy < 0 && series_data[index] != 32'd0)
+        copy = index;
+      if (series_data[index] !== (copy < 0 ? 32'd0 : STATUS_DONE))
+        fail($sformatf("%s: STATUS reads %h %0d cycles after the reset's release", label, series_data[index], index));
+    end
+    if (copy <= 0)
+      fail($sformatf("%s: the first status copy after the reset is not seen to load (read %0d)", label, copy));
+  endtask
+
+  // a fabric reset alone clears FRAME and the first status copy after it sets FRAME again, in the next cycle; a
+  // write of 1 in that cycle loses to the set, one a cycle later clears FRAME for good
+  task automatic fabric_reset_frame(input string label);
+    int copy;
+    int set;
+    first_copy_after_reset(label, copy);
+
+    fill_series(REG_ERROR, REG_ERROR, REG_ERROR, 1);
+    fabric_reset_series(RESET_SERIES, {label, ", ERROR after the reset"});
+    set = -1;
+    for (int index = 0; index < RESET_SERIES; index++) begin
+      if (set < 0 && series_data[index] != 32'd0)
+        set = index;
+      if (series_data[index] !== (set < 0 ? 32'd0 : ERROR_FRAME))
+        fail($sformatf("%s: ERROR reads %h %0d cycles after the reset's release", label, series_data[index], index));
+    end
+    if (set != copy + 1)
+      fail($sformatf("%s: FRAME set %0d cycles after the reset's release, the first status copy loaded at %0d", label,
+                     set, copy));
+
+    fill_series(REG_ERROR, REG_ERROR, REG_ERROR, 1);
+    series_put_write(copy + 1, REG_ERROR, ERROR_FRAME);
+    fabric_reset_series(RESET_SERIES, {label, ", write of 1 after the set"});
+    for (int index = 0; index < RESET_SERIES; index++)
+      if (index != copy + 1 && series_data[index] !== 32'd0)
+        fail($sformatf("%s: ERROR reads %h %0d cycles after the reset's release, write of 1 at %0d", label,
+                       series_data[index], index, copy + 1));
+    reg_expect(REG_ERROR, 32'd0, {label, ": FRAME after a write of 1 in the cycle after the set"});
+
+    fill_series(REG_ERROR, REG_ERROR, REG_ERROR, 1);
+    series_put_write(copy, REG_ERROR, ERROR_FRAME);
+    fabric_reset_series(RESET_SERIES, {label, ", write of 1 in the cycle of the set"});
+    for (int index = 0; index < RESET_SERIES; index++)
+      if (index != copy && series_data[index] !== (index > copy ? ERROR_FRAME : 32'd0))
+        fail($sformatf("%s: ERROR reads %h %0d cycles after the reset's release, write of 1 at %0d (setting wins)",
+                       label, series_data[index], index, copy));
+    $display("%s: the first status copy loads %0d cycles after the reset's release, FRAME is set one cycle later",
+             label, copy);
+  endtask
+
+  // jobs back to back, each with a framing error on beat 0: the status copy reads the frame bit 1 from one job
+  // into the next, and START pending keeps that copy from setting FRAME
+  localparam int PHASES = 8;
+
+  task automatic framing_back_to_back();
+    int copy;
+    int start;
+    queue_framed_site(4);
+    configure(line_extents(1));
+    start_job();
+    finish_job(1, ERROR_FRAME, "framing, back to back");
+
+    // START clears FRAME, STATUS and ERROR read in turn; a START while busy sets BUSY, and the write-back clears both
+    queue_framed_site(5);
+    configure(line_extents(1));
+    fill_series(REG_STATUS, REG_ERROR, REG_STATUS, 2);
+    series_put_write(0, REG_START, 32'd1);
+    run_series(SERIES_MAX, 0.0, "framing, back to back, STATUS and ERROR");
+    check_start_window(0, "framing, back to back, STATUS and ERROR");
+    reg_write(REG_START, 32'd1, "framing: START while busy");
+    finish_job(1, ERROR_FRAME | ERROR_BUSY, "framing, back to back, STATUS and ERROR");
+    clear_by_write_back(ERROR_FRAME | ERROR_BUSY, "framing, back to back");
+
+    // START at each phase of the status crossing, which a fabric reset alone starts again from its reset; the
+    // configuration is written again after each reset, and STATUS, ERROR and SITES_DONE are read in turn
+    first_copy_after_reset("framing, phases", copy);
+    for (int phase = 0; phase < PHASES; phase++) begin
+      queue_framed_site(6 + phase % 6);
+      start = copy + 1 + phase;
+      fill_series(REG_STATUS, REG_ERROR, REG_SITES_DONE, 3);
+      series_put_write(0, REG_COEFF, case_coeff);
+      series_put_write(1, REG_DIAG, case_diag);
+      series_put_write(2, REG_EXTENTS, line_extents(1));
+      series_put_write(start, REG_START, 32'd1);
+      fabric_reset_series(SERIES_MAX, $sformatf("framing, START %0d cycles after the first copy", phase + 1));
+      check_start_window(start, $sformatf("framing, START %0d cycles after the first copy", phase + 1));
+
+      // a write of 1 while the job runs clears FRAME to the end of the job, which reports its error once
+      if (phase == PHASES - 1) begin
+        reg_write(REG_ERROR, ERROR_FRAME, "framing: write of 1 to FRAME while the job runs");
+        reg_expect(REG_ERROR, 32'd0, "framing: FRAME after a write of 1 while the job runs");
+      end
+      finish_job(1, phase == PHASES - 1 ? 32'd0 : ERROR_FRAME, $sformatf("framing, START %0d cycles after the first copy",
+                                                                       phase + 1));
+    end
+  endtask
+
+  // a read sampled at the first rising fabric edge after core_rst_n, low since 20 ns before now, rises
+  task automatic read_after_rise(input logic [11:0] address, input logic [31:0] expected, input string label);
+    realtime rise;
+    realtime edge_time;
+    realtime now;
+    int unsigned tag;
+    logic [31:0] read_data;
+    logic error;
+    realtime address_time;
+
+    now = $realtime;
+    rise = last_fall + RESET_LENGTH;
+    edge_time = FABRIC_FIRST_EDGE + FABRIC_PERIOD * $ceil((rise - FABRIC_FIRST_EDGE) / FABRIC_PERIOD + 0.0001);
+    if (edge_time - FABRIC_POST_LEAD < now)
+      fail($sformatf("%s: bench too late to post the read", label));
+    #(edge_time - FABRIC_POST_LEAD - now);
+    ahb.post(1'b0, address, 32'd0, 3'd2, CHECK_OKAY, expected, 32'hFFFFFFFF, label, tag);
+    ahb.collect(tag, read_data, error, address_time);
+    if (address_time < edge_time - 0.01 || address_time > edge_time + 0.01)
+      fail($sformatf("%s: sampled at %.3f ns, not at %.3f ns", label, address_time, edge_time));
+  endtask
+
+  // FRAME stays set through a core reset alone, read during the reset and in the first fabric cycle after it
+  task automatic core_reset_frame(input string label);
+    logic [31:0] status;
+    queue_framed_site(0);
+    configure(line_extents(1));
+    start_job();
+    finish_job(1, ERROR_FRAME, {label, ", framed job"});
+    fork
+      core_reset_pulse(0.27);
+      begin
+        @(negedge core_rst_n);
+        #(0.375 * RESET_LENGTH);
+        reg_expect(REG_ERROR, ERROR_FRAME, {label, ": FRAME during the core reset"});
+        read_after_rise(REG_ERROR, ERROR_FRAME, {label, ": FRAME in the first fabric cycle after the core reset"});
+      end
+    join
+    abandon_job(0);
+    wait_status(STATUS_CORE_RESET | STATUS_BUSY | STATUS_PENDING | STATUS_DONE, 32'd0, 30, {label, ": after the reset"},
+                status);
+    wait_fabric(40);
+    reg_expect(REG_ERROR, ERROR_FRAME, {label, ": FRAME after the core reset"});
+    clear_by_write_back(ERROR_FRAME, label);
+  endtask
+
   // one-site jobs with an early link_tlast, a missing link_tlast and a late link_tuser, then a clean one, each
-  // behind stale beats; every start clears FRAME
+  // behind stale beats and each ended by the software's write-back of ERROR; then jobs back to back
   task automatic run_framing();
     logic [31:0] status;
     int unsigned early_last;
@@ -1674,9 +1973,9 @@
       wait_status(STATUS_BUSY | STATUS_PENDING, STATUS_BUSY, 50, "framing: job running", status);
       reg_expect(REG_ERROR, 32'd0, $sformatf("framing: FRAME after the start of job %0d", job));
       finish_job(1, job < 3 ? ERROR_FRAME : 32'd0, $sformatf("framing, job %0d", job));
-      reg_write(REG_ERROR, ERROR_FRAME, "write of 1 to FRAME");
-      reg_expect(REG_ERROR, job < 3 ? ERROR_FRAME : 32'd0, "framing: FRAME is read-only");
+      clear_by_write_back(job < 3 ? ERROR_FRAME : 32'd0, $sformatf("framing, job %0d", job));
     end
+    framing_back_to_back();
   endtask
 
   task automatic run_edge();
@@ -1726,7 +2025,7 @@
       "both_reset": watchdog_ns = 80000.0;
       "cdc_reset": watchdog_ns = 800000.0;
       "backpressure": watchdog_ns = 1000000.0;
-      "framing": watchdog_ns = 80000.0;
+      "framing": watchdog_ns = 160000.0;
       "edge": watchdog_ns = 150000.0;
       default: fail($sformatf("unknown test %s", test_name));
     endcase
