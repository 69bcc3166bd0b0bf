diff -ruN a/rtl/stab_line_timer.sv b/rtl/stab_line_timer.sv
--- a/rtl/stab_line_timer.sv
+++ b/rtl/stab_line_timer.sv
@@ -123,7 +123,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       line          <= '0;
-      out_stab_en   <= 1'b1;
+      out_stab_en   <= 1'b0;
       out_band_log  <= 3'd7;
       out_pic_lines <= 11'd1556;
     end else if (phase == 12'd0 && current_valid) begin
diff -ruN a/rtl/stab_meta.sv b/rtl/stab_meta.sv
--- a/rtl/stab_meta.sv
+++ b/rtl/stab_meta.sv
@@ -13,6 +13,7 @@
   input  logic        rec_write,
   input  logic [15:0] rec_frame,
   input  logic [15:0] rec_flags,
+  input  logic        rec_stab_en,
   input  logic [15:0] rec_meas_x,
   input  logic [15:0] rec_meas_y,
   input  logic [15:0] rec_corr_x,
@@ -137,7 +138,7 @@
   assign packet_error = pkt_error_count != last_error_count;
 
   always_comb begin
-    flags                    = {4'd0, rec_flags[11:0]};
+    flags                    = {3'd0, rec_stab_en, rec_flags[11:0]};
     flags[FLAG_PACKET_ERROR] = packet_error;
     flags[FLAG_DROPPED]      = dropped;
   end
diff -ruN a/rtl/stab_pkg.sv b/rtl/stab_pkg.sv
--- a/rtl/stab_pkg.sv
+++ b/rtl/stab_pkg.sv
@@ -21,7 +21,7 @@
   localparam logic [2:0] ADDR_FAIL_LIMIT   = 3'd7;
 
   // REGISTER RESET VALUES
-  localparam logic [1:0]  CTRL_RESET         = 2'd3;
+  localparam logic [1:0]  CTRL_RESET         = 2'd2;
   localparam logic [2:0]  BAND_LOG_RESET     = 3'd7;
   localparam logic [10:0] PIC_LINES_RESET    = 11'd1556;
   localparam logic [10:0] H_X0_RESET         = 11'd896;
@@ -50,5 +50,6 @@
   localparam int FLAG_PACKET_ERROR = 9;
   localparam int FLAG_DROPPED      = 10;
   localparam int FLAG_FIRST_PASS   = 11;
+  localparam int FLAG_STAB_EN      = 12;
 
 endpackage
diff -ruN a/rtl/stab_smooth.sv b/rtl/stab_smooth.sv
--- a/rtl/stab_smooth.sv
+++ b/rtl/stab_smooth.sv
@@ -5,6 +5,7 @@
   input  logic        scan_en,
   input  logic        s_sof,
   input  logic [15:0] frame_count,
+  input  logic        cfg_stab_en,
   input  logic        cfg_first_pass,
   input  logic [2:0]  cfg_smooth_shift,
   input  logic [3:0]  cfg_fail_limit,
@@ -24,6 +25,7 @@
   output logic        rec_write,
   output logic [15:0] rec_frame,
   output logic [15:0] rec_flags,
+  output logic        rec_stab_en,
   output logic [15:0] rec_meas_x,
   output logic [15:0] rec_meas_y,
   output logic [15:0] rec_corr_x,
@@ -60,6 +62,7 @@
   logic        busy;
   logic        abort;
   logic [15:0] frame_number;
+  logic        frame_stab_en;
   logic        frame_first_pass;
   logic [12:0] latency;
 
@@ -69,10 +72,12 @@
     if (!rst_n) begin
       busy             <= 1'b0;
       frame_number     <= '0;
+      frame_stab_en    <= 1'b0;
       frame_first_pass <= 1'b0;
     end else if (s_sof) begin
       busy             <= 1'b1;
       frame_number     <= frame_count;
+      frame_stab_en    <= cfg_stab_en;
       frame_first_pass <= cfg_first_pass;
     end else if (corr_load) begin
       busy <= 1'b0;
@@ -284,4 +289,15 @@
     end
   end
 
+  // RECORD STAB_EN FLAG
+  // Loaded exactly when the record takes FIRST_PASS, but on the free clock, since the ECO builds it from a spare flop
+  // that has no clock gate. A record load finds the gate open, so the two registers load on the same edges.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rec_stab_en <= 1'b0;
+    end else if (abort || (meas_done && busy)) begin
+      rec_stab_en <= frame_stab_en;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/stab_top.sv b/rtl/stab_top.sv
--- a/rtl/stab_top.sv
+++ b/rtl/stab_top.sv
@@ -202,6 +202,7 @@
   logic        rec_write;
   logic [15:0] rec_frame;
   logic [15:0] rec_flags;
+  logic        rec_stab_en;
   logic [15:0] rec_meas_x;
   logic [15:0] rec_meas_y;
   logic [15:0] rec_corr_x;
@@ -214,6 +215,7 @@
     .scan_en          (scan_en),
     .s_sof            (s_sof),
     .frame_count      (frame_count),
+    .cfg_stab_en      (cfg_stab_en),
     .cfg_first_pass   (cfg_first_pass),
     .cfg_smooth_shift (cfg_smooth_shift),
     .cfg_fail_limit   (cfg_fail_limit),
@@ -233,6 +235,7 @@
     .rec_write        (rec_write),
     .rec_frame        (rec_frame),
     .rec_flags        (rec_flags),
+    .rec_stab_en      (rec_stab_en),
     .rec_meas_x       (rec_meas_x),
     .rec_meas_y       (rec_meas_y),
     .rec_corr_x       (rec_corr_x),
@@ -309,6 +312,7 @@
     .rec_write       (rec_write),
     .rec_frame       (rec_frame),
     .rec_flags       (rec_flags),
+    .rec_stab_en     (rec_stab_en),
     .rec_meas_x      (rec_meas_x),
     .rec_meas_y      (rec_meas_y),
     .rec_corr_x      (rec_corr_x),
