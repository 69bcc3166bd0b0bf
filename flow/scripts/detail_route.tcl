source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
load_design 5_1_grt.odb

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $stage_dir/5_2_route_drc.rpt \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1

# ANTENNAS AFTER ROUTING
# Each round of diodes costs another pass of the router, so only what the routed wires still break is repaired
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route -output_drc $stage_dir/5_2_route_drc.rpt \
    -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
  incr round
}
check_antennas -report_file $stage_dir/5_2_antennas.rpt
lock_spares
write_stage 5_2_route

# FILL
# Plain fill cells only: the decap cells break M1.b beside routed wires
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_stage 5_3_fill
