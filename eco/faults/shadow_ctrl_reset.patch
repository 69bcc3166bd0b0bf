A deliberate test bug: the shadow CTRL register alone resets to 3 again, so the shadow set holds STAB_EN after reset.

diff -ruN a/build/eco/src/rtl/stab_pkt.sv b/build/eco/src/rtl/stab_pkt.sv
--- a/build/eco/src/rtl/stab_pkt.sv
+++ b/build/eco/src/rtl/stab_pkt.sv
@@ -321,7 +321,7 @@
 
   always_ff @(posedge shadow_clk or negedge rst_n) begin
     if (!rst_n) begin
-      shadow_ctrl         <= CTRL_RESET;
+      shadow_ctrl         <= 2'd3;
       shadow_band_log     <= BAND_LOG_RESET;
       shadow_pic_lines    <= PIC_LINES_RESET;
       shadow_h_x0         <= H_X0_RESET;
