# The worst setup and hold path through each cell that the ECO used, at one corner, on the views' extracted SPEF
set platform $::env(PLATFORM_DIR)
set corner $::env(PATHS_CORNER)
set libraries {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $libraries $corner]} {
  error "PATHS_CORNER $corner is neither slow nor fast"
}
lassign [dict get $libraries $corner] stdcell sram
read_liberty $platform/lib/sg13g2_stdcell_$stdcell.lib
foreach macro $::env(MACRO_NAMES) {
  read_liberty $platform/lib/${macro}_$sram.lib
}
read_db $::env(STAB_DIR)/6_final.odb
read_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set out [open $::env(PATHS_OUT) w]
puts $out "corner,function,cell,check,startpoint,endpoint,slack_ns"
set file [open $::env(STAB_DIR)/eco_plan.csv]
gets $file
while {[gets $file line] >= 0} {
  if {![regexp {^"([^"]*)",([^,]+),} $line -> function cell]} {
    error "cannot read the ECO plan line '$line'"
  }
  set pin ""
  foreach name {Y X Q} {
    if {[get_pins -quiet $cell/$name] ne ""} {
      set pin [get_pins $cell/$name]
    }
  }
  if {$pin eq ""} {
    error "$cell has no output pin"
  }
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $out [format "%s,\"%s\",%s,%s,,,unconstrained" $corner $function $cell $check]
      continue
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [format "%s,\"%s\",%s,%s,%s,%s,%.3f" $corner $function $cell $check $start $end \
      [get_property $path slack]]
  }
}
close $file
close $out
