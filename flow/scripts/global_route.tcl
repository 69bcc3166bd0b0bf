source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] route_parasitics.tcl]
set ::clock_tree_built 1
load_design 4_1_cts.odb

# ROUTING RESOURCES
# Metal2 carries most pin access and Metal3 the short horizontal hops, so both keep room that the detailed router
# needs. A crowded Metal2 made detailed routing twice as long.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(METAL2_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 $::env(METAL3_ADJUSTMENT)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(UPPER_ADJUSTMENT)

# GLOBAL ROUTE
set parasitics_dir $stage_dir/5_1_parasitics
set rc_file $::env(STAB_ROOT)/flow/rc/layer_rc.tcl
pin_access
global_route -congestion_iterations 100 -congestion_report_file $stage_dir/5_1_congestion.rpt -verbose
estimate_route_parasitics $parasitics_dir stage $::env(SHORT_NET_LENGTH) $rc_file
report_stage global_route
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew}
report_checks -path_delay min -fields {fanout cap slew}

# TIMING REPAIR ON ROUTED WIRES
# Only the few endpoints that the routed wires break are repaired here, and the incremental router takes the nets
# that the repair touches
global_route -start_incremental
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -skip_last_gasp
set delay_cells [get_lib_cells [read_cell_list $platform/hold_only.txt]]
set plain_buffers [get_lib_cells {*/sg13g2_buf_*}]
unset_dont_use $delay_cells
set_dont_use $plain_buffers
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
unset_dont_use $plain_buffers
set_dont_use $delay_cells

# The new delay cells' nets are buffered on placement estimates: on routed wires repair_design reroutes after every
# buffer and had not ended after ten minutes
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/5_1_congestion_repair.rpt
global_connect
estimate_route_parasitics $parasitics_dir stage $::env(SHORT_NET_LENGTH) $rc_file
report_stage global_route_repair

# Slew and capacitance as the global routes give them, for the log; the repair stays on placement estimates, since
# on global-route parasitics the resizer legalized and rerouted after every buffer (two buffers a minute)
report_check_types -max_slew -max_capacitance -violators
report_clock_pin_slew

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
global_connect
check_antennas -report_file $stage_dir/5_1_antennas.rpt

estimate_route_parasitics $parasitics_dir stage $::env(SHORT_NET_LENGTH) $rc_file
report_stage global_route_final
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
write_guides $stage_dir/5_1_route.guide
write_stage 5_1_grt
