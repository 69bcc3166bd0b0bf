# LIBRARIES AND DATABASE
define_corners slow fast
foreach library $slow_libraries {
  read_liberty -corner slow $library
}
foreach library $fast_libraries {
  read_liberty -corner fast $library
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# The estimate is the global-route stage's own, short nets on Steiner trees (flow/scripts/route_parasitics.tcl). The
# extracted capacitance is scaled as sign-off scales it for the slow corner, before the timer reads it.
if {$parasitics eq "estimate"} {
  source $rc_file
  source $route_parasitics
  estimate_route_parasitics $out estimate $short_net_length $rc_file
} else {
  # The rules hold no via resistance, so the cuts take the technology LEF's, as at sign-off, whatever the flow set
  dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 slow
  extract_parasitics -ext_model_file $rules
  write_spef $out/extracted.spef
  set file [open $out/extracted.spef]
  set text [read $file]
  close $file
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance_scale PF" text]} {
    error "extracted SPEF has no C_UNIT of 1 PF"
  }
  set file [open $out/extracted_slow.spef w]
  puts -nonewline $file $text
  close $file
  read_spef -corner slow $out/extracted_slow.spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc

# NETS
# Lengths per layer are taken between the end centres of each guide (global route) or wire segment (detailed route)
proc centre_length {dx dy} {
  return [expr {max($dx, $dy) - min($dx, $dy)}]
}

set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      dict set clock_nets [[$port getNet] getName] 1
    }
  }
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set file [open $out/${parasitics}_nets.txt w]

# GEOMETRY
# Macro outlines, pin counts and the centre line of every guide or wire segment, in um, for the split of the
# capacitance ratio into its length and per-micron terms
set geometry [open $out/${parasitics}_geometry.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $geometry [format "M %s %.3f %.3f %.3f %.3f" [$inst getName] [expr {double([$box xMin]) / $dbu}] \
      [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

proc centre_line {file net layer xmin ymin xmax ymax dbu} {
  set half [expr {min($xmax - $xmin, $ymax - $ymin) / 2.0}]
  if {$xmax - $xmin >= $ymax - $ymin} {
    set y [expr {($ymin + $ymax) / 2.0}]
    set line [list [expr {$xmin + $half}] $y [expr {$xmax - $half}] $y]
  } else {
    set x [expr {($xmin + $xmax) / 2.0}]
    set line [list $x [expr {$ymin + $half}] $x [expr {$ymax - $half}]]
  }
  if {[lindex $line 0] != [lindex $line 2] || [lindex $line 1] != [lindex $line 3]} {
    puts $file [format "W %s %s %.3f %.3f %.3f %.3f" $net $layer {*}[lmap value $line {expr {$value / $dbu}}]]
  }
}

foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set name [$net getName]
  set class [expr {$type eq "CLOCK" || [dict exists $clock_nets $name] ? "clock" : "signal"}]
  set lengths {}
  set vias 0
  puts $geometry "P $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]"
  if {$parasitics eq "estimate"} {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      dict incr lengths $layer [centre_length [$box dx] [$box dy]]
      centre_line $geometry $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $dbu
    }
  } elseif {[set wire [$net getWire]] ne "NULL"} {
    set shapes [odb::dbWirePathItr]
    $shapes begin $wire
    while {[$shapes getNextPath $path]} {
      while {[$shapes getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          incr vias
        } else {
          set layer [[$shape getTechLayer] getName]
          dict incr lengths $layer [centre_length [$shape getDX] [$shape getDY]]
          centre_line $geometry $name $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $dbu
        }
      }
    }
  }
  set row [list $name $class $vias]
  dict for {layer length} $lengths {
    lappend row $layer [expr {double($length) / $dbu}]
  }
  puts $file [join $row " "]
}
close $file
close $geometry

# WORST SETUP ENDPOINTS
# Each endpoint's path is also reported with its nets, loads and slews, so that an error can be traced to the stages
# that make it. The reports follow the search, since a new search frees the path ends that it returned.
proc write_ends {ends file report} {
  set pins {}
  foreach end $ends {
    set pin [get_property $end endpoint]
    puts $file [format "%s %.6e %.6e" [get_full_name $pin] [$end data_arrival_time] [$end slack]]
    lappend pins $pin
  }
  foreach pin $pins {
    report_checks -to $pin -path_delay max -scenes slow -format full_clock_expanded -fields {net cap slew fanout} \
      -digits 4 >> $report
  }
}
set file [open $out/${parasitics}_endpoints.txt w]
write_ends [find_timing_paths -path_delay max -scenes slow -group_path_count $endpoint_count -endpoint_path_count 1 \
  -sort_by_slack] $file $out/${parasitics}_paths.rpt
close $file

# REFERENCE ENDPOINTS
if {$reference_endpoints ne ""} {
  set pins {}
  foreach pin [sta::endpoints] {
    dict set pins [get_full_name $pin] $pin
  }
  set names [open $reference_endpoints]
  set file [open $out/${parasitics}_reference.txt w]
  foreach name [split [string trim [read $names]] "\n"] {
    if {![dict exists $pins $name]} {
      error "endpoint $name is not in the global-routed database"
    }
    write_ends [find_timing_paths -to [dict get $pins $name] -path_delay max -scenes slow -group_path_count 1 \
      -endpoint_path_count 1] $file $out/${parasitics}_reference_paths.rpt
  }
  close $names
  close $file
}

# LENGTHS AND VIAS AS THE ESTIMATE SEES THEM
# One layer at a time carries 1 fF/um and the others next to nothing, so each net's capacitance in the written
# SPEF is its length on that layer as the estimator counts it. Then only the vias carry resistance, 1 ohm each,
# so each net's resistance is its via count.
if {$parasitics eq "estimate"} {
  foreach layer $probe_layers {
    foreach other $probe_layers {
      set_layer_rc -corner slow -layer $other -resistance 1e-12 -capacitance [expr {$other eq $layer ? 1e-3 : 1e-12}]
    }
    estimate_parasitics -global_routing -spef_file $out/length_$layer.spef
  }
  foreach via $probe_vias {
    set_layer_rc -corner slow -via $via -resistance 1e-3
  }
  estimate_parasitics -global_routing -spef_file $out/vias.spef
}
