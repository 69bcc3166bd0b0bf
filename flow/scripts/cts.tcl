source [file join [file dirname [info script]] load.tcl]
load_design 3_3_place_dp.odb
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well ahead of the registers. Their clock pins leave the
# clock net here and join the register tree beside their capture flops once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

# CLOCK TREE
# Levels are balanced so that the branches behind the clock gates end with the free ones
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUF_LIST) \
  -root_buf $::env(CTS_ROOT_BUF)

# SRAMS ON THE REGISTER TREE
# Each clock pin joins a leaf of its own ungated tree that still has room under the fanout limit: the leaf that clocks
# most of the registers wired straight to the port's pins, else the nearest. A gated leaf would stop the macro.
proc port_flops {macro port} {
  set flops {}
  foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match "${port}_*" [$mterm getName]] || [$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $macro && [$inst findITerm CLK] ne "NULL"} {
        dict set flops $inst 1
      }
    }
  }
  return [dict keys $flops]
}

proc tree_leaves {net} {
  set leaves {}
  if {$net eq "NULL"} {
    return $leaves
  }
  set sinks 0
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend leaves {*}[tree_leaves [[$inst findITerm X] getNet]]
    } elseif {[$inst findITerm Q] ne "NULL"} {
      incr sinks
    }
  }
  if {$sinks} {
    lappend leaves $net
  }
  return $leaves
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

foreach entry $sram_clocks {
  lassign $entry sram_pin clock_net
  set macro [$sram_pin getInst]
  set port [string index [[$sram_pin getMTerm] getName] 0]
  set flops [port_flops $macro $port]
  set pin_box [$sram_pin getBBox]
  set best ""
  foreach leaf [tree_leaves [$block findNet $clock_net]] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || [load_count $leaf] >= 8} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
    set shared 0
    foreach flop $flops {
      if {[[$flop findITerm CLK] getNet] eq $leaf} {
        incr shared
      }
    }
    if {$best eq "" || $shared > $best_shared || ($shared == $best_shared && $distance < $best_distance)} {
      set best $leaf
      set best_shared $shared
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $clock_net has room for [$macro getName]/[[$sram_pin getMTerm] getName]"
  }
  $sram_pin connect $best
  puts [format "%s/%s on %s: %d of %d port flops share it, driver %.0f um away" [$macro getName] \
    [[$sram_pin getMTerm] getName] [$best getName] $best_shared [llength $flops] [expr {$best_distance / 1000.0}]]
}

# LONG CLOCK WIRES
# A hung SRAM clock pin, or a register that the builder leaves on a branch net, can lengthen a clock net until a
# clock pin's slew passes sign-off's 150 ps at the typical corner. Such wires are buffered.
repair_clock_nets -max_wire_length $::env(CTS_MAX_WIRE_LENGTH)

global_connect
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_pin_slew
report_stage cts

# SETUP REPAIR
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -skip_last_gasp
report_stage cts_setup

# HOLD REPAIR
# Only delay cells fix hold, so the plain buffers are barred while they are freed
set delay_cells [get_lib_cells [read_cell_list $platform/hold_only.txt]]
set plain_buffers [get_lib_cells {*/sg13g2_buf_*}]
unset_dont_use $delay_cells
set_dont_use $plain_buffers
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_dont_use $plain_buffers
set_dont_use $delay_cells

# Delay cells put in at a driver take its whole net, such as a write-data bit to four line banks, whose slew then
# breaks the SRAM pins' limit of 0.6 ns, so those nets are buffered again, with room for the routed wires
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
report_stage cts_hold

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

report_clock_pin_slew
report_stage cts_final
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew}

# ENDPOINT SLACKS
# Every endpoint's worst setup and hold slack after the tree, which scripts/stage_margins.py holds against sign-off
source $::env(STAB_ROOT)/scripts/endpoint_slacks.tcl
write_endpoint_slacks $stage_dir/4_1_cts_endpoints.csv
write_stage 4_1_cts
