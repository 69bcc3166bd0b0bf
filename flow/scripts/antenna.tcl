source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
# ANTENNA_INPUT and ANTENNA_OUTPUT name the databases of one pass, ANTENNA_WORK the folder of the kit's deck runs
set work $::env(ANTENNA_WORK)
load_design $::env(ANTENNA_INPUT).odb
set block [ord::get_db_block]

# LAYOUT FOR THE DECK
# KLayout reads the DEF with LEF paths relative to the DEF's folder, so it goes beside the technology file
if {$::env(ANTENNA_PHASE) eq "def"} {
  write_def $work/$::env(ANTENNA_INPUT).def
  exit
}

# STRICT ANTENNA REPAIR
# The kit's deck judges the layers one at a time, so a gate whose driver is joined only through a higher metal is
# unprotected while the lower metals are etched. OpenROAD's check reads such a pin as protected and the routing
# stage's repair never sees it (run r19: u_lbuf.write_address[0] into place15528/A at 200.1 against 200). Each
# gate that the deck reports gets a diode on every signal input of its cell, since the report gives the gate's
# shape and not its pin; on an SRAM, the input pin nearest the gate.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(ANTENNA_ITEMS)]
set lines [split [string trim [read $file]] "\n"]
close $file
if {[lindex $lines 0] ne "rule,x_min,y_min,x_max,y_max,cumulative"} {
  error "ANTENNA: $::env(ANTENNA_ITEMS) has no item header"
}

proc instance_at {block x y} {
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match *fill* [$master getName]]} {
      continue
    }
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return $inst
    }
  }
  return "NULL"
}

set targets {}
foreach line [lrange $lines 1 end] {
  if {![regexp {^([^,]+),(-?[\d.]+),(-?[\d.]+),(-?[\d.]+),(-?[\d.]+),([\d.]+)$} $line -> rule x0 y0 x1 y1 ratio]} {
    error "ANTENNA: cannot read the item line '$line'"
  }
  set x [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
  set y [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
  set inst [instance_at $block $x $y]
  if {$inst eq "NULL"} {
    error "ANTENNA: no cell holds the gate of the $rule item at ($x0, $y0)"
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend inputs $iterm
    }
  }
  if {[[$inst getMaster] isBlock]} {
    set nearest ""
    foreach iterm $inputs {
      set distance [expr {abs([[$iterm getBBox] xCenter] - $x)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $iterm]
      }
    }
    set inputs [lrange $nearest 1 1]
  }
  if {![llength $inputs]} {
    error "ANTENNA: [$inst getName] holds the gate of the $rule item but has no signal input"
  }
  foreach iterm $inputs {
    if {![dict exists $targets [$iterm getName]]} {
      puts [format "ANTENNA: %s on net %s, gate at (%.3f, %.3f) %s cumulative %s" [$iterm getName] \
        [[$iterm getNet] getName] $x0 $y0 $rule $ratio]
    }
    dict set targets [$iterm getName] $iterm
  }
}

# DIODES
set diode_master [[ord::get_db] findMaster $::env(ECO_DIODE_CELL)]
if {$diode_master eq "NULL"} {
  error "ANTENNA: no diode cell $::env(ECO_DIODE_CELL)"
}
set diode_pins {}
foreach mterm [$diode_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    lappend diode_pins [$mterm getName]
  }
}
if {[llength $diode_pins] != 1} {
  error "ANTENNA: the diode cell $::env(ECO_DIODE_CELL) has signal pins {$diode_pins}, expected one"
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental
set count 0
foreach iterm [dict values $targets] {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set pin_box [$iterm getBBox]
  set diode [odb::dbInst_create $block $diode_master antenna_diode_$::env(ANTENNA_OUTPUT)_$count]
  if {[[$inst getMaster] isBlock]} {
    set y [expr {abs([$pin_box yCenter] - [$box yMin]) < abs([$pin_box yCenter] - [$box yMax]) \
      ? [$box yMin] - 8 * $dbu : [$box yMax] + 4 * $dbu}]
    $diode setLocation [$pin_box xCenter] $y
  } else {
    $diode setLocation [$pin_box xCenter] [$box yMin]
  }
  $diode setPlacementStatus PLACED
  [$diode findITerm [lindex $diode_pins 0]] connect [$iterm getNet]
  incr count
}
puts "ANTENNA: $count diodes"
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
puts "ANTENNA: [dict size $touched] nets routed again"
global_route -end_incremental
global_connect

# DETAILED ROUTE
set report $stage_dir/$::env(ANTENNA_OUTPUT)
detailed_route -output_drc ${report}_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas $::env(ECO_DIODE_CELL) -iterations 1
  detailed_route -output_drc ${report}_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
  incr round
}
check_antennas -report_file ${report}_antennas.rpt
lock_spares

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_stage $::env(ANTENNA_OUTPUT)
