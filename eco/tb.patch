diff -ruN a/tb/stab_tb.sv b/tb/stab_tb.sv
--- a/tb/stab_tb.sv
+++ b/tb/stab_tb.sv
@@ -19,6 +19,7 @@
   localparam int MAX_RESETS = 64;
   localparam int NO_FRAME = 16'hFFFF;
   localparam int MAX_REPORTED = 12;
+  localparam string CASES = "build/eco/src/tests/cases/";  // the patched copy's cases, read from the project's root
 
   // PROGRAM OPCODES
   localparam int OP_LINE = 1;
@@ -27,6 +28,7 @@
   localparam int OP_CHECK = 4;
   localparam int OP_ARM = 5;
   localparam int OP_SEGMENT = 6;
+  localparam int OP_RESET = 7;
   localparam int OP_END = 15;
 
   // DUT PORTS
@@ -121,6 +123,9 @@
   int armed_cycle = 0;
   int armed_frame = 0;
   event arm_event;
+  int timed_kind = 0;
+  longint timed_edge = 0;
+  event timed_event;
   event reset_event;
   int known_latency [2] = '{default: 0};
   real last_meta_posedge = 0.0;
@@ -294,9 +299,9 @@
     string path;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     verbose = $test$plusargs("verbose");
-    path = {"tests/cases/", test_name, ".hex"};
+    path = {CASES, test_name, ".hex"};
     $readmemh(path, program_words);
-    path = {"tests/cases/", test_name, "_pixels.hex"};
+    path = {CASES, test_name, "_pixels.hex"};
     $readmemh(path, pixel_words);
     if (program_words[0] !== 32'h57AB0001) begin
       $display("ERROR: no program for test %s", test_name);
@@ -456,6 +461,15 @@
     end
   end
 
+  // A timed reset falls a set number of clk_px edges after its program point, inside the line that follows it.
+  initial begin
+    forever begin
+      @(timed_event);
+      while (px_edge < timed_edge) @(posedge clk_px);
+      pulse_reset(timed_kind);
+    end
+  end
+
   // PIXEL INPUT DRIVER
   localparam int S_START = 0;
   localparam int S_RESET = 1;
@@ -511,6 +525,11 @@
           armed_kind = program_words[program_counter][9:8];
           -> arm_event;
         end
+        OP_RESET: begin
+          timed_kind = program_words[program_counter][25:24];
+          timed_edge = px_edge + program_words[program_counter][23:0];
+          -> timed_event;
+        end
         OP_LINE, OP_IDLE, OP_SEGMENT, OP_END: begin
           position = 0;
           word_index = 0;
