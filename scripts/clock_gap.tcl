set platform $::env(PLATFORM_DIR)
set macros $::env(MACRO_NAMES)
set corner $::env(CLOCK_GAP_CORNER)
set parasitics $::env(CLOCK_GAP_PARASITICS)
set clock_name $::env(CLOCK_GAP_CLOCK)
set out $::env(CLOCK_GAP_OUT)
file mkdir $out
set notes [open $out/session.txt w]

# LIBRARIES
# The corner table is the clock-tree check's (scripts/clock_tree.tcl), so that both time the tree alike
set corners {
  slow {stdcell slow_1p08V_125C sram slow_1p08V_125C scale 1.12}
  typ  {stdcell typ_1p20V_25C   sram typ_1p20V_25C   scale 1.00}
  fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C scale 0.88}
}
if {![dict exists $corners $corner]} {
  error "corner $corner is none of [dict keys $corners]"
}
set settings [dict get $corners $corner]
define_corners $corner
set libraries [list $platform/lib/sg13g2_stdcell_[dict get $settings stdcell].lib]
foreach macro $macros {
  lappend libraries $platform/lib/${macro}_[dict get $settings sram].lib
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(CLOCK_GAP_DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts $notes "corner $corner"
puts $notes "database $::env(CLOCK_GAP_DATABASE)"
puts $notes "constraints $::env(CLOCK_GAP_SDC)"

# PARASITICS
# "estimate" is the clock-tree check's own estimate on the global routes: the fitted layer RC, with typical taking
# the slow values at its own capacitance scale
if {$parasitics eq "estimate"} {
  set guided 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
      set guided 1
      break
    }
  }
  if {!$guided} {
    error "$::env(CLOCK_GAP_DATABASE) has no global-route guides to estimate on"
  }

  set source_corner [expr {$corner in {slow fast} ? $corner : "slow"}]
  set factor [expr {[dict get $settings scale] / [dict get $corners $source_corner scale]}]
  set file [open $::env(STAB_ROOT)/flow/rc/layer_rc.tcl]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    if {[regexp {^set_layer_rc -via \S+ -resistance \S+$} $line]} {
      eval $line
    } elseif {[regexp {^(set_layer_rc|set_wire_rc) -corner (\S+) (.*) -capacitance (\S+)$} $line -> command rc_corner rest value]} {
      if {$rc_corner eq $source_corner} {
        $command -corner $corner {*}$rest -capacitance [expr {$value * $factor}]
      }
    } else {
      error "cannot read the layer RC line '$line'"
    }
  }
  close $file
  estimate_parasitics -global_routing -spef_file $out/estimate.spef
  puts $notes [format "parasitics estimated -global_routing, flow/rc/layer_rc.tcl %s values, capacitance times %.4f" \
    $source_corner $factor]
} else {
  read_spef $parasitics
  puts $notes "parasitics read $parasitics"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(CLOCK_GAP_SDC)
foreach type {cell_delay net_delay} {
  set_timing_derate -early 1.0 -$type
  set_timing_derate -late 1.0 -$type
}
set clock [sta::find_clock $clock_name]
if {$clock eq "NULL"} {
  error "the constraints define no clock $clock_name"
}
if {![$clock is_propagated]} {
  error "clock $clock_name is not propagated"
}
puts $notes "clock $clock_name period [get_property $clock period]"
report_worst_slack -max -digits 3

# ANNOTATION OF CLOCK NETS
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set counted 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
    incr counted
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "cannot find the unannotated driver $name"
    }
    set net [$pin net]
    if {$net ne "NULL" && [llength [get_property $pin clocks]] && [llength [get_pins -of_objects $net]] > 1} {
      lappend unannotated [get_full_name $pin]
    }
  } elseif {[string trim $line] ne ""} {
    error "cannot read the annotation line '$line'"
  }
}
if {$counted != 2} {
  error "the annotation report has $counted of its 2 counts"
}
if {[llength $unannotated]} {
  error "[llength $unannotated] clock nets have no parasitics, driven by [lrange $unannotated 0 9]"
}

# SINKS
# As the clock-tree check finds them: register clock pins that are no clock gate, and the SRAM clock pins
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks $pin register
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
      dict set sinks [sta::find_pin [$iterm getName]] macro
    }
  }
}

proc active_edge {pin} {
  set edge ""
  set gate 0
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set arc [$edges next]
    set role [$arc role]
    if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
      if {[llength [get_property [$arc to_pin] clocks]]} {
        set gate 1
      }
      set edge [[lindex [$arc timing_arcs] 0] from_edge_name]
    } elseif {$role eq "setup" && $edge eq ""} {
      set edge [[lindex [$arc timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return [expr {$gate ? "gate" : $edge}]
}

# The clock's paths at a pin on one edge, as {arrival_ns path} from the clock's source edge; side min or max
proc clock_paths {pin edge side} {
  global clock_name
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name mark kind]} {
      continue
    }
    if {$name ne $clock_name} {
      continue
    }
    if {$kind ne "prop"} {
      error "[get_full_name $pin] sees $name as an ideal clock"
    }
    set source_time [[sta::find_clock $name] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    lappend found [list [expr {([$path arrival] - $source_time) * 1e9}] $path]
  }
  $paths finish
  return $found
}

proc extreme_path {pin edge side} {
  set found [clock_paths $pin $edge $side]
  if {![llength $found]} {
    error "$::clock_name reaches [get_full_name $pin] on no $edge path"
  }
  set order [expr {$side eq "max" ? "-decreasing" : "-increasing"}]
  return [lindex [lsort -real -index 0 $order $found] 0]
}

set file [open $out/sinks.csv w]
puts $file "pin,kind,edge,early_ns,late_ns"
set latest {}
set earliest {}
set edges {}
dict for {pin kind} $sinks {
  set edge [active_edge $pin]
  if {$edge eq "gate"} {
    continue
  }
  if {$edge eq ""} {
    error "[get_full_name $pin] has no clock arc to tell its active edge"
  }
  if {![llength [clock_paths $pin $edge max]]} {
    continue
  }
  set early [lindex [extreme_path $pin $edge min] 0]
  set late [lindex [extreme_path $pin $edge max] 0]
  set name [get_full_name $pin]
  dict set edges $name $edge
  puts $file [format "%s,%s,%s,%.4f,%.4f" $name $kind $edge $early $late]
  if {$latest eq "" || $late > [lindex $latest 1]} {
    set latest [list $name $late]
  }
  if {$earliest eq "" || $early < [lindex $earliest 1]} {
    set earliest [list $name $early]
  }
}
close $file
if {$latest eq ""} {
  error "$clock_name reaches no sink"
}
puts $notes "latest [lindex $latest 0]"
puts $notes "earliest [lindex $earliest 0]"

# PATHS
# Each traced sink's clock path from the port, pin by pin, with the delay calculation of every cell on it
set traced [list [list latest [lindex $latest 0]] [list earliest [lindex $earliest 0]]]
if {$::env(CLOCK_GAP_SINKS) ne ""} {
  set file [open $::env(CLOCK_GAP_SINKS)]
  foreach line [split [string trim [read $file]] "\n"] {
    if {![regexp {^(latest|earliest) (\S+)$} $line -> role name]} {
      error "cannot read the sink line '$line'"
    }
    if {![dict exists $edges $name]} {
      error "$name is no sink of $clock_name in this database"
    }
    if {[list $role $name] ni $traced} {
      lappend traced [list $role $name]
    }
  }
  close $file
}

proc db_net {pin} {
  global block
  if {[get_property $pin is_port]} {
    set term [$block findBTerm [get_full_name $pin]]
  } else {
    set term [sta::sta_to_db_pin $pin]
  }
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "[get_full_name $pin] is on no net"
  }
  return [$term getNet]
}

# Delay, input slew, effective load and the delay table's cell around them, for the arc on one edge
proc cell_arc {from to edge side} {
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  sta::redirect_string_begin
  report_dcalc -from $from -to $to -$side -digits 6
  set text [sta::redirect_string_end]
  set from_port [get_property $from lib_pin_name]
  set to_port [get_property $to lib_pin_name]
  set section ""
  set sense ""
  set inside 0
  foreach line [split $text "\n"] {
    if {[regexp {^Arc sense: (\S+)} $line -> value]} {
      set sense $value
    } elseif {[regexp {^(\S+) ([v^]) -> (\S+) ([v^])$} $line -> arc_from from_mark arc_to to_mark]} {
      set inside [expr {$arc_from eq $from_port && $arc_to eq $to_port && $from_mark eq $mark && $to_mark eq $mark}]
    } elseif {[string match "....*" $line]} {
      set inside 0
    } elseif {$inside} {
      append section $line "\n"
    }
  }
  if {$sense ne "positive_unate"} {
    error "[get_full_name $from] to [get_full_name $to] is $sense, which the trace does not follow"
  }
  set number {([-+0-9.eE]+)}
  if {![regexp "Ceff=$number" $section -> ceff]} {
    error "no effective capacitance in the delay calculation of [get_full_name $from] to [get_full_name $to]"
  }
  set table "------- input_net_transition = $number\\s*\\n\\|\\s+total_output_net_capacitance = $number\\s*\\n"
  append table "\\|\\s+$number\\s+$number\\s*\\n\\s*v\\s+-+\\s*\\n"
  append table "\\s*$number \\|\\s+$number\\s+$number\\s*\\n\\s*$number \\|\\s+$number\\s+$number\\s*\\n"
  append table "Table value = $number\\s*\\n.*?Delay = $number"
  if {![regexp -- $table $section -> slew load cap1 cap2 slew1 value11 value12 slew2 value21 value22 table_value delay]} {
    error "cannot read the delay table of [get_full_name $from] to [get_full_name $to]"
  }
  return [list $slew $ceff $delay $slew1 $slew2 $cap1 $cap2 $value11 $value12 $value21 $value22]
}

set path_file [open $out/paths.csv w]
puts $path_file "role,sink,order,pin,direction,instance,master,net,arrival_ns,slew_ns"
set cell_file [open $out/cells.csv w]
puts $cell_file [join {role sink instance master from_pin to_pin input_slew_ns ceff_pf delay_ns slew_1 slew_2 load_1
  load_2 value_11 value_12 value_21 value_22} ","]
set path_nets {}
foreach item $traced {
  lassign $item role name
  set side [expr {$role eq "latest" ? "max" : "min"}]
  set edge [dict get $edges $name]
  set pins [lreverse [[lindex [extreme_path [sta::find_pin $name] $edge $side] 1] pins]]
  if {![get_property [lindex $pins 0] is_port]} {
    error "the path to $name starts at [get_full_name [lindex $pins 0]], not at a port"
  }
  set order 0
  set previous ""
  foreach pin $pins {
    set arrival [lindex [extreme_path $pin $edge $side] 0]
    set slew [get_property $pin slew_${side}_$edge]
    set net [db_net $pin]
    dict set path_nets [$net getName] $net
    if {[get_property $pin is_port]} {
      set instance ""
      set master ""
    } else {
      set instance [get_full_name [$pin instance]]
      set master [get_name [get_property [$pin instance] cell]]
    }
    puts $path_file [format "%s,%s,%d,%s,%s,%s,%s,%s,%.5f,%.5f" $role $name $order [get_full_name $pin] \
      [get_property $pin direction] $instance $master [$net getName] $arrival $slew]
    if {$previous ne "" && $instance ne "" && [get_property $pin direction] eq "output"} {
      if {[get_full_name [$previous instance]] ne $instance} {
        error "the path to $name leaves $instance by [get_full_name $pin] without entering it"
      }
      puts $cell_file [join [concat [list $role $name $instance $master [get_full_name $previous] \
        [get_full_name $pin]] [cell_arc $previous $pin $edge $side]] ","]
    }
    set previous $pin
    incr order
  }
}
close $path_file
close $cell_file

# NETS OF THE PATHS
# Lengths run between the end centres of each wire segment or guide, as the flow's guide lines take them. The pin
# box is the box round the centres of the net's pins; a macro in it is one that a direct route would have to cross.
proc centre_length {dx dy} {
  return [expr {max($dx, $dy) - min($dx, $dy)}]
}

proc overlap {box xmin ymin xmax ymax} {
  set dx [expr {min([$box xMax], $xmax) - max([$box xMin], $xmin)}]
  set dy [expr {min([$box yMax], $ymax) - max([$box yMin], $ymin)}]
  return [expr {$dx > 0 && $dy > 0}]
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_boxes [$inst getName] [$inst getBBox]
  }
}

# Total length and "layer:length ..." in um
proc layer_lengths {lengths} {
  global dbu
  set total 0
  set layers {}
  dict for {layer length} $lengths {
    set total [expr {$total + $length}]
    lappend layers [format "%s:%.3f" $layer [expr {$length / $dbu}]]
  }
  return [list [format %.3f [expr {$total / $dbu}]] [join $layers " "]]
}

set file [open $out/nets.csv w]
puts $file "net,pins,pin_box_um,macros_in_pin_box,routed_um,routed_layers,over_macros_um,vias,guide_um,guide_layers"
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
dict for {name net} $path_nets {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] valid x y
    if {!$valid} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  lassign [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]] xmin ymin xmax ymax
  set crossed {}
  dict for {macro box} $macro_boxes {
    if {[overlap $box $xmin $ymin $xmax $ymax]} {
      lappend crossed $macro
    }
  }

  set routed {}
  set over 0
  set vias 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWirePathItr]
    $shapes begin $wire
    while {[$shapes getNextPath $path]} {
      while {[$shapes getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          incr vias
          continue
        }
        dict incr routed [[$shape getTechLayer] getName] [centre_length [$shape getDX] [$shape getDY]]
        dict for {macro box} $macro_boxes {
          if {[overlap $box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
            set dx [expr {min([$box xMax], [$shape xMax]) - max([$box xMin], [$shape xMin])}]
            set dy [expr {min([$box yMax], [$shape yMax]) - max([$box yMin], [$shape yMin])}]
            incr over [expr {max($dx, $dy)}]
          }
        }
      }
    }
  }
  set guided {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr guided [[$guide getLayer] getName] [centre_length [$box dx] [$box dy]]
  }

  set row [list $name [llength $points] [format %.3f [expr {($xmax - $xmin + $ymax - $ymin) / $dbu}]] \
    [join $crossed " "]]
  lappend row {*}[layer_lengths $routed] [format %.3f [expr {$over / $dbu}]] $vias {*}[layer_lengths $guided]
  puts $file [join $row ","]
}
close $file

# LENGTHS AS THE ESTIMATOR COUNTS THEM
# One layer at a time carries 1 fF/um and every other next to nothing, so each net's capacitance in the written SPEF
# is its length on that layer in the global-route estimate. The wire RC of the Steiner estimate is set the same way,
# so that its SPEF gives each net's Steiner length. The timing above is done; these estimates replace its parasitics.
if {$::env(CLOCK_GAP_LENGTHS) ne ""} {
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0} {
      lappend layers [$layer getName]
    }
  }
  foreach layer $layers {
    foreach other $layers {
      set_layer_rc -corner $corner -layer $other -resistance 1e-12 -capacitance [expr {$other eq $layer ? 1e-3 : 1e-12}]
    }
    estimate_parasitics -global_routing -spef_file $out/length_$layer.spef
  }
  set_wire_rc -corner $corner -signal -resistance 1e-12 -capacitance 1e-3
  set_wire_rc -corner $corner -clock -resistance 1e-12 -capacitance 1e-3
  estimate_parasitics -placement -spef_file $out/length_steiner.spef
  puts $notes "lengths [join $layers " "] steiner"
}

puts $notes "complete"
close $notes
