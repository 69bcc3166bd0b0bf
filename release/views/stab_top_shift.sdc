###############################################################################
# Created by write_sdc
###############################################################################
current_design stab_top
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk_px -period 40.0000 [get_ports {clk_px}]
set_clock_uncertainty -setup 0.2500 clk_px
set_clock_uncertainty -hold 0.0500 clk_px
set_propagated_clock [get_clocks {clk_px}]
create_clock -name clk_meta -period 40.0000 [get_ports {clk_meta}]
set_clock_uncertainty -setup 0.2500 clk_meta
set_clock_uncertainty -hold 0.0500 clk_meta
set_propagated_clock [get_clocks {clk_meta}]
set_input_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_ready}]
set_input_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_ready}]
set_input_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_data[0]}]
set_input_delay 3.4000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_data[10]}]
set_input_delay 3.4000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_data[11]}]
set_input_delay 3.4000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_data[12]}]
set_input_delay 3.4000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_data[13]}]
set_input_delay 3.4000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_data[14]}]
set_input_delay 3.4000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_data[15]}]
set_input_delay 3.4000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_data[1]}]
set_input_delay 3.4000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_data[2]}]
set_input_delay 3.4000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_data[3]}]
set_input_delay 3.4000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_data[4]}]
set_input_delay 3.4000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_data[5]}]
set_input_delay 3.4000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_data[6]}]
set_input_delay 3.4000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_data[7]}]
set_input_delay 3.4000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_data[8]}]
set_input_delay 3.4000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_data[9]}]
set_input_delay 3.4000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_sof}]
set_input_delay 3.4000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_sof}]
set_input_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_sol}]
set_input_delay 3.4000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_sol}]
set_input_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_valid}]
set_input_delay 3.4000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_in_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk_meta}] -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {rst_meta_n}]
set_input_delay 0.0000 -clock [get_clocks {clk_px}] -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {rst_px_n}]
set_input_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 10.0000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 10.0000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 10.0000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 10.0000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 10.0000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 10.0000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 10.0000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 10.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {scan_in[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[0]}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[10]}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[11]}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[12]}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[13]}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[14]}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[15]}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[16]}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[17]}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[18]}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[19]}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[1]}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[20]}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[21]}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[22]}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[23]}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[24]}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[25]}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[26]}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[27]}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[28]}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[29]}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[2]}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[30]}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[31]}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[3]}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[4]}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[5]}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[6]}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[7]}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[8]}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[9]}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_last}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_last}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_valid}]
set_output_delay 9.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {meta_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_data[0]}]
set_output_delay 3.8000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_data[10]}]
set_output_delay 3.8000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_data[11]}]
set_output_delay 3.8000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_data[12]}]
set_output_delay 3.8000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_data[13]}]
set_output_delay 3.8000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_data[14]}]
set_output_delay 3.8000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_data[15]}]
set_output_delay 3.8000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_data[1]}]
set_output_delay 3.8000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_data[2]}]
set_output_delay 3.8000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_data[3]}]
set_output_delay 3.8000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_data[4]}]
set_output_delay 3.8000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_data[5]}]
set_output_delay 3.8000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_data[6]}]
set_output_delay 3.8000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_data[7]}]
set_output_delay 3.8000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_data[8]}]
set_output_delay 3.8000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_data[9]}]
set_output_delay 3.8000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_sof}]
set_output_delay 3.8000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_sof}]
set_output_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_sol}]
set_output_delay 3.8000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_sol}]
set_output_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_valid}]
set_output_delay 3.8000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {px_out_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 10.0000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 10.0000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 10.0000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 10.0000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 10.0000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 10.0000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_px}] -min -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 10.0000 -clock [get_clocks {clk_px}] -max -add_delay -reference_pin [get_pins {u_warp.weights_x[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_meta}] -min -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 10.0000 -clock [get_clocks {clk_meta}] -max -add_delay -reference_pin [get_pins {u_meta.beats_left[92]$_SDFFCE_PN0P_/CLK}] [get_ports {scan_out[7]}]
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_meta.entry_0[0]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[0]$_DFFE_PP__4153}]\
           [get_cells {u_meta.entry_0[100]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[100]$_DFFE_PP__4154}]\
           [get_cells {u_meta.entry_0[101]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[101]$_DFFE_PP__4155}]\
           [get_cells {u_meta.entry_0[102]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[102]$_DFFE_PP__4156}]\
           [get_cells {u_meta.entry_0[103]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[103]$_DFFE_PP__4157}]\
           [get_cells {u_meta.entry_0[104]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[104]$_DFFE_PP__4158}]\
           [get_cells {u_meta.entry_0[105]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[105]$_DFFE_PP__4159}]\
           [get_cells {u_meta.entry_0[106]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[106]$_DFFE_PP__4160}]\
           [get_cells {u_meta.entry_0[107]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[107]$_DFFE_PP__4161}]\
           [get_cells {u_meta.entry_0[108]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[108]$_DFFE_PP__4162}]\
           [get_cells {u_meta.entry_0[10]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[10]$_DFFE_PP__4163}]\
           [get_cells {u_meta.entry_0[112]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[112]$_DFFE_PP__4164}]\
           [get_cells {u_meta.entry_0[113]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[113]$_DFFE_PP__4165}]\
           [get_cells {u_meta.entry_0[114]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[114]$_DFFE_PP__4166}]\
           [get_cells {u_meta.entry_0[115]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[115]$_DFFE_PP__4167}]\
           [get_cells {u_meta.entry_0[116]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[116]$_DFFE_PP__4168}]\
           [get_cells {u_meta.entry_0[117]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[117]$_DFFE_PP__4169}]\
           [get_cells {u_meta.entry_0[118]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[118]$_DFFE_PP__4170}]\
           [get_cells {u_meta.entry_0[119]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[119]$_DFFE_PP__4171}]\
           [get_cells {u_meta.entry_0[11]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[11]$_DFFE_PP__4172}]\
           [get_cells {u_meta.entry_0[120]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[120]$_DFFE_PP__4173}]\
           [get_cells {u_meta.entry_0[121]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[121]$_DFFE_PP__4174}]\
           [get_cells {u_meta.entry_0[122]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[122]$_DFFE_PP__4175}]\
           [get_cells {u_meta.entry_0[123]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[123]$_DFFE_PP__4176}]\
           [get_cells {u_meta.entry_0[124]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[124]$_DFFE_PP__4177}]\
           [get_cells {u_meta.entry_0[125]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[125]$_DFFE_PP__4178}]\
           [get_cells {u_meta.entry_0[126]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[126]$_DFFE_PP__4179}]\
           [get_cells {u_meta.entry_0[127]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[127]$_DFFE_PP__4180}]\
           [get_cells {u_meta.entry_0[16]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[16]$_DFFE_PP__4181}]\
           [get_cells {u_meta.entry_0[17]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[17]$_DFFE_PP__4182}]\
           [get_cells {u_meta.entry_0[18]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[18]$_DFFE_PP__4183}]\
           [get_cells {u_meta.entry_0[19]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[19]$_DFFE_PP__4184}]\
           [get_cells {u_meta.entry_0[1]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[1]$_DFFE_PP__4185}]\
           [get_cells {u_meta.entry_0[20]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[20]$_DFFE_PP__4186}]\
           [get_cells {u_meta.entry_0[21]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[21]$_DFFE_PP__4187}]\
           [get_cells {u_meta.entry_0[22]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[22]$_DFFE_PP__4188}]\
           [get_cells {u_meta.entry_0[23]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[23]$_DFFE_PP__4189}]\
           [get_cells {u_meta.entry_0[24]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[24]$_DFFE_PP__4190}]\
           [get_cells {u_meta.entry_0[25]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[25]$_DFFE_PP__4191}]\
           [get_cells {u_meta.entry_0[26]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[26]$_DFFE_PP__4192}]\
           [get_cells {u_meta.entry_0[27]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[27]$_DFFE_PP__4193}]\
           [get_cells {u_meta.entry_0[28]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[28]$_DFFE_PP__4194}]\
           [get_cells {u_meta.entry_0[29]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[29]$_DFFE_PP__4195}]\
           [get_cells {u_meta.entry_0[2]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[2]$_DFFE_PP__4196}]\
           [get_cells {u_meta.entry_0[30]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[30]$_DFFE_PP__4197}]\
           [get_cells {u_meta.entry_0[31]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[31]$_DFFE_PP__4198}]\
           [get_cells {u_meta.entry_0[32]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[32]$_DFFE_PP__4199}]\
           [get_cells {u_meta.entry_0[33]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[33]$_DFFE_PP__4200}]\
           [get_cells {u_meta.entry_0[34]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[34]$_DFFE_PP__4201}]\
           [get_cells {u_meta.entry_0[35]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[35]$_DFFE_PP__4202}]\
           [get_cells {u_meta.entry_0[36]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[36]$_DFFE_PP__4203}]\
           [get_cells {u_meta.entry_0[37]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[37]$_DFFE_PP__4204}]\
           [get_cells {u_meta.entry_0[38]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[38]$_DFFE_PP__4205}]\
           [get_cells {u_meta.entry_0[39]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[39]$_DFFE_PP__4206}]\
           [get_cells {u_meta.entry_0[3]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[3]$_DFFE_PP__4207}]\
           [get_cells {u_meta.entry_0[40]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[40]$_DFFE_PP__4208}]\
           [get_cells {u_meta.entry_0[41]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[41]$_DFFE_PP__4209}]\
           [get_cells {u_meta.entry_0[42]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[42]$_DFFE_PP__4210}]\
           [get_cells {u_meta.entry_0[43]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[43]$_DFFE_PP__4211}]\
           [get_cells {u_meta.entry_0[47]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[47]$_DFFE_PP__4212}]\
           [get_cells {u_meta.entry_0[48]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[48]$_DFFE_PP__4213}]\
           [get_cells {u_meta.entry_0[49]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[49]$_DFFE_PP__4214}]\
           [get_cells {u_meta.entry_0[4]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[4]$_DFFE_PP__4215}]\
           [get_cells {u_meta.entry_0[50]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[50]$_DFFE_PP__4216}]\
           [get_cells {u_meta.entry_0[51]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[51]$_DFFE_PP__4217}]\
           [get_cells {u_meta.entry_0[52]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[52]$_DFFE_PP__4218}]\
           [get_cells {u_meta.entry_0[53]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[53]$_DFFE_PP__4219}]\
           [get_cells {u_meta.entry_0[54]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[54]$_DFFE_PP__4220}]\
           [get_cells {u_meta.entry_0[55]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[55]$_DFFE_PP__4221}]\
           [get_cells {u_meta.entry_0[56]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[56]$_DFFE_PP__4222}]\
           [get_cells {u_meta.entry_0[57]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[57]$_DFFE_PP__4223}]\
           [get_cells {u_meta.entry_0[58]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[58]$_DFFE_PP__4224}]\
           [get_cells {u_meta.entry_0[59]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[59]$_DFFE_PP__4225}]\
           [get_cells {u_meta.entry_0[5]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[5]$_DFFE_PP__4226}]\
           [get_cells {u_meta.entry_0[63]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[63]$_DFFE_PP__4227}]\
           [get_cells {u_meta.entry_0[64]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[64]$_DFFE_PP__4228}]\
           [get_cells {u_meta.entry_0[65]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[65]$_DFFE_PP__4229}]\
           [get_cells {u_meta.entry_0[66]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[66]$_DFFE_PP__4230}]\
           [get_cells {u_meta.entry_0[67]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[67]$_DFFE_PP__4231}]\
           [get_cells {u_meta.entry_0[68]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[68]$_DFFE_PP__4232}]\
           [get_cells {u_meta.entry_0[69]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[69]$_DFFE_PP__4233}]\
           [get_cells {u_meta.entry_0[6]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[6]$_DFFE_PP__4234}]\
           [get_cells {u_meta.entry_0[70]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[70]$_DFFE_PP__4235}]\
           [get_cells {u_meta.entry_0[79]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[79]$_DFFE_PP__4236}]\
           [get_cells {u_meta.entry_0[7]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[7]$_DFFE_PP__4237}]\
           [get_cells {u_meta.entry_0[80]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[80]$_DFFE_PP__4238}]\
           [get_cells {u_meta.entry_0[81]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[81]$_DFFE_PP__4239}]\
           [get_cells {u_meta.entry_0[82]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[82]$_DFFE_PP__4240}]\
           [get_cells {u_meta.entry_0[83]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[83]$_DFFE_PP__4241}]\
           [get_cells {u_meta.entry_0[84]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[84]$_DFFE_PP__4242}]\
           [get_cells {u_meta.entry_0[85]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[85]$_DFFE_PP__4243}]\
           [get_cells {u_meta.entry_0[86]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[86]$_DFFE_PP__4244}]\
           [get_cells {u_meta.entry_0[87]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[87]$_DFFE_PP__4245}]\
           [get_cells {u_meta.entry_0[88]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[88]$_DFFE_PP__4246}]\
           [get_cells {u_meta.entry_0[89]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[89]$_DFFE_PP__4247}]\
           [get_cells {u_meta.entry_0[8]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[8]$_DFFE_PP__4248}]\
           [get_cells {u_meta.entry_0[90]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[90]$_DFFE_PP__4249}]\
           [get_cells {u_meta.entry_0[95]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[95]$_DFFE_PP__4250}]\
           [get_cells {u_meta.entry_0[96]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[96]$_DFFE_PP__4251}]\
           [get_cells {u_meta.entry_0[97]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[97]$_DFFE_PP__4252}]\
           [get_cells {u_meta.entry_0[98]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[98]$_DFFE_PP__4253}]\
           [get_cells {u_meta.entry_0[99]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[99]$_DFFE_PP__4254}]\
           [get_cells {u_meta.entry_0[9]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[9]$_DFFE_PP__4255}]\
           [get_cells {u_meta.entry_1[0]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[0]$_DFFE_PP__4256}]\
           [get_cells {u_meta.entry_1[100]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[100]$_DFFE_PP__4257}]\
           [get_cells {u_meta.entry_1[101]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[101]$_DFFE_PP__4258}]\
           [get_cells {u_meta.entry_1[102]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[102]$_DFFE_PP__4259}]\
           [get_cells {u_meta.entry_1[103]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[103]$_DFFE_PP__4260}]\
           [get_cells {u_meta.entry_1[104]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[104]$_DFFE_PP__4261}]\
           [get_cells {u_meta.entry_1[105]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[105]$_DFFE_PP__4262}]\
           [get_cells {u_meta.entry_1[106]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[106]$_DFFE_PP__4263}]\
           [get_cells {u_meta.entry_1[107]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[107]$_DFFE_PP__4264}]\
           [get_cells {u_meta.entry_1[108]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[108]$_DFFE_PP__4265}]\
           [get_cells {u_meta.entry_1[10]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[10]$_DFFE_PP__4266}]\
           [get_cells {u_meta.entry_1[112]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[112]$_DFFE_PP__4267}]\
           [get_cells {u_meta.entry_1[113]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[113]$_DFFE_PP__4268}]\
           [get_cells {u_meta.entry_1[114]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[114]$_DFFE_PP__4269}]\
           [get_cells {u_meta.entry_1[115]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[115]$_DFFE_PP__4270}]\
           [get_cells {u_meta.entry_1[116]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[116]$_DFFE_PP__4271}]\
           [get_cells {u_meta.entry_1[117]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[117]$_DFFE_PP__4272}]\
           [get_cells {u_meta.entry_1[118]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[118]$_DFFE_PP__4273}]\
           [get_cells {u_meta.entry_1[119]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[119]$_DFFE_PP__4274}]\
           [get_cells {u_meta.entry_1[11]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[11]$_DFFE_PP__4275}]\
           [get_cells {u_meta.entry_1[120]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[120]$_DFFE_PP__4276}]\
           [get_cells {u_meta.entry_1[121]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[121]$_DFFE_PP__4277}]\
           [get_cells {u_meta.entry_1[122]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[122]$_DFFE_PP__4278}]\
           [get_cells {u_meta.entry_1[123]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[123]$_DFFE_PP__4279}]\
           [get_cells {u_meta.entry_1[124]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[124]$_DFFE_PP__4280}]\
           [get_cells {u_meta.entry_1[125]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[125]$_DFFE_PP__4281}]\
           [get_cells {u_meta.entry_1[126]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[126]$_DFFE_PP__4282}]\
           [get_cells {u_meta.entry_1[127]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[127]$_DFFE_PP__4283}]\
           [get_cells {u_meta.entry_1[16]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[16]$_DFFE_PP__4284}]\
           [get_cells {u_meta.entry_1[17]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[17]$_DFFE_PP__4285}]\
           [get_cells {u_meta.entry_1[18]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[18]$_DFFE_PP__4286}]\
           [get_cells {u_meta.entry_1[19]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[19]$_DFFE_PP__4287}]\
           [get_cells {u_meta.entry_1[1]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[1]$_DFFE_PP__4288}]\
           [get_cells {u_meta.entry_1[20]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[20]$_DFFE_PP__4289}]\
           [get_cells {u_meta.entry_1[21]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[21]$_DFFE_PP__4290}]\
           [get_cells {u_meta.entry_1[22]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[22]$_DFFE_PP__4291}]\
           [get_cells {u_meta.entry_1[23]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[23]$_DFFE_PP__4292}]\
           [get_cells {u_meta.entry_1[24]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[24]$_DFFE_PP__4293}]\
           [get_cells {u_meta.entry_1[25]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[25]$_DFFE_PP__4294}]\
           [get_cells {u_meta.entry_1[26]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[26]$_DFFE_PP__4295}]\
           [get_cells {u_meta.entry_1[27]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[27]$_DFFE_PP__4296}]\
           [get_cells {u_meta.entry_1[28]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[28]$_DFFE_PP__4297}]\
           [get_cells {u_meta.entry_1[29]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[29]$_DFFE_PP__4298}]\
           [get_cells {u_meta.entry_1[2]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[2]$_DFFE_PP__4299}]\
           [get_cells {u_meta.entry_1[30]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[30]$_DFFE_PP__4300}]\
           [get_cells {u_meta.entry_1[31]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[31]$_DFFE_PP__4301}]\
           [get_cells {u_meta.entry_1[32]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[32]$_DFFE_PP__4302}]\
           [get_cells {u_meta.entry_1[33]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[33]$_DFFE_PP__4303}]\
           [get_cells {u_meta.entry_1[34]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[34]$_DFFE_PP__4304}]\
           [get_cells {u_meta.entry_1[35]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[35]$_DFFE_PP__4305}]\
           [get_cells {u_meta.entry_1[36]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[36]$_DFFE_PP__4306}]\
           [get_cells {u_meta.entry_1[37]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[37]$_DFFE_PP__4307}]\
           [get_cells {u_meta.entry_1[38]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[38]$_DFFE_PP__4308}]\
           [get_cells {u_meta.entry_1[39]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[39]$_DFFE_PP__4309}]\
           [get_cells {u_meta.entry_1[3]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[3]$_DFFE_PP__4310}]\
           [get_cells {u_meta.entry_1[40]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[40]$_DFFE_PP__4311}]\
           [get_cells {u_meta.entry_1[41]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[41]$_DFFE_PP__4312}]\
           [get_cells {u_meta.entry_1[42]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[42]$_DFFE_PP__4313}]\
           [get_cells {u_meta.entry_1[43]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[43]$_DFFE_PP__4314}]\
           [get_cells {u_meta.entry_1[47]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[47]$_DFFE_PP__4315}]\
           [get_cells {u_meta.entry_1[48]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[48]$_DFFE_PP__4316}]\
           [get_cells {u_meta.entry_1[49]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[49]$_DFFE_PP__4317}]\
           [get_cells {u_meta.entry_1[4]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[4]$_DFFE_PP__4318}]\
           [get_cells {u_meta.entry_1[50]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[50]$_DFFE_PP__4319}]\
           [get_cells {u_meta.entry_1[51]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[51]$_DFFE_PP__4320}]\
           [get_cells {u_meta.entry_1[52]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[52]$_DFFE_PP__4321}]\
           [get_cells {u_meta.entry_1[53]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[53]$_DFFE_PP__4322}]\
           [get_cells {u_meta.entry_1[54]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[54]$_DFFE_PP__4323}]\
           [get_cells {u_meta.entry_1[55]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[55]$_DFFE_PP__4324}]\
           [get_cells {u_meta.entry_1[56]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[56]$_DFFE_PP__4325}]\
           [get_cells {u_meta.entry_1[57]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[57]$_DFFE_PP__4326}]\
           [get_cells {u_meta.entry_1[58]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[58]$_DFFE_PP__4327}]\
           [get_cells {u_meta.entry_1[59]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[59]$_DFFE_PP__4328}]\
           [get_cells {u_meta.entry_1[5]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[5]$_DFFE_PP__4329}]\
           [get_cells {u_meta.entry_1[63]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[63]$_DFFE_PP__4330}]\
           [get_cells {u_meta.entry_1[64]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[64]$_DFFE_PP__4331}]\
           [get_cells {u_meta.entry_1[65]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[65]$_DFFE_PP__4332}]\
           [get_cells {u_meta.entry_1[66]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[66]$_DFFE_PP__4333}]\
           [get_cells {u_meta.entry_1[67]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[67]$_DFFE_PP__4334}]\
           [get_cells {u_meta.entry_1[68]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[68]$_DFFE_PP__4335}]\
           [get_cells {u_meta.entry_1[69]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[69]$_DFFE_PP__4336}]\
           [get_cells {u_meta.entry_1[6]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[6]$_DFFE_PP__4337}]\
           [get_cells {u_meta.entry_1[70]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[70]$_DFFE_PP__4338}]\
           [get_cells {u_meta.entry_1[79]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[79]$_DFFE_PP__4339}]\
           [get_cells {u_meta.entry_1[7]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[7]$_DFFE_PP__4340}]\
           [get_cells {u_meta.entry_1[80]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[80]$_DFFE_PP__4341}]\
           [get_cells {u_meta.entry_1[81]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[81]$_DFFE_PP__4342}]\
           [get_cells {u_meta.entry_1[82]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[82]$_DFFE_PP__4343}]\
           [get_cells {u_meta.entry_1[83]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[83]$_DFFE_PP__4344}]\
           [get_cells {u_meta.entry_1[84]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[84]$_DFFE_PP__4345}]\
           [get_cells {u_meta.entry_1[85]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[85]$_DFFE_PP__4346}]\
           [get_cells {u_meta.entry_1[86]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[86]$_DFFE_PP__4347}]\
           [get_cells {u_meta.entry_1[87]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[87]$_DFFE_PP__4348}]\
           [get_cells {u_meta.entry_1[88]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[88]$_DFFE_PP__4349}]\
           [get_cells {u_meta.entry_1[89]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[89]$_DFFE_PP__4350}]\
           [get_cells {u_meta.entry_1[8]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[8]$_DFFE_PP__4351}]\
           [get_cells {u_meta.entry_1[90]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[90]$_DFFE_PP__4352}]\
           [get_cells {u_meta.entry_1[95]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[95]$_DFFE_PP__4353}]\
           [get_cells {u_meta.entry_1[96]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[96]$_DFFE_PP__4354}]\
           [get_cells {u_meta.entry_1[97]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[97]$_DFFE_PP__4355}]\
           [get_cells {u_meta.entry_1[98]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[98]$_DFFE_PP__4356}]\
           [get_cells {u_meta.entry_1[99]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[99]$_DFFE_PP__4357}]\
           [get_cells {u_meta.entry_1[9]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[9]$_DFFE_PP__4358}]]\
    -to [get_clocks {clk_meta}] 40.0000
set_max_delay\
    -from [list [get_ports {rst_meta_n}]\
           [get_ports {rst_px_n}]] 40.0000
set_max_delay -ignore_clock_latency\
    -to [list [get_pins {u_meta.g_pointer_sync[0].u_read_sync.stage1$_DFF_P_/D}]\
           [get_pins {u_meta.g_pointer_sync[0].u_write_sync.stage1$_DFF_P_/D}]\
           [get_pins {u_meta.g_pointer_sync[1].u_read_sync.stage1$_DFF_P_/D}]\
           [get_pins {u_meta.g_pointer_sync[1].u_write_sync.stage1$_DFF_P_/D}]\
           [get_pins {u_meta.u_meta_sync_blocked.stage1$_DFF_P_/D}]\
           [get_pins {u_meta.u_meta_sync_meta_reset.stage1$_DFF_P_/D}]\
           [get_pins {u_meta.u_meta_sync_px_reset.stage1$_DFF_P_/D}]\
           [get_pins {u_meta.u_px_sync_blocked.stage1$_DFF_P_/D}]\
           [get_pins {u_meta.u_px_sync_meta_reset.stage1$_DFF_P_/D}]\
           [get_pins {u_meta.u_px_sync_px_reset.stage1$_DFF_P_/D}]] 40.0000
set_false_path -hold\
    -from [list [get_cells {u_meta.entry_0[0]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[0]$_DFFE_PP__4153}]\
           [get_cells {u_meta.entry_0[100]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[100]$_DFFE_PP__4154}]\
           [get_cells {u_meta.entry_0[101]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[101]$_DFFE_PP__4155}]\
           [get_cells {u_meta.entry_0[102]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[102]$_DFFE_PP__4156}]\
           [get_cells {u_meta.entry_0[103]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[103]$_DFFE_PP__4157}]\
           [get_cells {u_meta.entry_0[104]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[104]$_DFFE_PP__4158}]\
           [get_cells {u_meta.entry_0[105]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[105]$_DFFE_PP__4159}]\
           [get_cells {u_meta.entry_0[106]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[106]$_DFFE_PP__4160}]\
           [get_cells {u_meta.entry_0[107]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[107]$_DFFE_PP__4161}]\
           [get_cells {u_meta.entry_0[108]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[108]$_DFFE_PP__4162}]\
           [get_cells {u_meta.entry_0[10]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[10]$_DFFE_PP__4163}]\
           [get_cells {u_meta.entry_0[112]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[112]$_DFFE_PP__4164}]\
           [get_cells {u_meta.entry_0[113]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[113]$_DFFE_PP__4165}]\
           [get_cells {u_meta.entry_0[114]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[114]$_DFFE_PP__4166}]\
           [get_cells {u_meta.entry_0[115]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[115]$_DFFE_PP__4167}]\
           [get_cells {u_meta.entry_0[116]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[116]$_DFFE_PP__4168}]\
           [get_cells {u_meta.entry_0[117]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[117]$_DFFE_PP__4169}]\
           [get_cells {u_meta.entry_0[118]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[118]$_DFFE_PP__4170}]\
           [get_cells {u_meta.entry_0[119]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[119]$_DFFE_PP__4171}]\
           [get_cells {u_meta.entry_0[11]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[11]$_DFFE_PP__4172}]\
           [get_cells {u_meta.entry_0[120]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[120]$_DFFE_PP__4173}]\
           [get_cells {u_meta.entry_0[121]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[121]$_DFFE_PP__4174}]\
           [get_cells {u_meta.entry_0[122]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[122]$_DFFE_PP__4175}]\
           [get_cells {u_meta.entry_0[123]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[123]$_DFFE_PP__4176}]\
           [get_cells {u_meta.entry_0[124]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[124]$_DFFE_PP__4177}]\
           [get_cells {u_meta.entry_0[125]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[125]$_DFFE_PP__4178}]\
           [get_cells {u_meta.entry_0[126]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[126]$_DFFE_PP__4179}]\
           [get_cells {u_meta.entry_0[127]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[127]$_DFFE_PP__4180}]\
           [get_cells {u_meta.entry_0[16]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[16]$_DFFE_PP__4181}]\
           [get_cells {u_meta.entry_0[17]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[17]$_DFFE_PP__4182}]\
           [get_cells {u_meta.entry_0[18]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[18]$_DFFE_PP__4183}]\
           [get_cells {u_meta.entry_0[19]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[19]$_DFFE_PP__4184}]\
           [get_cells {u_meta.entry_0[1]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[1]$_DFFE_PP__4185}]\
           [get_cells {u_meta.entry_0[20]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[20]$_DFFE_PP__4186}]\
           [get_cells {u_meta.entry_0[21]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[21]$_DFFE_PP__4187}]\
           [get_cells {u_meta.entry_0[22]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[22]$_DFFE_PP__4188}]\
           [get_cells {u_meta.entry_0[23]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[23]$_DFFE_PP__4189}]\
           [get_cells {u_meta.entry_0[24]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[24]$_DFFE_PP__4190}]\
           [get_cells {u_meta.entry_0[25]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[25]$_DFFE_PP__4191}]\
           [get_cells {u_meta.entry_0[26]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[26]$_DFFE_PP__4192}]\
           [get_cells {u_meta.entry_0[27]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[27]$_DFFE_PP__4193}]\
           [get_cells {u_meta.entry_0[28]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[28]$_DFFE_PP__4194}]\
           [get_cells {u_meta.entry_0[29]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[29]$_DFFE_PP__4195}]\
           [get_cells {u_meta.entry_0[2]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[2]$_DFFE_PP__4196}]\
           [get_cells {u_meta.entry_0[30]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[30]$_DFFE_PP__4197}]\
           [get_cells {u_meta.entry_0[31]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[31]$_DFFE_PP__4198}]\
           [get_cells {u_meta.entry_0[32]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[32]$_DFFE_PP__4199}]\
           [get_cells {u_meta.entry_0[33]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[33]$_DFFE_PP__4200}]\
           [get_cells {u_meta.entry_0[34]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[34]$_DFFE_PP__4201}]\
           [get_cells {u_meta.entry_0[35]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[35]$_DFFE_PP__4202}]\
           [get_cells {u_meta.entry_0[36]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[36]$_DFFE_PP__4203}]\
           [get_cells {u_meta.entry_0[37]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[37]$_DFFE_PP__4204}]\
           [get_cells {u_meta.entry_0[38]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[38]$_DFFE_PP__4205}]\
           [get_cells {u_meta.entry_0[39]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[39]$_DFFE_PP__4206}]\
           [get_cells {u_meta.entry_0[3]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[3]$_DFFE_PP__4207}]\
           [get_cells {u_meta.entry_0[40]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[40]$_DFFE_PP__4208}]\
           [get_cells {u_meta.entry_0[41]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[41]$_DFFE_PP__4209}]\
           [get_cells {u_meta.entry_0[42]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[42]$_DFFE_PP__4210}]\
           [get_cells {u_meta.entry_0[43]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[43]$_DFFE_PP__4211}]\
           [get_cells {u_meta.entry_0[47]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[47]$_DFFE_PP__4212}]\
           [get_cells {u_meta.entry_0[48]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[48]$_DFFE_PP__4213}]\
           [get_cells {u_meta.entry_0[49]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[49]$_DFFE_PP__4214}]\
           [get_cells {u_meta.entry_0[4]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[4]$_DFFE_PP__4215}]\
           [get_cells {u_meta.entry_0[50]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[50]$_DFFE_PP__4216}]\
           [get_cells {u_meta.entry_0[51]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[51]$_DFFE_PP__4217}]\
           [get_cells {u_meta.entry_0[52]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[52]$_DFFE_PP__4218}]\
           [get_cells {u_meta.entry_0[53]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[53]$_DFFE_PP__4219}]\
           [get_cells {u_meta.entry_0[54]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[54]$_DFFE_PP__4220}]\
           [get_cells {u_meta.entry_0[55]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[55]$_DFFE_PP__4221}]\
           [get_cells {u_meta.entry_0[56]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[56]$_DFFE_PP__4222}]\
           [get_cells {u_meta.entry_0[57]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[57]$_DFFE_PP__4223}]\
           [get_cells {u_meta.entry_0[58]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[58]$_DFFE_PP__4224}]\
           [get_cells {u_meta.entry_0[59]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[59]$_DFFE_PP__4225}]\
           [get_cells {u_meta.entry_0[5]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[5]$_DFFE_PP__4226}]\
           [get_cells {u_meta.entry_0[63]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[63]$_DFFE_PP__4227}]\
           [get_cells {u_meta.entry_0[64]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[64]$_DFFE_PP__4228}]\
           [get_cells {u_meta.entry_0[65]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[65]$_DFFE_PP__4229}]\
           [get_cells {u_meta.entry_0[66]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[66]$_DFFE_PP__4230}]\
           [get_cells {u_meta.entry_0[67]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[67]$_DFFE_PP__4231}]\
           [get_cells {u_meta.entry_0[68]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[68]$_DFFE_PP__4232}]\
           [get_cells {u_meta.entry_0[69]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[69]$_DFFE_PP__4233}]\
           [get_cells {u_meta.entry_0[6]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[6]$_DFFE_PP__4234}]\
           [get_cells {u_meta.entry_0[70]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[70]$_DFFE_PP__4235}]\
           [get_cells {u_meta.entry_0[79]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[79]$_DFFE_PP__4236}]\
           [get_cells {u_meta.entry_0[7]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[7]$_DFFE_PP__4237}]\
           [get_cells {u_meta.entry_0[80]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[80]$_DFFE_PP__4238}]\
           [get_cells {u_meta.entry_0[81]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[81]$_DFFE_PP__4239}]\
           [get_cells {u_meta.entry_0[82]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[82]$_DFFE_PP__4240}]\
           [get_cells {u_meta.entry_0[83]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[83]$_DFFE_PP__4241}]\
           [get_cells {u_meta.entry_0[84]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[84]$_DFFE_PP__4242}]\
           [get_cells {u_meta.entry_0[85]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[85]$_DFFE_PP__4243}]\
           [get_cells {u_meta.entry_0[86]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[86]$_DFFE_PP__4244}]\
           [get_cells {u_meta.entry_0[87]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[87]$_DFFE_PP__4245}]\
           [get_cells {u_meta.entry_0[88]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[88]$_DFFE_PP__4246}]\
           [get_cells {u_meta.entry_0[89]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[89]$_DFFE_PP__4247}]\
           [get_cells {u_meta.entry_0[8]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[8]$_DFFE_PP__4248}]\
           [get_cells {u_meta.entry_0[90]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[90]$_DFFE_PP__4249}]\
           [get_cells {u_meta.entry_0[95]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[95]$_DFFE_PP__4250}]\
           [get_cells {u_meta.entry_0[96]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[96]$_DFFE_PP__4251}]\
           [get_cells {u_meta.entry_0[97]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[97]$_DFFE_PP__4252}]\
           [get_cells {u_meta.entry_0[98]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[98]$_DFFE_PP__4253}]\
           [get_cells {u_meta.entry_0[99]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[99]$_DFFE_PP__4254}]\
           [get_cells {u_meta.entry_0[9]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_0[9]$_DFFE_PP__4255}]\
           [get_cells {u_meta.entry_1[0]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[0]$_DFFE_PP__4256}]\
           [get_cells {u_meta.entry_1[100]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[100]$_DFFE_PP__4257}]\
           [get_cells {u_meta.entry_1[101]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[101]$_DFFE_PP__4258}]\
           [get_cells {u_meta.entry_1[102]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[102]$_DFFE_PP__4259}]\
           [get_cells {u_meta.entry_1[103]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[103]$_DFFE_PP__4260}]\
           [get_cells {u_meta.entry_1[104]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[104]$_DFFE_PP__4261}]\
           [get_cells {u_meta.entry_1[105]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[105]$_DFFE_PP__4262}]\
           [get_cells {u_meta.entry_1[106]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[106]$_DFFE_PP__4263}]\
           [get_cells {u_meta.entry_1[107]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[107]$_DFFE_PP__4264}]\
           [get_cells {u_meta.entry_1[108]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[108]$_DFFE_PP__4265}]\
           [get_cells {u_meta.entry_1[10]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[10]$_DFFE_PP__4266}]\
           [get_cells {u_meta.entry_1[112]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[112]$_DFFE_PP__4267}]\
           [get_cells {u_meta.entry_1[113]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[113]$_DFFE_PP__4268}]\
           [get_cells {u_meta.entry_1[114]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[114]$_DFFE_PP__4269}]\
           [get_cells {u_meta.entry_1[115]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[115]$_DFFE_PP__4270}]\
           [get_cells {u_meta.entry_1[116]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[116]$_DFFE_PP__4271}]\
           [get_cells {u_meta.entry_1[117]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[117]$_DFFE_PP__4272}]\
           [get_cells {u_meta.entry_1[118]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[118]$_DFFE_PP__4273}]\
           [get_cells {u_meta.entry_1[119]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[119]$_DFFE_PP__4274}]\
           [get_cells {u_meta.entry_1[11]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[11]$_DFFE_PP__4275}]\
           [get_cells {u_meta.entry_1[120]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[120]$_DFFE_PP__4276}]\
           [get_cells {u_meta.entry_1[121]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[121]$_DFFE_PP__4277}]\
           [get_cells {u_meta.entry_1[122]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[122]$_DFFE_PP__4278}]\
           [get_cells {u_meta.entry_1[123]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[123]$_DFFE_PP__4279}]\
           [get_cells {u_meta.entry_1[124]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[124]$_DFFE_PP__4280}]\
           [get_cells {u_meta.entry_1[125]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[125]$_DFFE_PP__4281}]\
           [get_cells {u_meta.entry_1[126]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[126]$_DFFE_PP__4282}]\
           [get_cells {u_meta.entry_1[127]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[127]$_DFFE_PP__4283}]\
           [get_cells {u_meta.entry_1[16]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[16]$_DFFE_PP__4284}]\
           [get_cells {u_meta.entry_1[17]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[17]$_DFFE_PP__4285}]\
           [get_cells {u_meta.entry_1[18]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[18]$_DFFE_PP__4286}]\
           [get_cells {u_meta.entry_1[19]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[19]$_DFFE_PP__4287}]\
           [get_cells {u_meta.entry_1[1]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[1]$_DFFE_PP__4288}]\
           [get_cells {u_meta.entry_1[20]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[20]$_DFFE_PP__4289}]\
           [get_cells {u_meta.entry_1[21]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[21]$_DFFE_PP__4290}]\
           [get_cells {u_meta.entry_1[22]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[22]$_DFFE_PP__4291}]\
           [get_cells {u_meta.entry_1[23]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[23]$_DFFE_PP__4292}]\
           [get_cells {u_meta.entry_1[24]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[24]$_DFFE_PP__4293}]\
           [get_cells {u_meta.entry_1[25]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[25]$_DFFE_PP__4294}]\
           [get_cells {u_meta.entry_1[26]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[26]$_DFFE_PP__4295}]\
           [get_cells {u_meta.entry_1[27]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[27]$_DFFE_PP__4296}]\
           [get_cells {u_meta.entry_1[28]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[28]$_DFFE_PP__4297}]\
           [get_cells {u_meta.entry_1[29]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[29]$_DFFE_PP__4298}]\
           [get_cells {u_meta.entry_1[2]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[2]$_DFFE_PP__4299}]\
           [get_cells {u_meta.entry_1[30]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[30]$_DFFE_PP__4300}]\
           [get_cells {u_meta.entry_1[31]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[31]$_DFFE_PP__4301}]\
           [get_cells {u_meta.entry_1[32]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[32]$_DFFE_PP__4302}]\
           [get_cells {u_meta.entry_1[33]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[33]$_DFFE_PP__4303}]\
           [get_cells {u_meta.entry_1[34]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[34]$_DFFE_PP__4304}]\
           [get_cells {u_meta.entry_1[35]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[35]$_DFFE_PP__4305}]\
           [get_cells {u_meta.entry_1[36]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[36]$_DFFE_PP__4306}]\
           [get_cells {u_meta.entry_1[37]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[37]$_DFFE_PP__4307}]\
           [get_cells {u_meta.entry_1[38]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[38]$_DFFE_PP__4308}]\
           [get_cells {u_meta.entry_1[39]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[39]$_DFFE_PP__4309}]\
           [get_cells {u_meta.entry_1[3]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[3]$_DFFE_PP__4310}]\
           [get_cells {u_meta.entry_1[40]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[40]$_DFFE_PP__4311}]\
           [get_cells {u_meta.entry_1[41]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[41]$_DFFE_PP__4312}]\
           [get_cells {u_meta.entry_1[42]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[42]$_DFFE_PP__4313}]\
           [get_cells {u_meta.entry_1[43]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[43]$_DFFE_PP__4314}]\
           [get_cells {u_meta.entry_1[47]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[47]$_DFFE_PP__4315}]\
           [get_cells {u_meta.entry_1[48]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[48]$_DFFE_PP__4316}]\
           [get_cells {u_meta.entry_1[49]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[49]$_DFFE_PP__4317}]\
           [get_cells {u_meta.entry_1[4]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[4]$_DFFE_PP__4318}]\
           [get_cells {u_meta.entry_1[50]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[50]$_DFFE_PP__4319}]\
           [get_cells {u_meta.entry_1[51]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[51]$_DFFE_PP__4320}]\
           [get_cells {u_meta.entry_1[52]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[52]$_DFFE_PP__4321}]\
           [get_cells {u_meta.entry_1[53]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[53]$_DFFE_PP__4322}]\
           [get_cells {u_meta.entry_1[54]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[54]$_DFFE_PP__4323}]\
           [get_cells {u_meta.entry_1[55]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[55]$_DFFE_PP__4324}]\
           [get_cells {u_meta.entry_1[56]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[56]$_DFFE_PP__4325}]\
           [get_cells {u_meta.entry_1[57]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[57]$_DFFE_PP__4326}]\
           [get_cells {u_meta.entry_1[58]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[58]$_DFFE_PP__4327}]\
           [get_cells {u_meta.entry_1[59]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[59]$_DFFE_PP__4328}]\
           [get_cells {u_meta.entry_1[5]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[5]$_DFFE_PP__4329}]\
           [get_cells {u_meta.entry_1[63]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[63]$_DFFE_PP__4330}]\
           [get_cells {u_meta.entry_1[64]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[64]$_DFFE_PP__4331}]\
           [get_cells {u_meta.entry_1[65]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[65]$_DFFE_PP__4332}]\
           [get_cells {u_meta.entry_1[66]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[66]$_DFFE_PP__4333}]\
           [get_cells {u_meta.entry_1[67]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[67]$_DFFE_PP__4334}]\
           [get_cells {u_meta.entry_1[68]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[68]$_DFFE_PP__4335}]\
           [get_cells {u_meta.entry_1[69]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[69]$_DFFE_PP__4336}]\
           [get_cells {u_meta.entry_1[6]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[6]$_DFFE_PP__4337}]\
           [get_cells {u_meta.entry_1[70]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[70]$_DFFE_PP__4338}]\
           [get_cells {u_meta.entry_1[79]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[79]$_DFFE_PP__4339}]\
           [get_cells {u_meta.entry_1[7]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[7]$_DFFE_PP__4340}]\
           [get_cells {u_meta.entry_1[80]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[80]$_DFFE_PP__4341}]\
           [get_cells {u_meta.entry_1[81]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[81]$_DFFE_PP__4342}]\
           [get_cells {u_meta.entry_1[82]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[82]$_DFFE_PP__4343}]\
           [get_cells {u_meta.entry_1[83]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[83]$_DFFE_PP__4344}]\
           [get_cells {u_meta.entry_1[84]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[84]$_DFFE_PP__4345}]\
           [get_cells {u_meta.entry_1[85]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[85]$_DFFE_PP__4346}]\
           [get_cells {u_meta.entry_1[86]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[86]$_DFFE_PP__4347}]\
           [get_cells {u_meta.entry_1[87]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[87]$_DFFE_PP__4348}]\
           [get_cells {u_meta.entry_1[88]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[88]$_DFFE_PP__4349}]\
           [get_cells {u_meta.entry_1[89]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[89]$_DFFE_PP__4350}]\
           [get_cells {u_meta.entry_1[8]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[8]$_DFFE_PP__4351}]\
           [get_cells {u_meta.entry_1[90]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[90]$_DFFE_PP__4352}]\
           [get_cells {u_meta.entry_1[95]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[95]$_DFFE_PP__4353}]\
           [get_cells {u_meta.entry_1[96]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[96]$_DFFE_PP__4354}]\
           [get_cells {u_meta.entry_1[97]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[97]$_DFFE_PP__4355}]\
           [get_cells {u_meta.entry_1[98]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[98]$_DFFE_PP__4356}]\
           [get_cells {u_meta.entry_1[99]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[99]$_DFFE_PP__4357}]\
           [get_cells {u_meta.entry_1[9]$_DFFE_PP_}]\
           [get_cells {u_meta.entry_1[9]$_DFFE_PP__4358}]]\
    -to [get_clocks {clk_meta}]
set_false_path -hold\
    -from [list [get_ports {rst_meta_n}]\
           [get_ports {rst_px_n}]]
set_false_path -hold\
    -to [list [get_pins {u_meta.g_pointer_sync[0].u_read_sync.stage1$_DFF_P_/D}]\
           [get_pins {u_meta.g_pointer_sync[0].u_write_sync.stage1$_DFF_P_/D}]\
           [get_pins {u_meta.g_pointer_sync[1].u_read_sync.stage1$_DFF_P_/D}]\
           [get_pins {u_meta.g_pointer_sync[1].u_write_sync.stage1$_DFF_P_/D}]\
           [get_pins {u_meta.u_meta_sync_blocked.stage1$_DFF_P_/D}]\
           [get_pins {u_meta.u_meta_sync_meta_reset.stage1$_DFF_P_/D}]\
           [get_pins {u_meta.u_meta_sync_px_reset.stage1$_DFF_P_/D}]\
           [get_pins {u_meta.u_px_sync_blocked.stage1$_DFF_P_/D}]\
           [get_pins {u_meta.u_px_sync_meta_reset.stage1$_DFF_P_/D}]\
           [get_pins {u_meta.u_px_sync_px_reset.stage1$_DFF_P_/D}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.0100 [get_ports {meta_last}]
set_load -pin_load 0.0100 [get_ports {meta_valid}]
set_load -pin_load 0.0100 [get_ports {px_out_sof}]
set_load -pin_load 0.0100 [get_ports {px_out_sol}]
set_load -pin_load 0.0100 [get_ports {px_out_valid}]
set_load -pin_load 0.0100 [get_ports {meta_data[31]}]
set_load -pin_load 0.0100 [get_ports {meta_data[30]}]
set_load -pin_load 0.0100 [get_ports {meta_data[29]}]
set_load -pin_load 0.0100 [get_ports {meta_data[28]}]
set_load -pin_load 0.0100 [get_ports {meta_data[27]}]
set_load -pin_load 0.0100 [get_ports {meta_data[26]}]
set_load -pin_load 0.0100 [get_ports {meta_data[25]}]
set_load -pin_load 0.0100 [get_ports {meta_data[24]}]
set_load -pin_load 0.0100 [get_ports {meta_data[23]}]
set_load -pin_load 0.0100 [get_ports {meta_data[22]}]
set_load -pin_load 0.0100 [get_ports {meta_data[21]}]
set_load -pin_load 0.0100 [get_ports {meta_data[20]}]
set_load -pin_load 0.0100 [get_ports {meta_data[19]}]
set_load -pin_load 0.0100 [get_ports {meta_data[18]}]
set_load -pin_load 0.0100 [get_ports {meta_data[17]}]
set_load -pin_load 0.0100 [get_ports {meta_data[16]}]
set_load -pin_load 0.0100 [get_ports {meta_data[15]}]
set_load -pin_load 0.0100 [get_ports {meta_data[14]}]
set_load -pin_load 0.0100 [get_ports {meta_data[13]}]
set_load -pin_load 0.0100 [get_ports {meta_data[12]}]
set_load -pin_load 0.0100 [get_ports {meta_data[11]}]
set_load -pin_load 0.0100 [get_ports {meta_data[10]}]
set_load -pin_load 0.0100 [get_ports {meta_data[9]}]
set_load -pin_load 0.0100 [get_ports {meta_data[8]}]
set_load -pin_load 0.0100 [get_ports {meta_data[7]}]
set_load -pin_load 0.0100 [get_ports {meta_data[6]}]
set_load -pin_load 0.0100 [get_ports {meta_data[5]}]
set_load -pin_load 0.0100 [get_ports {meta_data[4]}]
set_load -pin_load 0.0100 [get_ports {meta_data[3]}]
set_load -pin_load 0.0100 [get_ports {meta_data[2]}]
set_load -pin_load 0.0100 [get_ports {meta_data[1]}]
set_load -pin_load 0.0100 [get_ports {meta_data[0]}]
set_load -pin_load 0.0100 [get_ports {px_out_data[15]}]
set_load -pin_load 0.0100 [get_ports {px_out_data[14]}]
set_load -pin_load 0.0100 [get_ports {px_out_data[13]}]
set_load -pin_load 0.0100 [get_ports {px_out_data[12]}]
set_load -pin_load 0.0100 [get_ports {px_out_data[11]}]
set_load -pin_load 0.0100 [get_ports {px_out_data[10]}]
set_load -pin_load 0.0100 [get_ports {px_out_data[9]}]
set_load -pin_load 0.0100 [get_ports {px_out_data[8]}]
set_load -pin_load 0.0100 [get_ports {px_out_data[7]}]
set_load -pin_load 0.0100 [get_ports {px_out_data[6]}]
set_load -pin_load 0.0100 [get_ports {px_out_data[5]}]
set_load -pin_load 0.0100 [get_ports {px_out_data[4]}]
set_load -pin_load 0.0100 [get_ports {px_out_data[3]}]
set_load -pin_load 0.0100 [get_ports {px_out_data[2]}]
set_load -pin_load 0.0100 [get_ports {px_out_data[1]}]
set_load -pin_load 0.0100 [get_ports {px_out_data[0]}]
set_load -pin_load 0.0100 [get_ports {scan_out[7]}]
set_load -pin_load 0.0100 [get_ports {scan_out[6]}]
set_load -pin_load 0.0100 [get_ports {scan_out[5]}]
set_load -pin_load 0.0100 [get_ports {scan_out[4]}]
set_load -pin_load 0.0100 [get_ports {scan_out[3]}]
set_load -pin_load 0.0100 [get_ports {scan_out[2]}]
set_load -pin_load 0.0100 [get_ports {scan_out[1]}]
set_load -pin_load 0.0100 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_meta}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_px}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {meta_ready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {px_in_sof}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {px_in_sol}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {px_in_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_meta_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_px_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_mode}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {px_in_data[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {px_in_data[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {px_in_data[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {px_in_data[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {px_in_data[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {px_in_data[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {px_in_data[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {px_in_data[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {px_in_data[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {px_in_data[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {px_in_data[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {px_in_data[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {px_in_data[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {px_in_data[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {px_in_data[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {px_in_data[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_case_analysis 1 [get_ports {scan_en}]
set_case_analysis 1 [get_ports {scan_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
