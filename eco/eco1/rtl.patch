diff -ruN a/rtl/rsu.sv b/rtl/rsu.sv
--- a/rtl/rsu.sv
+++ b/rtl/rsu.sv
@@ -82,7 +82,8 @@
   logic [3:0]   select;
   logic         tile_framing;
   logic         mv_reserved;
-  logic [1:0]   error_clear;
+  logic [5:0]   error_clear;
+  logic [3:0]   clamped;
   logic [3:0]   status_pending;
   logic [3:0]   bin_holding;
 
@@ -125,6 +126,7 @@
     .select(select),
     .tile_framing(tile_framing),
     .mv_reserved(mv_reserved),
+    .clamped(clamped),
     .error_clear(error_clear)
   );
 
@@ -285,7 +287,9 @@
     .select(select),
     .complete(complete),
     .smooth_done_valid(smooth_done_valid),
-    .smooth_done_sensor(smooth_done_sensor)
+    .smooth_done_sensor(smooth_done_sensor),
+    .clamp_clear(error_clear[5:2]),
+    .clamped(clamped)
   );
 
   // row interpolator and job control
diff -ruN a/rtl/rsu_regs.sv b/rtl/rsu_regs.sv
--- a/rtl/rsu_regs.sv
+++ b/rtl/rsu_regs.sv
@@ -38,10 +38,11 @@
   input  logic [3:0]  select,
   input  logic        tile_framing,
   input  logic        mv_reserved,
-  output logic [1:0]  error_clear
+  input  logic [3:0]  clamped,
+  output logic [5:0]  error_clear
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5253_5501;
+  localparam logic [31:0] ID_VALUE = 32'h5253_5502;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -292,11 +293,11 @@
 
   always_ff @(posedge cfg_clk) begin
     if (cfg_reset) begin
-      error_clear <= 2'b00;
+      error_clear <= 6'd0;
     end else if (status_clear) begin
-      error_clear <= wdata[26:25];
+      error_clear <= wdata[30:25];
     end else begin
-      error_clear <= 2'b00;
+      error_clear <= 6'd0;
     end
   end
 
@@ -349,7 +350,8 @@
   assign read_sensor = read_index[1:0];
 
   assign status_word = {
-    5'd0,
+    1'b0,
+    clamped,
     mv_reserved,
     tile_framing,
     overflow,
diff -ruN a/rtl/rsu_smoother.sv b/rtl/rsu_smoother.sv
--- a/rtl/rsu_smoother.sv
+++ b/rtl/rsu_smoother.sv
@@ -23,7 +23,10 @@
   output logic [3:0]   complete,
 
   output logic         smooth_done_valid,
-  output logic [1:0]   smooth_done_sensor
+  output logic [1:0]   smooth_done_sensor,
+
+  input  logic [3:0]   clamp_clear,
+  output logic [3:0]   clamped
 );
 
   import rsu_pkg::*;
@@ -138,6 +141,32 @@
     end
   end
 
+  // sticky clamp flags by sensor
+  logic       clamp_x;
+  logic       clamp_y;
+  logic       clamp_event;
+  logic [1:0] clamp_delay;
+  logic [3:0] clamp_mask;
+
+  assign clamp_x = $signed(scaled_x[24:8]) > 17'sd4096 || $signed(scaled_x[24:8]) < -17'sd4096;
+  assign clamp_y = $signed(scaled_y[24:8]) > 17'sd4096 || $signed(scaled_y[24:8]) < -17'sd4096;
+  assign clamp_event = busy && step == 3'd3 && (clamp_x || clamp_y);
+
+  // A clear is seen on the two clk edges after the cfg_clk edge that takes
+  // the STATUS write, so a clamp sets its flag again on both of them and a
+  // clamp on the write's own edge survives. sensor holds through step 5.
+  assign clamp_mask = clamp_event || clamp_delay != 2'd0 ? 4'd1 << sensor : 4'd0;
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      clamp_delay <= '0;
+      clamped <= '0;
+    end else begin
+      clamp_delay <= {clamp_delay[0], clamp_event};
+      clamped <= (clamped & ~clamp_clear) | clamp_mask;
+    end
+  end
+
   // keep products by nibbles
   logic [20:0] keep_low_x;
   logic [20:0] keep_low_y;
