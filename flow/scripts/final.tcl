source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
load_design 5_5_antenna.odb

# SUPPLIES AND ROUTES
global_connect
check_placement -verbose
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$unrouted} {
  error "$unrouted nets have no wires"
}

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the router's patches
write_stage 6_final
write_def $stage_dir/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $stage_dir/6_final.v

# TIMING ON EXTRACTED WIRES
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $stage_dir/6_final.spef
read_spef $stage_dir/6_final.spef
report_check_types -max_slew -max_capacitance -violators
report_clock_pin_slew
report_stage final
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
