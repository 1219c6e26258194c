--- a/rtl/nr3d_pkg.sv
+++ b/rtl/nr3d_pkg.sv
@@ -2,7 +2,9 @@
 package nr3d_pkg;
 
   // ACTIVE PARAMETER SET
+  // BYPASS leads the set so that every other field keeps its bit position.
   typedef struct packed {
+    logic             bypass;
     logic             temporal_en;
     logic [11:0]      width;
     logic [11:0]      height;
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -24,6 +24,7 @@
 
   // RESET VALUES
   localparam params_t RESET_PARAMS = '{
+    bypass:      1'b0,
     temporal_en: 1'b0,
     width:       12'd1280,
     height:      12'd1024,
@@ -82,6 +83,7 @@
       case (reg_addr)
         REG_CTRL: begin
           registers.temporal_en <= reg_wdata[0];
+          registers.bypass      <= reg_wdata[1];
         end
         REG_FRAME_SIZE: begin
           registers.width  <= reg_wdata[11:0];
@@ -122,7 +124,7 @@
 
   always_comb begin
     case (reg_addr)
-      REG_CTRL:       read_word = {31'd0, registers.temporal_en};
+      REG_CTRL:       read_word = {30'd0, registers.bypass, registers.temporal_en};
       REG_FRAME_SIZE: read_word = {4'd0, registers.height, 4'd0, registers.width};
       REG_RANGE:      read_word = {13'd0, registers.shift, 7'd0, registers.lo};
       REG_SPATIAL0:   read_word = registers.ws[7:0];
--- a/rtl/filter_pipeline.sv
+++ b/rtl/filter_pipeline.sv
@@ -164,10 +164,15 @@
     end
   end
 
+  // BYPASS
+  // A bypassed frame takes every spatial weight as 0, so the dividers return
+  // the center, a gain of 0, so the sharpening term is 0, and no blending, so
+  // the blend returns its current value. The output beat is then the input
+  // beat of the same pixel. The previous-frame stream is read as before.
   logic [8:0][3:0] spatial;
 
   always_ff @(posedge pipe_clk[WEIGHT]) begin
-    spatial <= params.ws;
+    spatial <= params.bypass ? '0 : params.ws;
   end
 
   // TAPS
@@ -440,7 +445,7 @@
     .stage_enable({stage_enable[SHARPEN], stage_enable[CLASS:COPY]}),
     .luma        (luma),
     .core        (params.core),
-    .gain        (params.gain),
+    .gain        (params.bypass ? 8'd0 : params.gain),
     .term        (term),
     .filtered_y  (quotient[0]),
     .delayed_term(term_line[SHARPEN-1].value),
@@ -500,7 +505,7 @@
 
     if (s == COPY) begin : load
       always_ff @(posedge pipe_clk[s]) begin
-        temporal   <= win_blend;
+        temporal   <= win_blend & ~params.bypass;
         previous_y <= prev_y[1][1];
         previous_c <= prev_c;
       end
