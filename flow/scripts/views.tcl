# HAND-OFF VIEWS
# One session per corner: with several corners loaded, a timing model takes the slow corner's clock-to-output into
# the fast view and hides hold misses at the chip. VIEW_CORNER names the corner; the slow session also writes the
# corner-free views (LEF, netlist, SDC by mode).
set platform $::env(PLATFORM_DIR)
set macros $::env(MACRO_NAMES)
set stage_dir $::env(STAB_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)

# The kit's corners, and the factor on the extracted capacitance that sign-off applies at each
set corners {
  slow {stdcell slow_1p08V_125C sram slow_1p08V_125C scale 1.12}
  typ  {stdcell typ_1p20V_25C   sram typ_1p20V_25C   scale 1.00}
  fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C scale 0.88}
}
if {![dict exists $corners $corner]} {
  error "VIEW_CORNER $corner is none of [dict keys $corners]"
}
set settings [dict get $corners $corner]

read_liberty $platform/lib/sg13g2_stdcell_[dict get $settings stdcell].lib
foreach macro $macros {
  read_liberty $platform/lib/${macro}_[dict get $settings sram].lib
}
read_db $stage_dir/6_final.odb

# PARASITICS
if {[info exists ::env(VIEW_MODE)]} {
  read_spef $views/${design}_$corner.spef
} else {
  # The kit's OpenRCX rules are nominal; the corner's capacitance factor goes into the SPEF's unit
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  set nominal $views/${design}_$corner.nominal.spef
  write_spef $nominal
  set file [open $nominal]
  set text [read $file]
  close $file
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $settings scale] PF" text]} {
    error "the extracted SPEF has no C_UNIT of 1 PF"
  }
  set file [open $views/${design}_$corner.spef w]
  puts -nonewline $file $text
  close $file
  file delete $nominal
  read_spef $views/${design}_$corner.spef
}

set ::clock_tree_built 1
if {[info exists ::env(VIEW_MODE)]} {
  # CONSTRAINTS
  # The mode's constraints as the timer holds them, with the port budgets that follow the tree resolved to numbers
  read_sdc $::env(STAB_ROOT)/flow/constraints/stab_$::env(VIEW_MODE).sdc
  write_sdc -no_timestamp $views/${design}_$::env(VIEW_MODE).sdc
  exit
}

# TIMING MODEL
# The functional constraints without the input driving cell, which the model would otherwise count into every arc
set ::stab_views 1
read_sdc $::env(STAB_ROOT)/flow/constraints/stab_func.sdc
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells $::env(FILL_CELLS) $views/$design.v
  write_verilog -include_pwr_gnd $views/${design}_pg.v
}
