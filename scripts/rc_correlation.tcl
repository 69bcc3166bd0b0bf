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
# The extracted capacitance is scaled as sign-off scales it for the slow corner, before the timer reads it
if {$parasitics eq "estimate"} {
  source $rc_file
  estimate_parasitics -global_routing -spef_file $out/estimate.spef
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
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set name [$net getName]
  set class [expr {$type eq "CLOCK" || [dict exists $clock_nets $name] ? "clock" : "signal"}]
  set lengths {}
  set vias 0
  if {$parasitics eq "estimate"} {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict incr lengths [[$guide getLayer] getName] [centre_length [$box dx] [$box dy]]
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
          dict incr lengths [[$shape getTechLayer] getName] [centre_length [$shape getDX] [$shape getDY]]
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

# WORST SETUP ENDPOINTS
proc write_ends {ends file} {
  foreach end $ends {
    puts $file [format "%s %.6e %.6e" [get_full_name [get_property $end endpoint]] [$end data_arrival_time] [$end slack]]
  }
}
set file [open $out/${parasitics}_endpoints.txt w]
write_ends [find_timing_paths -path_delay max -scenes slow -group_path_count $endpoint_count -endpoint_path_count 1 \
  -sort_by_slack] $file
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
      -endpoint_path_count 1] $file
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
