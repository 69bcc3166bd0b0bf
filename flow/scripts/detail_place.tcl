source [file join [file dirname [info script]] load.tcl]
load_design 3_1_place_gp.odb
estimate_parasitics -placement

# ELECTRICAL AND SETUP REPAIR
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
global_connect
report_stage repair
write_stage 3_2_place_repaired

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# New buffers join the supply nets
global_connect

report_stage detail_place
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew}
write_stage 3_3_place_dp
