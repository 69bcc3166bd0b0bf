set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set halo_dbu [expr {round($::env(MACRO_HALO) * $dbu)}]

# MACRO EDGES
# Pins stay off the stretches of edge that a macro or its halo covers, where Metal2 to Metal4 are blocked
set west_column_top [$die yMin]
set east_column_top [$die yMin]
set west_column_right [$die xMin]
set east_column_left [$die xMax]
set profile_bottom [$die yMax]
set profile_right [$die xMin]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq $::env(LINE_BANK)} {
    if {[$box xMin] < $die_middle} {
      set west_column_top [expr {max($west_column_top, [$box yMax] + $halo_dbu)}]
      set west_column_right [expr {max($west_column_right, [$box xMax] + $halo_dbu)}]
    } else {
      set east_column_top [expr {max($east_column_top, [$box yMax] + $halo_dbu)}]
      set east_column_left [expr {min($east_column_left, [$box xMin] - $halo_dbu)}]
    }
  } elseif {$master eq $::env(PROFILE_MEMORY)} {
    set profile_bottom [expr {min($profile_bottom, [$box yMin] - $halo_dbu)}]
    set profile_right [expr {max($profile_right, [$box xMax] + $halo_dbu)}]
  }
}

proc span {low high} {
  global dbu
  return [format "%.2f-%.2f" [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
}

proc ports {args} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}

# PIXEL INPUT, WEST
set_io_pin_constraint -region left:[span $west_column_top $profile_bottom] \
  -pin_names [ports clk_px rst_px_n px_in_*]

# PIXEL OUTPUT, EAST
set_io_pin_constraint -region right:[span $east_column_top [$die yMax]] \
  -pin_names [ports px_out_*]

# METADATA, NORTH EAST OF THE PROFILE MEMORIES
set_io_pin_constraint -region top:[span $profile_right [$die xMax]] \
  -pin_names [ports clk_meta rst_meta_n meta_*]

# SCAN, SOUTH UNDER THE SPINE
set_io_pin_constraint -region bottom:[span $west_column_right $east_column_left] \
  -pin_names [ports scan_*]
