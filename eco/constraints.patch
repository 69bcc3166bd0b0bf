diff -ruN a/flow/constraints/stab_func.sdc b/flow/constraints/stab_func.sdc
--- a/flow/constraints/stab_func.sdc
+++ b/flow/constraints/stab_func.sdc
@@ -60,7 +60,8 @@
 # The two clocks are asynchronous. Each crossing is bounded to one clk_px period from launch to capture, clock latency
 # ignored, and none has a hold check because the capturing side never relies on the launching edge.
 set sync_inputs [get_pins {u_meta.*sync*.stage1*/D}]
-set fifo_words [get_cells {u_meta.entry_*}]
+# Since release 1.3 bit 12 of entry 0 and entry 1 is held in a spare flop that the ECO took for it
+set fifo_words [get_cells {u_meta.entry_* spare_px_068_flop1 spare_px_069_flop0}]
 
 # Gray pointers, the clear handshake and the raw resets' run levels enter two-flop synchronizers, and the bound keeps the bits of one pointer within a period of each other
 set_max_delay 8.47 -ignore_clock_latency -to $sync_inputs
diff -ruN a/flow/constraints/stab_shift.sdc b/flow/constraints/stab_shift.sdc
--- a/flow/constraints/stab_shift.sdc
+++ b/flow/constraints/stab_shift.sdc
@@ -62,7 +62,8 @@
 # The functional crossings stay in the netlist during shift. They keep the bounds of the functional mode, widened to
 # one scan period, and have no hold check for the same reasons.
 set sync_inputs [get_pins {u_meta.*sync*.stage1*/D}]
-set fifo_words [get_cells {u_meta.entry_*}]
+# Since release 1.3 bit 12 of entry 0 and entry 1 is held in a spare flop that the ECO took for it
+set fifo_words [get_cells {u_meta.entry_* spare_px_068_flop1 spare_px_069_flop0}]
 
 # Gray pointers, the clear handshake and the raw resets' run levels enter two-flop synchronizers
 set_max_delay 40.0 -ignore_clock_latency -to $sync_inputs
