source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
# ECO_INPUT and ECO_OUTPUT name the databases of one pass; a pass's new routes can leave a few nets over their
# limits, which the next pass takes
set eco $::env(ECO_OUTPUT)
load_design $::env(ECO_INPUT).odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ELECTRICAL ECO ON THE ROUTED DATABASE
# Placement estimates run straight across the line banks, while routes between two bank channels go round them
# through the spine, so some write-data nets reach the SRAM pins with more capacitance and slew than any estimate
# before routing showed (run r04: 336 pins over slew at slow). Here the routed wires are extracted, the nets over
# their limits are buffered on those parasitics, and only the nets whose pins were added or moved are routed again.

# PARASITICS
# OpenRCX's nominal rules, with sign-off's capacitance factor of each corner raised by ECO_CAP_MARGIN percent in the
# SPEF's unit. Extraction leaves wires that the detailed router then refuses (DRT-1010), so it runs in a session of
# its own (ECO_PHASE extract).
if {$::env(ECO_PHASE) eq "extract"} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $stage_dir/${eco}_nominal.spef
  set file [open $stage_dir/${eco}_nominal.spef]
  set text [read $file]
  close $file
  set margin [expr {1 + $::env(ECO_CAP_MARGIN) / 100.0}]
  foreach {corner scale} [list slow [expr {1.12 * $margin}] fast [expr {0.88 * $margin}]] {
    set scaled $text
    if {![regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled]} {
      error "the extracted SPEF has no C_UNIT of 1 PF"
    }
    set file [open $stage_dir/${eco}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
  }
  file delete $stage_dir/${eco}_nominal.spef
  exit
}
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/${eco}_$corner.spef
}
puts "ECO: violators on the routed wires before repair"
report_check_types -max_slew -max_capacitance -violators
report_stage eco_before

# VIOLATING NETS
# The nets of every pin over its slew limit and every driver over its capacitance limit, as the timer reports them
# on the extracted wires, and of every SRAM input slower than ECO_SRAM_SLEW
proc violating_nets {} {
  global stage_dir eco
  report_check_types -max_slew -max_capacitance -violators > $stage_dir/${eco}_violators.rpt
  set file [open $stage_dir/${eco}_violators.rpt]
  set nets {}
  foreach line [split [read $file] "\n"] {
    if {[string match "*VIOLATED*" $line] && ![regexp {^\S+\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line]} {
      error "ECO: cannot read the violator line '$line'"
    }
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "ECO: cannot find the violating pin $name"
      }
      dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  close $file
  # SRAM inputs within a margin of their limit count too, since a pass's new routes can push a net just over it
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [sta::find_pin [$iterm getName]]
      if {$pin ne "NULL" && [get_property $pin slew_max] > $::env(ECO_SRAM_SLEW)} {
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
      }
    }
  }
  return [dict keys $nets]
}

# BUFFERS
# On each such net a strong buffer takes the long wire at the driver, and each SRAM on the net gets a buffer just
# outside its pin edge for its own pins, so that no SRAM pin waits on the wire round the banks
set nets [violating_nets]
if {[llength $nets] == 0} {
  puts "ECO: no net over its limits, the routed database stands"
  write_stage $eco
  exit
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach name $nets {
  set net [sta::sta_to_db_net [get_nets $name]]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "ECO: net $name has no driver"
  }
  set macros {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      dict lappend macros [[$iterm getInst] getName] $iterm
    }
  }
  foreach {macro_name iterms} $macros {
    set box [[[lindex $iterms 0] getInst] getBBox]
    set xs [lmap iterm $iterms {[$iterm getBBox] xCenter}]
    set ys [lmap iterm $iterms {[$iterm getBBox] yCenter}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set y [expr {[lindex $ys 0]}]
    set y [expr {abs($y - [$box yMin]) < abs($y - [$box yMax]) ? [$box yMin] - 4 * $dbu : [$box yMax] + 4 * $dbu}]
    insert_buffer -buffer_cell $::env(ECO_PIN_BUFFER) -net [get_nets $name] \
      -load_pins [lmap iterm $iterms {sta::find_pin [$iterm getName]}] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name eco_pin_buffer_$count \
      -net_name eco_pin_net_$count
    incr count
  }
  set box [$driver getBBox]
  insert_buffer -buffer_cell $::env(ECO_DRIVER_BUFFER) -net [get_nets $name] \
    -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
    -buffer_name eco_driver_buffer_$count -net_name eco_driver_net_$count
  incr count
}
puts "ECO: $count buffers on [llength $nets] nets"
detailed_placement

# Every net on a new, moved or resized cell loses its wires and is routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental
global_connect

# DETAILED ROUTE AND ANTENNAS
detailed_route -output_drc $stage_dir/${eco}_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route -output_drc $stage_dir/${eco}_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
  incr round
}
check_antennas -report_file $stage_dir/${eco}_antennas.rpt

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_stage $eco
