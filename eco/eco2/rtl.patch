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
