diff -ruN a/rtl/rsu_mv_bin.sv b/rtl/rsu_mv_bin.sv
--- a/rtl/rsu_mv_bin.sv
+++ b/rtl/rsu_mv_bin.sv
@@ -160,12 +160,24 @@
   end
 
   // reserved bits
+  logic       reserved_event;
+  logic [1:0] reserved_quiet;
+
+  assign reserved_event = take && s_mv_tdata[63:54] != 10'd0;
+
+  // A clear reaches the core on the two clk edges after its write edge, so
+  // it is void on the two edges after an event, as for the clamp flags. The
+  // history has no reset: no vector is taken while the core reset is active.
+  always_ff @(posedge clk) begin
+    reserved_quiet <= {reserved_quiet[0], !reserved_event};
+  end
+
   always_ff @(posedge clk) begin
     if (core_reset) begin
       mv_reserved <= 1'b0;
-    end else if (take && s_mv_tdata[63:54] != 10'd0) begin
+    end else if (reserved_event) begin
       mv_reserved <= 1'b1;
-    end else if (error_clear) begin
+    end else if (error_clear && &reserved_quiet) begin
       mv_reserved <= 1'b0;
     end
   end
diff -ruN a/rtl/rsu_pix_fifo.sv b/rtl/rsu_pix_fifo.sv
--- a/rtl/rsu_pix_fifo.sv
+++ b/rtl/rsu_pix_fifo.sv
@@ -64,7 +64,8 @@
     end
   end
 
-  assign out_valid = out_valid_q;
+  // valid drops on the edge at which the reset becomes active, as the readies do
+  assign out_valid = out_valid_q & ~core_reset;
   assign out_data = out_data_q;
 
 endmodule
diff -ruN a/rtl/rsu_regs.sv b/rtl/rsu_regs.sv
--- a/rtl/rsu_regs.sv
+++ b/rtl/rsu_regs.sv
@@ -42,7 +42,7 @@
   output logic [5:0]  error_clear
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5253_5502;
+  localparam logic [31:0] ID_VALUE = 32'h5253_5503;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -213,10 +213,10 @@
   logic       done_event;
   logic [7:0] done_count;
 
-  assign done_event = (job_done_toggle != job_done_seen) & run;
+  assign done_event = (job_done_toggle != job_done_seen) & ~cfg_reset;
 
   always_ff @(posedge cfg_clk) begin
-    if (~run) begin
+    if (cfg_reset) begin
       job_done_seen <= 1'b0;
     end else if (done_event) begin
       job_done_seen <= job_done_toggle;
@@ -349,19 +349,27 @@
   assign read_index = ar_addr[11:2];
   assign read_sensor = read_index[1:0];
 
+  // a job that has started or ended in the core domain but not yet crossed
+  // is shown as the core sees it, so no read counts it twice or not at all
+  logic [1:0] status_queued;
+  logic [7:0] status_done;
+
+  assign status_queued = job_count - 2'(pop);
+  assign status_done = done_count + 8'(done_event);
+
   assign status_word = {
     1'b0,
     clamped,
     mv_reserved,
     tile_framing,
     overflow,
-    done_count,
+    status_done,
     select,
     complete,
     pending,
     1'b0,
     busy,
-    job_count
+    status_queued
   };
 
   always_comb begin
diff -ruN a/rtl/rsu_row_interp.sv b/rtl/rsu_row_interp.sv
--- a/rtl/rsu_row_interp.sv
+++ b/rtl/rsu_row_interp.sv
@@ -122,8 +122,10 @@
     end
   end
 
+  // the done pair is cleared in the register reset alone, so that a job
+  // that ends as the core reset begins is still counted
   always_ff @(posedge clk) begin
-    if (core_reset | cfg_reset) begin
+    if (cfg_reset) begin
       job_done_toggle <= 1'b0;
     end else if (job_end & ~cancelled) begin
       job_done_toggle <= ~job_done_toggle;
diff -ruN a/rtl/rsu_tile_buffer.sv b/rtl/rsu_tile_buffer.sv
--- a/rtl/rsu_tile_buffer.sv
+++ b/rtl/rsu_tile_buffer.sv
@@ -175,12 +175,22 @@
   assign s_tile_tready = tready_q & ~core_reset;
 
   // tlast belongs on beat 23 only
+  logic       framing_event;
+  logic [1:0] framing_quiet;
+
+  assign framing_event = beat_valid_q && (beat_last_q != beat_ends_row);
+
+  // a clear is void on the two edges after an event, as for mv_reserved
+  always_ff @(posedge clk) begin
+    framing_quiet <= {framing_quiet[0], !framing_event};
+  end
+
   always_ff @(posedge clk) begin
     if (core_reset) begin
       framing_q <= 1'b0;
-    end else if (beat_valid_q && (beat_last_q != beat_ends_row)) begin
+    end else if (framing_event) begin
       framing_q <= 1'b1;
-    end else if (error_clear) begin
+    end else if (error_clear && &framing_quiet) begin
       framing_q <= 1'b0;
     end
   end
