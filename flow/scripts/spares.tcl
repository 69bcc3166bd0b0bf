source [file join [file dirname [info script]] load.tcl]
load_design 2_3_pdn.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set registers_file $stage_dir/2_4_registers.txt

# REGISTER ESTIMATE
# Global placement as the next stage runs it, without the spares, only to see where each clock's registers gather.
# The bridge's registers go where the metadata pins and the scan chains pull them, so no shorter pass will do. Its
# placement is not kept.
if {$::env(SPARE_PHASE) eq "estimate"} {
  global_placement -density $::env(PLACE_DENSITY)
  if {$::env(SCAN_INSERT)} {
    source [file join [file dirname [info script]] scan.tcl]
  }
  buffer_ports -inputs -outputs
  global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven
  set out [open $registers_file w]
  foreach clock {clk_px clk_meta} {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out "$clock [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
      }
    }
  }
  close $out
  exit
}

set registers {clk_px {} clk_meta {}}
set file [open $registers_file]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line clock x y
  dict lappend registers $clock [list $x $y]
}
close $file

# GROUP
# Each group holds SPARE_FLOPS scan flops with reset and one cell of each kind in SPARE_GATES, every input tied low
# but the flops' resets, which are tied high. No tie cell drives more than SPARE_TIE_FANOUT pins.
proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no master $name"
  }
  return $found
}

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

set flop_master [master $::env(SPARE_FLOP)]
set gates {}
foreach entry $::env(SPARE_GATES) {
  lassign [split $entry :] role name
  lappend gates $role [master $name]
}
set tie_fanout $::env(SPARE_TIE_FANOUT)
set low_loads [expr {$::env(SPARE_FLOPS)}]
dict for {role gate} $gates {
  incr low_loads [llength [input_pins $gate]]
}
set low_ties [expr {($low_loads + $tie_fanout - 1) / $tie_fanout}]
set high_ties [expr {($::env(SPARE_FLOPS) + $tie_fanout - 1) / $tie_fanout}]

# Flops and tie-high cells on the lower row, gates and tie-low cells on the upper one
set lower {}
for {set index 0} {$index < $::env(SPARE_FLOPS)} {incr index} {
  lappend lower flop$index $flop_master
}
for {set index 0} {$index < $high_ties} {incr index} {
  lappend lower tiehi$index [master sg13g2_tiehi]
}
set upper $gates
for {set index 0} {$index < $low_ties} {incr index} {
  lappend upper tielo$index [master sg13g2_tielo]
}
proc row_width {cells} {
  set width 0
  dict for {role master} $cells {
    incr width [$master getWidth]
  }
  return $width
}
set group_width [expr {max([row_width $lower], [row_width $upper])}]

# FREE SITES
# Row segments by height, less the hard keep-outs and the macros; a group takes two rows one above the other
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]
set origin [$core xMin]

proc subtract {intervals from to} {
  set result {}
  foreach interval $intervals {
    lassign $interval start end
    if {$to <= $start || $from >= $end} {
      lappend result $interval
      continue
    }
    if {$from > $start} {
      lappend result [list $start $from]
    }
    if {$to < $end} {
      lappend result [list $to $end]
    }
  }
  return $result
}

set obstacles {}
foreach blockage [$block getBlockages] {
  lappend obstacles [$blockage getBBox]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}

set free {}
set orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orients [$box yMin] [$row getOrient]
}
dict for {y intervals} $free {
  foreach box $obstacles {
    if {[$box yMin] < $y + $row_height && [$box yMax] > $y} {
      set intervals [subtract $intervals [$box xMin] [$box xMax]]
    }
  }
  set snapped {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval start end
    set start [expr {$origin + (($start - $origin + $site_width - 1) / $site_width) * $site_width}]
    set end [expr {$origin + (($end - $origin) / $site_width) * $site_width}]
    if {$end > $start} {
      lappend snapped [list $start $end]
    }
  }
  dict set free $y $snapped
}
set levels [lsort -integer [dict keys $free]]

proc overlap {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set start [expr {max([lindex $a 0], [lindex $b 0])}]
      set end [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$end > $start} {
        lappend result [list $start $end]
      }
    }
  }
  return $result
}

# The free two-row slot whose centre lies nearest the target, as {distance x y}
proc nearest_slot {target_x target_y} {
  global free levels row_height group_width site_width origin
  set best {}
  foreach y [lrange $levels 0 end-1] next [lrange $levels 1 end] {
    if {$next != $y + $row_height} {
      continue
    }
    set distance_y [expr {abs($next - $target_y)}]
    if {[llength $best] && $distance_y >= [lindex $best 0]} {
      continue
    }
    foreach interval [overlap [dict get $free $y] [dict get $free $next]] {
      lassign $interval start end
      if {$end - $start < $group_width} {
        continue
      }
      set x [expr {$target_x - $group_width / 2}]
      set x [expr {$origin + round(double($x - $origin) / $site_width) * $site_width}]
      set x [expr {min(max($x, $start), $end - $group_width)}]
      set distance [expr {abs($x + $group_width / 2 - $target_x) + $distance_y}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
  }
  return $best
}

set groups {}
proc take_slot {slot kind} {
  global free row_height group_width groups
  lassign $slot distance x y
  foreach level [list $y [expr {$y + $row_height}]] {
    dict set free $level [subtract [dict get $free $level] $x [expr {$x + $group_width}]]
  }
  lappend groups [list $kind $x $y [expr {$x + $group_width / 2}] [expr {$y + $row_height}]]
}

proc nearest_group {x y kind} {
  global groups
  set best {}
  set index 0
  foreach group $groups {
    if {[lindex $group 0] eq $kind} {
      set distance [expr {abs($x - [lindex $group 3]) + abs($y - [lindex $group 4])}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $index]
      }
    }
    incr index
  }
  return $best
}

# PIXEL-CLOCK PATTERN
# A centred square lattice of pitch 2 x SPARE_RADIUS puts every point of the open core within SPARE_RADIUS of a
# lattice point. Each point takes the nearest free slot, and points that fall on a macro are dropped.
set radius [expr {round($::env(SPARE_RADIUS) * $dbu)}]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil($core_width / (2.0 * $radius)))}]
set lines [expr {int(ceil($core_height / (2.0 * $radius)))}]
set pitch_x [expr {double($core_width) / $columns}]
set pitch_y [expr {double($core_height) / $lines}]
set points {}
for {set line 0} {$line <= $lines} {incr line} {
  for {set column 0} {$column <= $columns} {incr column} {
    lappend points [list [expr {$column * $pitch_x}] [expr {$line * $pitch_y}]]
  }
}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend points [list [expr {($column + 0.5) * $pitch_x}] [expr {($line + 0.5) * $pitch_y}]]
  }
}
set half_pitch [expr {min($pitch_x, $pitch_y) / 2}]
foreach point $points {
  lassign $point x y
  set slot [nearest_slot [expr {round([$core xMin] + $x)}] [expr {round([$core yMin] + $y)}]]
  if {[llength $slot] && [lindex $slot 0] <= $half_pitch} {
    take_slot $slot clk_px
  }
}
set lattice_groups [llength $groups]

# Open core that the lattice leaves beyond SPARE_RADIUS, as in the bank channels, gets a group of its own. Samples
# lie every 5 um along each free row.
set step [expr {round(5 * $dbu)}]
foreach y $levels {
  foreach interval [dict get $free $y] {
    lassign $interval start end
    for {set x $start} {$x < $end} {incr x $step} {
      set sample_y [expr {$y + $row_height / 2}]
      if {[lindex [nearest_group $x $sample_y clk_px] 0] > $radius} {
        take_slot [nearest_slot $x $sample_y] clk_px
      }
    }
  }
}
set cover_groups [expr {[llength $groups] - $lattice_groups}]

proc centre {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]]
}

# Where a group is nearest to more than SPARE_DENSE times the mean number of pixel-clock registers, one more group
# goes at the centre of those registers
set served {}
foreach point [dict get $registers clk_px] {
  lassign $point x y
  set index [lindex [nearest_group $x $y clk_px] 1]
  dict lappend served $index $point
}
set mean [expr {double([llength [dict get $registers clk_px]]) / [llength $groups]}]
set dense_groups 0
foreach index [lsort -integer [dict keys $served]] {
  set points [dict get $served $index]
  if {[llength $points] > $::env(SPARE_DENSE) * $mean} {
    take_slot [nearest_slot {*}[centre $points]] clk_px
    incr dense_groups
  }
}

# METADATA-CLOCK GROUPS
# The bridge's registers are cut into equal strips along their longer side, as few as keep every register within
# SPARE_META_RADIUS of its strip's centre, and a group goes at each centre. A strip holds the next ceil(N / strips)
# registers, so with one outlying register the last strips can come out empty: an empty strip gets no group, and
# at N strips every register is a strip of its own.
set meta_points [dict get $registers clk_meta]
if {![llength $meta_points]} {
  error "no clk_meta register to place spare groups for"
}
set xs [lsort -integer [lmap point $meta_points {lindex $point 0}]]
set ys [lsort -integer [lmap point $meta_points {lindex $point 1}]]
set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
set meta_points [lsort -integer -index $axis $meta_points]
set meta_radius [expr {round($::env(SPARE_META_RADIUS) * $dbu)}]
for {set strips 1} {1} {incr strips} {
  set centres {}
  set reach 0
  set size [expr {int(ceil([llength $meta_points] / double($strips)))}]
  for {set index 0} {$index < $strips} {incr index} {
    set strip [lrange $meta_points [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    if {![llength $strip]} {
      continue
    }
    set middle [centre $strip]
    foreach point $strip {
      set reach [expr {max($reach, abs([lindex $point 0] - [lindex $middle 0]) + abs([lindex $point 1] - [lindex $middle 1]))}]
    }
    lappend centres $middle
  }
  if {$reach <= $meta_radius} {
    break
  }
}
foreach middle $centres {
  take_slot [nearest_slot {*}$middle] clk_meta
}

# INSERTION
# Every cell is LOCKED on its site before global placement, so that the placer keeps the pattern. The gates and the
# tie cells are dont_touch, so that repair neither removes nor resizes them. The flops are not, since scan
# stitching and the clock tree connect their pins.
proc place_row {group cells x y orient} {
  global block
  set placed {}
  foreach {role master} $cells {
    set inst [odb::dbInst_create $block $master ${group}_$role]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    dict set placed $role $inst
    incr x [$master getWidth]
  }
  return $placed
}

proc tie_net {inst pin name} {
  global block
  set net [odb::dbNet_create $block $name]
  [$inst findITerm $pin] connect $net
  return $net
}

set plan [open $stage_dir/2_4_spares.csv w]
puts $plan "name,master,x,y,orient"
set counter {clk_px 0 clk_meta 0}
foreach group $groups {
  lassign $group clock x y
  set number [dict get $counter $clock]
  dict incr counter $clock
  set name [expr {$clock eq "clk_px" ? [format spare_px_%03d $number] : [format spare_meta_%02d $number]}]
  set upper_y [expr {$y + $row_height}]
  set cells [dict merge [place_row $name $lower $x $y [dict get $orients $y]] \
    [place_row $name $upper $x $upper_y [dict get $orients $upper_y]]]

  # Tie nets, each filled up to the fanout limit in turn
  set low_nets {}
  for {set index 0} {$index < $low_ties} {incr index} {
    lappend low_nets [tie_net [dict get $cells tielo$index] L_LO ${name}_lo$index]
  }
  set high_nets {}
  for {set index 0} {$index < $high_ties} {incr index} {
    lappend high_nets [tie_net [dict get $cells tiehi$index] L_HI ${name}_hi$index]
  }
  set low_load 0
  set high_load 0

  set clock_net [[$block findBTerm $clock] getNet]
  for {set index 0} {$index < $::env(SPARE_FLOPS)} {incr index} {
    set flop [dict get $cells flop$index]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm D] connect [lindex $low_nets [expr {$low_load / $tie_fanout}]]
    incr low_load
    [$flop findITerm RESET_B] connect [lindex $high_nets [expr {$high_load / $tie_fanout}]]
    incr high_load
  }
  dict for {role gate} $gates {
    set inst [dict get $cells $role]
    foreach pin [input_pins $gate] {
      [$inst findITerm $pin] connect [lindex $low_nets [expr {$low_load / $tie_fanout}]]
      incr low_load
    }
  }
  dict for {role inst} $cells {
    lassign [$inst getLocation] inst_x inst_y
    puts $plan "[$inst getName],[[$inst getMaster] getName],$inst_x,$inst_y,[$inst getOrient]"
  }
}
close $plan

# Supply pins are joined before dont_touch is set, which global_connect honours
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] ne $::env(SPARE_FLOP)} {
    $inst setDoNotTouch 1
  }
}

# OVERLAP CHECK
# Each group must lie on free sites inside its rows and clear of every keep-out and macro
set spare_area 0
set kinds {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach obstacle $obstacles {
    if {[$box xMin] < [$obstacle xMax] && [$box xMax] > [$obstacle xMin] &&
        [$box yMin] < [$obstacle yMax] && [$box yMax] > [$obstacle yMin]} {
      error "[$inst getName] overlaps a keep-out or macro"
    }
  }
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
  dict incr kinds [$master getName]
}

# REPORT
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match spare_* [$inst getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set core_area [expr {double($core_width) * $core_height}]
puts [format "SPARES %d groups on clk_px (%d lattice, %d cover, %d dense), %d on clk_meta" \
  [dict get $counter clk_px] $lattice_groups $cover_groups $dense_groups [dict get $counter clk_meta]]
dict for {kind count} $kinds {
  puts [format "SPARES %-24s %5d" $kind $count]
}
puts [format "SPARES area %.0f um2; utilization %.2f%% without the spares, %.2f%% with them" \
  [expr {$spare_area / double($dbu * $dbu)}] [expr {100.0 * $cell_area / $core_area}] \
  [expr {100.0 * ($cell_area + $spare_area) / $core_area}]]

write_stage 2_4_spares
