--- a/rtl/nunki_regs.sv
+++ b/rtl/nunki_regs.sv
@@ -112,6 +112,7 @@
   // registers
   logic error_config;
   logic error_busy;
+  logic error_frame;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -148,6 +149,31 @@
     end
   end
 
+  // the copy can carry the last job's frame bit into the next job until the
+  // first copy after the acknowledge, so the bit counts only once START
+  // pending has fallen
+  logic frame_qualified;
+  logic frame_qualified_last;
+  logic frame_clear;
+
+  assign frame_qualified = status_frame & !start_pending;
+  assign frame_clear = (write_now & (data_index == ERROR) & ahb_hwdata[0]) | start_accept;
+
+  // no reset: the status copy is cleared in reset, so this flop follows it a cycle later
+  always_ff @(posedge clk) begin
+    frame_qualified_last <= frame_qualified;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      error_frame <= 1'b0;
+    end else if (frame_qualified & !frame_qualified_last) begin
+      error_frame <= 1'b1;
+    end else if (frame_clear) begin
+      error_frame <= 1'b0;
+    end
+  end
+
   // read data in the data phase
   logic [31:0] read_value;
 
@@ -155,7 +181,7 @@
     case (data_index)
       CONFIG: read_value = {IDENTIFIER, PIVOT_LOOP_PLANNED, LINK_READ_PLANNED, 8'(NUM_MULT)};
       STATUS: read_value = {28'd0, start_pending, core_in_reset, status_done, status_busy};
-      ERROR: read_value = {29'd0, error_busy, error_config, status_frame};
+      ERROR: read_value = {29'd0, error_busy, error_config, error_frame};
       COEFF: read_value = coeff;
       DIAG: read_value = diag;
       EXTENTS: read_value = extents;
