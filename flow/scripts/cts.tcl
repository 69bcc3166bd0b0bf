source [file join [file dirname [info script]] load.tcl]
load_design 3_3_place_dp.odb

# SPARE FLOPS
# The spare flops are kept from the tree builder, which ran branches of their own to them through units whose
# registers are all gated (run r16: 114 more tree buffers and 1.42 mW for 96 groups; run r17: a spare flop the
# latest sink, skew 0.888 ns against 0.87 ns). They join the built tree below.
set spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set clock_pin [$inst findITerm CLK]
    dict set spare_flops $inst [[$clock_pin getNet] getName]
    $clock_pin disconnect
  }
}

# SRAM CLOCK PINS OFF
# The builder would give the SRAMs a tree of their own and delay it to the registers' mean arrival, while their read
# data needs the pins to lead (specification, Timing plan). They join the built tree below.
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      dict set sram_clocks $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}

# CLOCK TREE
# The builder sees the registers and the clock gates. Leaves and tree levels take their own buffer sizes, and no
# dummy loads are added, since they balanced nothing here (skew within 3 ps with and without them).
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_buffer $::env(CTS_SINK_BUF) \
  -tree_buf $::env(CTS_TREE_BUF) \
  -root_buf $::env(CTS_ROOT_BUF)

# ROOT WIRES
# The builder leaves the wire from a clock port to the roots of its trees as it is, and clk_px's runs some 1,100 um
# to the middle of the core (0.58 ns slew at the root buffer). Buffers go along that wire only, since buffering the
# trees' own long wires would delay some branches against the rest.
proc buffer_root_wire {port_name max_length buffer} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set net [$bterm getNet]
  set load_x 0.0
  set load_y 0.0
  set pins {}
  foreach load [$net getITerms] {
    lassign [$load getAvgXY] found x y
    set load_x [expr {$load_x + $x / 1000.0}]
    set load_y [expr {$load_y + $y / 1000.0}]
    lappend pins [$load getName]
  }
  set load_x [expr {$load_x / [llength $pins]}]
  set load_y [expr {$load_y / [llength $pins]}]
  set box [$bterm getBBox]
  set port_x [expr {[$box xCenter] / 1000.0}]
  set port_y [expr {[$box yCenter] / 1000.0}]
  set length [expr {abs($load_x - $port_x) + abs($load_y - $port_y)}]
  set count [expr {int($length / $max_length)}]
  puts [format "%s: %.0f um from the port to its %d tree roots, %d buffers" $port_name $length [llength $pins] $count]

  for {set step 1} {$step <= $count} {incr step} {
    set fraction [expr {double($step) / ($count + 1)}]
    set x [expr {$load_x + ($port_x - $load_x) * $fraction}]
    set y [expr {$load_y + ($port_y - $load_y) * $fraction}]
    set inst [insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -load_pins [get_pins $pins] \
      -location [list $x $y] -buffer_name root_${port_name}_$step -net_name root_${port_name}_$step]
    set pins [get_full_name [get_pins -of_objects [get_cells $inst] -filter "direction == input"]]
  }
}

foreach port {clk_px clk_meta} {
  buffer_root_wire $port $::env(CTS_MAX_WIRE_LENGTH) $::env(CTS_WIRE_BUF)
}

# BANK CROSSINGS
# A clock net whose driver and loads sit in two channels of one bank column cannot cross the bank between them below
# Metal5, so its route runs out to the spine and back, which the builder does not see. Such nets get one buffer at
# the far channel's mouth, on the spine side. A second buffer at the near mouth delayed those branches against the
# rest (fast-corner skew 0.291 ns after the tree against 0.260 ns with one).
proc bank_between {banks driver_x driver_y load_x load_y} {
  foreach box $banks {
    lassign $box x_min y_min x_max y_max
    if {$x_min <= min($driver_x, $load_x) && max($driver_x, $load_x) <= $x_max
        && min($driver_y, $load_y) < $y_min && $y_max < max($driver_y, $load_y)} {
      return $box
    }
  }
  return ""
}

proc buffer_bank_crossings {bank_master offset buffer} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
      set box [$inst getBBox]
      lappend banks [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
        [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    }
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set driver_x [expr {$driver_x / 1000.0}]
    set driver_y [expr {$driver_y / 1000.0}]
    set crossing {}
    set sum_y 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set x [expr {$x / 1000.0}]
      set y [expr {$y / 1000.0}]
      set bank [bank_between $banks $driver_x $driver_y $x $y]
      if {$bank ne ""} {
        lappend crossing $pin
        set sum_y [expr {$sum_y + $y}]
        set crossed $bank
      }
    }
    if {![llength $crossing]} {
      continue
    }
    lassign $crossed x_min y_min x_max y_max
    if {($x_min + $x_max) / 2 < ([$core xMin] + [$core xMax]) / 2000.0} {
      set spine_x [expr {$x_max + $offset}]
    } else {
      set spine_x [expr {$x_min - $offset}]
    }
    set load_y [expr {$sum_y / [llength $crossing]}]
    set name [$net getName]
    insert_buffer -buffer_cell $buffer -net [get_nets $name] -load_pins $crossing \
      -location [list $spine_x $load_y] -buffer_name ${name}_mouth_far -net_name ${name}_mouth_far

    # A leaf buffer that drives the wire round the bank takes the mouth buffer's size
    set driver_inst [$driver getInst]
    if {[string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
      $driver_inst swapMaster [[ord::get_db] findMaster $buffer]
    }
    puts [format "%s: %d loads across a bank, buffer at x %.0f, y %.0f" $name [llength $crossing] $spine_x $load_y]
    incr count
  }
  puts "clock nets buffered round a bank: $count"
}

buffer_bank_crossings $::env(LINE_BANK) $::env(CTS_MOUTH_OFFSET) $::env(CTS_MOUTH_BUF)

# SLOW CLOCK NETS
# The builder sizes every tree level alike. A level that drives a long wire gets the next larger buffer where the
# slowest input on its net lies above CTS_SLEW_LIMIT at slow, twice, so that a net can step from the smallest size
# to the largest. Every slew is read on fresh estimates before any driver is swapped: a swap leaves the nets at
# that cell without parasitics until the next estimate, and read between swaps, clknet_1_1_0_clk_px showed under
# the limit and kept its sg13g2_buf_8 with 0.39 ns at its seven loads (trial t29, where a slew read earlier in the
# stage had it upsized).
proc upsize_slow_clock_drivers {limit sizes} {
  estimate_parasitics -placement
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end
  set slow {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $sizes $master]
    if {$index < 0 || $index == [llength $sizes] - 1} {
      continue
    }
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $limit} {
      lappend slow $net $inst $master [lindex $sizes [expr {$index + 1}]] $worst
    }
  }
  foreach {net inst master larger worst} $slow {
    $inst swapMaster [[ord::get_db] findMaster $larger]
    puts [format "%s: %.3f ns at its loads, %s to %s" [$net getName] $worst $master $larger]
  }
  estimate_parasitics -placement
  puts "clock drivers upsized: [expr {[llength $slow] / 5}]"
}

# WIDE TREE NETS
# The builder leaves the root of a small tree driving all of its sinks when the tree spans less than
# CTS_BUF_DISTANCE (16 and 32 sinks in run r12), and the Liberty fanout limit of 8 binds clock nets too. The loads
# of such a net are split by position, halving the longer side each time, into groups of at most CTS_CLUSTER_SIZE,
# each behind a buffer of CTS_SINK_BUF at the group's centre.
proc split_by_position {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set points {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend points [list $pin $x $y]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $index $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_position [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_position [lrange $sorted $half end] $size]]
}

proc split_wide_clock_nets {limit size buffer} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set name [$net getName]
    set loads [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"]
    if {[llength $loads] <= $limit} {
      continue
    }
    set groups [split_by_position $loads $size]
    if {[llength $groups] > $limit} {
      error "$name: [llength $loads] loads need more than one level of buffers"
    }
    set index 0
    foreach group $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $group {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set location [list [expr {$sum_x / [llength $group] / 1000.0}] [expr {$sum_y / [llength $group] / 1000.0}]]
      insert_buffer -buffer_cell $buffer -net [get_nets $name] -load_pins $group -location $location \
        -buffer_name ${name}_split_$index -net_name ${name}_split_$index
      incr index
    }
    puts [format "%s: %d loads in %d groups" $name [llength $loads] [llength $groups]]
    incr count
  }
  puts "clock nets split: $count"
}

# SRAM CLOCK ARRIVALS
proc latest_clock_arrival {iterm} {
  return [latest_pin_arrival [sta::find_pin [$iterm getName]]]
}

proc latest_pin_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ \S+ [v^] \(clock prop\)} [$path tag]] && ($latest eq "" || [$path arrival] > $latest)} {
      set latest [$path arrival]
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "no propagated clock reaches [get_full_name $pin]"
  }
  return [expr {$latest * 1e9}]
}

proc port_registers {iterm {depth 0}} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 8} {
    return {}
  }
  set upstream [$iterm isInputSignal]
  set found {}
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {$inst eq [$iterm getInst] || ($upstream ? ![$other isOutputSignal] : ![$other isInputSignal])} {
      continue
    }
    set master [[$inst getMaster] getName]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && ![string match *lgcp* $master]} {
      lappend found $clock
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      foreach next [$inst getITerms] {
        if {[[$next getMTerm] getSigType] eq "SIGNAL" && ($upstream ? [$next isInputSignal] : [$next isOutputSignal])} {
          lappend found {*}[port_registers $next [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# Offset of each SRAM clock pin on the net from the mean arrival at its port registers, in ns. The report brings
# the arrivals up to date.
proc sram_offsets {net} {
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end
  set offsets {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] || ![regexp {^([AB])_CLK$} [[$iterm getMTerm] getName] -> port]} {
      continue
    }
    set registers {}
    foreach pin [$inst getITerms] {
      if {$pin ne $iterm && [[$pin getMTerm] getSigType] eq "SIGNAL" && [string match "${port}_*" [[$pin getMTerm] getName]]} {
        foreach register [port_registers $pin] {
          dict set registers $register 1
        }
      }
    }
    if {![dict size $registers]} {
      error "[$iterm getName] has no port registers"
    }
    set sum 0.0
    foreach register [dict keys $registers] {
      set sum [expr {$sum + [latest_clock_arrival $register]}]
    }
    lappend offsets [expr {[latest_clock_arrival $iterm] - $sum / [dict size $registers]}]
  }
  return $offsets
}

global_connect
detailed_placement
estimate_parasitics -placement

# Each group's flops join the nearest net of their clock's free tree whose sinks arrive within the registers'
# spread at slow, CTS_SPARE_INSIDE from either end (a quarter of a narrower spread), and which stays within the
# fanout limit with them. A net's distance is that of its pin nearest the group's centre.
#
# Where no such net lies within the clock's reach in CTS_SPARE_REACH, the group is joined through buffers of its
# own: the first stands at the nearest pin of a free-tree net with room for one more load, so that its input wire
# stays short, and drives the long wire, the first size of CTS_SPARE_BUF up to CTS_SPARE_LONG um and the second
# beyond; with two stages a second (CTS_SINK_BUF) stands at the group and drives its flops. The tap net's arrival, with CTS_SPARE_BUF_DELAY for each stage, lands in the same
# window, and the nearest tap of either kind is taken. In run r18 the direct joins reached nets up to 640 um away,
# through units whose registers are all gated, and those far ends gave the spare flops the slowest clock pins
# (151.3 ps at typical against 150 ps); a leaf buffer at the group alone, fed from the same far nets, moved the slow
# edge to its own input. Clocks without a reach join directly.
proc free_tree_nets {port} {
  set nets {}
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    dict set nets $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && ![dict exists $nets $output]} {
          lappend queue $output
        }
      }
    }
  }
  return [dict keys $nets]
}

# The pin of a net nearest a point, as {distance x y} in database units; the pins of spare flops and of their
# buffers, joined before, do not count, so that no group's wire runs on from another's
proc nearest_pin {net x y} {
  set best {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found px py
    if {!$found || [regexp {^(clkbuf_)?spare_} [[$iterm getInst] getName]]} {
      continue
    }
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return $best
}

# The nearest of some nets with room for a number of loads, as {net distance x y}
proc nearest_net {nets x y loads fanout} {
  set best {}
  foreach net $nets {
    if {[llength [$net getITerms]] - 1 + $loads > $fanout} {
      continue
    }
    set near [nearest_pin $net $x $y]
    if {[llength $near] && (![llength $best] || [lindex $near 0] < [lindex $best 1])} {
      set best [list $net {*}$near]
    }
  }
  return $best
}

proc place_clock_buffer {master name input output x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $output]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# A spare group's wire on an SRAM's own clock net would delay that pin and shrink its lead: in trial k09 the
# rejoined groups took line bank 1's lead from 0.367 to 0.328 ns
proc drives_macro {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc attach_spare_flops {spare_flops inside fanout reaches first_buffer long second_buffer stage_delay {squeeze 0.0} \
  {measured {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end
  set groups {}
  dict for {inst port} $spare_flops {
    regexp {^(spare_[a-z]+_\d+)_} [$inst getName] -> group
    dict lappend groups $group $inst
    dict set ports $group $port
  }
  set attached 0
  set buffered {}
  foreach port [lsort -unique [dict values $spare_flops]] {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $port] -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend arrivals [latest_clock_arrival $iterm]
      }
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    dict set spreads $port [list $earliest $latest]
    set margin [expr {min($inside, ($latest - $earliest) / 4)}]
    set low [expr {$earliest + $margin}]
    set high [expr {$latest - $margin}]
    set trim [expr {$squeeze * ($high - $low) / 2}]
    set low [expr {$low + $trim}]
    set high [expr {$high - $trim}]
    set reach [expr {[dict exists $reaches $port] ? [dict get $reaches $port] * $dbu : -1}]
    # Nets whose arrival lands in the window with no, one or two buffer stages
    set windows {0 {} 1 {} 2 {}}
    set net_arrivals {}
    foreach net [free_tree_nets $port] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [string match delaybuf_* [[$driver getInst] getName]] || [drives_macro $net]} {
        continue
      }
      set arrival [latest_clock_arrival $driver]
      dict set net_arrivals $net $arrival
      foreach stages {0 1 2} {
        set shift [expr {$stages * $stage_delay}]
        if {$arrival >= $low - $shift && $arrival <= $high - $shift} {
          dict lappend windows $stages $net
        }
      }
    }
    set far 0
    dict for {group flops} $groups {
      if {[dict get $ports $group] ne $port} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach inst $flops {
        lassign [[$inst findITerm CLK] getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set centre_x [expr {$sum_x / [llength $flops]}]
      set centre_y [expr {$sum_y / [llength $flops]}]

      # A group joined before keeps its stages, and its tap net's arrival comes from the delay measured behind it
      set join {}
      if {[dict exists $measured $group]} {
        lassign [dict get $measured $group] stages delay
        set candidates {}
        dict for {net arrival} $net_arrivals {
          if {$arrival >= $low - $delay && $arrival <= $high - $delay} {
            lappend candidates $net
          }
        }
        set join [nearest_net $candidates $centre_x $centre_y [expr {$stages ? 1 : [llength $flops]}] $fanout]
      }
      if {![llength $join]} {
        set join [nearest_net [dict get $windows 0] $centre_x $centre_y [llength $flops] $fanout]
        set stages 0
        if {$reach >= 0 && (![llength $join] || [lindex $join 1] > $reach)} {
          foreach count {1 2} {
            set tap [nearest_net [dict get $windows $count] $centre_x $centre_y 1 $fanout]
            if {[llength $tap] && ($stages == 0 || [lindex $tap 1] < [lindex $join 1])} {
              set join $tap
              set stages $count
            }
          }
        }
      }
      if {![llength $join]} {
        error "$group: no net of the $port tree arrives within $low to $high ns with room for its flops"
      }
      lassign $join net distance x y
      set load $net
      if {$stages >= 1} {
        set master [lindex $first_buffer [expr {$distance > $long * $dbu ? 1 : 0}]]
        set load [place_clock_buffer $master clkbuf_${group}_0 $net clknet_${group}_0 $x $y]
      }
      if {$stages == 2} {
        set load [place_clock_buffer $second_buffer clkbuf_${group}_1 $load clknet_${group}_1 $centre_x $centre_y]
      }
      foreach inst $flops {
        [$inst findITerm CLK] connect $load
      }
      if {$stages} {
        lappend buffered $group $flops
        incr far
      }
      incr attached [llength $flops]
      puts [format "%s: %s %s, %.0f um from the group, %d buffer stages" $group \
        [expr {$stages ? "buffered from" : "joins"}] [$net getName] [expr {$distance / double($dbu)}] $stages]
    }
    puts [format "%s: spare flops join tree nets arriving %.3f to %.3f ns at slow (%d nets; %d and %d nets for one\
      and two buffer stages); %d groups buffered" $port $low $high [llength [dict get $windows 0]] \
      [llength [dict get $windows 1]] [llength [dict get $windows 2]] $far]
  }
  puts "spare flops joined to the free trees: $attached"

  # The buffered groups' arrivals against the registers' spread, with the new buffers' parasitics estimated
  estimate_parasitics -placement
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end
  foreach {group flops} $buffered {
    lassign [dict get $spreads [dict get $ports $group]] earliest latest
    set times [lmap inst $flops {latest_clock_arrival [$inst findITerm CLK]}]
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    puts [format "%s: buffered flops arrive %.3f to %.3f ns at slow, %s the registers' spread %.3f to %.3f ns" \
      $group $first $last [expr {$first >= $earliest && $last <= $latest ? "inside" : "OUTSIDE"}] $earliest $latest]
  }
}

# Each SRAM clock pin joins the free tree through a buffer of its own at the nearest pin of a net whose arrival, with
# CTS_SRAM_BUF_DELAY for the buffer and its wire, leads the mean of the pin's port registers by CTS_SRAM_LEAD_MIN to
# CTS_SRAM_LEAD_MAX at slow. The nearest such net is taken, so that the buffer's input wire stays short; the buffer
# is the first size of CTS_SRAM_BUF up to CTS_SPARE_LONG um from the pin and the second beyond.
proc attach_sram_clocks {sram_clocks lead_min lead_max fanout buffers long stage_delay {allowances {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end
  set arrivals {}
  foreach port [lsort -unique [dict values $sram_clocks]] {
    foreach net [free_tree_nets $port] {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        dict set arrivals $port $net [latest_clock_arrival $driver]
      }
    }
  }
  set attached {}
  dict for {iterm port} $sram_clocks {
    set inst [$iterm getInst]
    set side [string index [[$iterm getMTerm] getName] 0]
    set registers {}
    foreach pin [$inst getITerms] {
      if {$pin ne $iterm && [[$pin getMTerm] getSigType] eq "SIGNAL" && [string match "${side}_*" [[$pin getMTerm] getName]]} {
        foreach register [port_registers $pin] {
          dict set registers $register 1
        }
      }
    }
    if {![dict size $registers]} {
      error "[$iterm getName] has no port registers"
    }
    set sum 0.0
    foreach register [dict keys $registers] {
      set sum [expr {$sum + [latest_clock_arrival $register]}]
    }
    set mean [expr {$sum / [dict size $registers]}]
    set allowance [expr {[dict exists $allowances $iterm] ? [dict get $allowances $iterm] : $stage_delay}]
    set low [expr {$mean - $lead_max - $allowance}]
    set high [expr {$mean - $lead_min - $allowance}]
    set nets {}
    dict for {net arrival} [dict get $arrivals $port] {
      if {$arrival >= $low && $arrival <= $high} {
        lappend nets $net
      }
    }
    lassign [$iterm getAvgXY] found x y
    set join [nearest_net $nets $x $y 1 $fanout]
    if {![llength $join]} {
      error "[$iterm getName]: no net of the $port tree arrives within $low to $high ns with room for a buffer"
    }
    lassign $join net distance tap_x tap_y
    set master [lindex $buffers [expr {$distance > $long * $dbu ? 1 : 0}]]
    set name [string map {/ _ . _ "\\" "" [ "" ] ""} [$iterm getName]]
    set load [place_clock_buffer $master clkbuf_$name $net clknet_$name $tap_x $tap_y]
    $iterm connect $load
    lappend attached $load
    puts [format "%s: %d port registers, mean %.3f ns at slow; buffered from %s, %.0f um away, %.3f ns allowed" \
      [$iterm getName] [dict size $registers] $mean [$net getName] [expr {$distance / double($dbu)}] $allowance]
  }
  estimate_parasitics -placement
  return $attached
}

# A short wire takes less than CTS_SRAM_BUF_DELAY (banks 4 and 6 led by 0.97 and 0.90 ns in trial t25), so a pin
# whose lead lands outside the window is joined again, with the delay measured from its tap net to the pin allowed
proc rejoin_sram_clocks {nets sram_clocks lead_min lead_max fanout buffers long stage_delay} {
  set kept {}
  set again {}
  set allowances {}
  foreach net $nets {
    set lead [expr {-[lindex [sram_offsets $net] 0]}]
    if {$lead >= $lead_min && $lead <= $lead_max} {
      lappend kept $net
      continue
    }
    set buffer [[$net getFirstOutput] getInst]
    set tap [[[$buffer findITerm A] getNet] getFirstOutput]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict set allowances $iterm [expr {[latest_clock_arrival $iterm] - [latest_clock_arrival $tap]}]
        dict set again $iterm [dict get $sram_clocks $iterm]
        puts [format "%s: leads by %.3f ns, joined again with %.3f ns allowed" [$iterm getName] $lead \
          [dict get $allowances $iterm]]
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  if {![dict size $again]} {
    return $kept
  }
  return [concat $kept [attach_sram_clocks $again $lead_min $lead_max $fanout $buffers $long $stage_delay $allowances]]
}

# Lead of each SRAM clock pin over its port registers' mean at slow, checked against the window; the stage stops on
# a pin outside
proc check_sram_leads {nets lead_min lead_max} {
  set outside 0
  foreach net $nets {
    foreach offset [sram_offsets $net] {
      set lead [expr {-$offset}]
      set inside [expr {$lead >= $lead_min && $lead <= $lead_max}]
      if {!$inside} {
        incr outside
      }
      puts [format "%s: SRAM clock pin leads its port registers by %.3f ns at slow, %s %.2f to %.2f ns" \
        [$net getName] $lead [expr {$inside ? "inside" : "OUTSIDE"}] $lead_min $lead_max]
    }
  }
  puts "SRAM clock pins outside their window: $outside"
  if {$outside} {
    error "$outside SRAM clock pins lead their port registers by less than $lead_min or more than $lead_max ns"
  }
}

# GATED BRANCHES
# The builder pads the gated branches and the free tree with chains of delay buffers (delaybuf_*), but coarsely
# (registers from 1.95 to 3.01 ns at slow in trial t25), so the chains are trimmed here from the root down. A delay
# buffer goes where the latest register behind it is above the band and the earliest stays inside the band without
# it. The band's top is the latest register on a branch without delay buffers, which no trimming can move.
proc clock_drivers {iterm} {
  set drivers {}
  while {[$iterm getNet] ne "NULL" && [[$iterm getNet] getFirstOutput] ne "NULL"} {
    set inst [[[$iterm getNet] getFirstOutput] getInst]
    lappend drivers $inst
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      break
    }
  }
  return $drivers
}

# Register clock pins of a clock with their arrival at slow and the cells on their clock path, nearest first
proc register_arrivals {port} {
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end
  set registers {}
  foreach pin [all_registers -clock [get_clocks $port] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![string match *lgcp* [$master getName]]} {
      dict set registers $iterm [list [latest_clock_arrival $iterm] [clock_drivers $iterm]]
    }
  }
  return $registers
}

proc report_register_band {port} {
  set arrivals [lmap {iterm entry} [register_arrivals $port] {lindex $entry 0}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts [format "%s: %d registers arrive %.3f to %.3f ns at slow, spread %.3f ns" $port [llength $arrivals] \
    $earliest $latest [expr {$latest - $earliest}]]
}

proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc trim_delay_buffers {port band} {
  set registers [register_arrivals $port]
  set top 0.0
  set behind {}
  dict for {iterm entry} $registers {
    lassign $entry arrival drivers
    set padded 0
    foreach inst $drivers {
      if {[string match delaybuf_* [$inst getName]]} {
        dict lappend behind $inst $iterm
        set padded 1
      }
    }
    if {!$padded} {
      set top [expr {max($top, $arrival)}]
    }
  }
  if {$top == 0.0} {
    error "$port: every register has a delay buffer on its clock path, so the band has no top"
  }
  set low [expr {$top - $band}]
  puts [format "%s: register band %.3f to %.3f ns at slow" $port $low $top]

  # Each pass decides from the root down on the arrivals it starts with, less the delay of the buffers it has already
  # taken above a register, and the second pass corrects the first's estimate
  foreach pass {1 2} {
    set order {}
    dict for {inst iterms} $behind {
      set input [latest_clock_arrival [$inst findITerm A]]
      lappend order [list $inst $input [expr {[latest_clock_arrival [$inst findITerm X]] - $input}]]
    }
    set shifts [dict map {iterm entry} $registers {expr 0.0}]
    set removed {}
    foreach entry [lsort -real -index 1 $order] {
      lassign $entry inst input delay
      set times [lmap iterm [dict get $behind $inst] {
        expr {[lindex [dict get $registers $iterm] 0] - [dict get $shifts $iterm]}
      }]
      if {[tcl::mathfunc::max {*}$times] > $top && [tcl::mathfunc::min {*}$times] - $delay >= $low} {
        lappend removed $inst
        foreach iterm [dict get $behind $inst] {
          dict set shifts $iterm [expr {[dict get $shifts $iterm] + $delay}]
        }
      }
    }
    puts "pass $pass: delay buffers removed: [llength $removed] of [dict size $behind]"
    foreach inst $removed {
      dict unset behind $inst
      bypass_buffer $inst
    }
    estimate_parasitics -placement
    set registers [register_arrivals $port]
  }
  return [list $low $top]
}

# A branch still above the band after the trim, such as one behind a bank crossing's mouth buffer, gets its input
# moved to the nearest net of the free tree early enough to bring it inside. The branch taken is the largest one
# above a late register whose own registers spread over at most half the band, so that the nets to choose from
# arrive within the other half. Only a branch fed from the free tree can move, since a branch inside a gated tree
# would lose its gate, and only to a pin within CTS_BRANCH_REACH, since a longer input wire would add its own delay.
proc move_late_branches {port low top fanout reach} {
  set nets [free_tree_nets $port]
  set free {}
  foreach net $nets {
    dict set free $net 1
  }
  set registers [register_arrivals $port]
  set behind {}
  dict for {iterm entry} $registers {
    foreach inst [lindex $entry 1] {
      dict lappend behind $inst [lindex $entry 0]
    }
  }
  set branches {}
  dict for {iterm entry} $registers {
    lassign $entry arrival drivers
    if {$arrival <= $top} {
      continue
    }
    set branch ""
    foreach inst $drivers {
      set times [dict get $behind $inst]
      set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
      if {$spread > ($top - $low) / 2 || [string match root_* [$inst getName]]} {
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
      }
      if {[dict exists $free [$input getNet]]} {
        set branch $inst
      }
    }
    if {$branch ne ""} {
      dict set branches $branch 1
    }
  }
  set moved 0
  foreach inst [dict keys $branches] {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set arrival [latest_clock_arrival $input]
    set times [dict get $behind $inst]
    set earliest_net [expr {$arrival - ([tcl::mathfunc::min {*}$times] - $low)}]
    set latest_net [expr {$arrival - ([tcl::mathfunc::max {*}$times] - $top)}]
    set candidates {}
    foreach net $nets {
      set driver [$net getFirstOutput]
      if {$net ne [$input getNet] && $driver ne "NULL"} {
        set net_arrival [latest_clock_arrival $driver]
        if {$net_arrival >= $earliest_net && $net_arrival <= $latest_net} {
          lappend candidates $net
        }
      }
    }
    lassign [$input getAvgXY] found x y
    set join [nearest_net $candidates $x $y 1 $fanout]
    if {![llength $join] || [lindex $join 1] > $reach * [[ord::get_db_block] getDbUnitsPerMicron]} {
      puts [format "%s: no free-tree net within reach arrives within %.3f to %.3f ns" [$inst getName] $earliest_net \
        $latest_net]
      continue
    }
    set from [[$input getNet] getName]
    $input disconnect
    $input connect [lindex $join 0]
    puts [format "%s: %d registers up to %.3f ns, input moved from %s to %s, %.0f um away" [$inst getName] \
      [llength $times] [tcl::mathfunc::max {*}$times] $from [[lindex $join 0] getName] \
      [expr {[lindex $join 1] / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
    incr moved
  }
  puts "late branches moved: $moved"
  estimate_parasitics -placement
}

# EARLY BRANCHES
# The trim and the moves only take delay away, so a branch that arrives below the band keeps its registers there
# (run r22: u_warp.u_weights.phase_y[1] at 1.865 ns routed at slow). Once every other step that changes a tree
# delay has run, the early registers are padded up to the ceiling less the band. The ceiling is fixed before the
# first pass at the latest register or the insertion aim, whichever is lower.
#
# For each early register the clock path is climbed from the register's own pin towards the root, and the pin
# taken is the highest whose registers, every one of them, stay at or below the ceiling with one buffer's delay
# added: the input of a tree driver, or the register's clock pin where its net also feeds late registers (trial
# t29: 16 registers on clknet_6_24_0_clk_px_regs spread from 2.243 to 2.689 ns). Each driver taken gets a
# CTS_SINK_BUF at its input, and the register pins taken on one net move behind one at their centre, so the fanout
# of no net grows. The delay allowed for a buffer is
# CTS_PAD_DELAY on the first pass and the most that the buffers of the pass before added after it. A buffer that
# still takes a register over the ceiling is taken out again, and its pins are not padded, so that the registers
# behind them are padded further down.
#
# The stage reads arrivals at slow with the SDC's OCV, and make clock_tree reads them without, so the aim (in the
# check's measure) is scaled by the SDC's late derate.
# A level's constraints may source another level's file beside them, whose derates then count too
proc constraint_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  foreach {line name} [regexp -all -inline -line {^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]} $text] {
    append text "\n" [constraint_text [file join [file dirname $path] $name]]
  }
  return $text
}

proc late_derate {} {
  set text [constraint_text $::env(SDC_FILE)]
  if {![regexp {set_timing_derate -late ([0-9.]+) -cell_delay} $text -> cells]
      || ![regexp {set_timing_derate -late ([0-9.]+) -net_delay} $text -> nets] || $cells != $nets} {
    error "$::env(SDC_FILE): no single late derate for cells and nets"
  }
  return $cells
}

proc insertion_ceiling {port aim} {
  set arrivals [lmap {iterm entry} [register_arrivals $port] {lindex $entry 0}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set derate [late_derate]
  set scaled [expr {$aim * $derate}]
  set ceiling [expr {min($latest, $scaled)}]
  puts [format "%s: ceiling %.3f ns at slow with OCV, the lower of the latest register (%.3f ns) and the aim\
    (%.2f ns without OCV, %.3f ns with the %.2f late derate)" $port $ceiling $latest $aim $scaled $derate]
  return $ceiling
}

proc pad_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  return $input
}

proc pad_early_branches {port ceiling band buffer passes allowance} {
  set floor [expr {$ceiling - $band}]
  puts [format "%s: early registers padded up to %.3f ns, ceiling %.3f ns, at slow with OCV" $port $floor $ceiling]
  set block [ord::get_db_block]
  set registers [register_arrivals $port]
  set step $allowance
  set refused {}
  set added 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set behind {}
    dict for {iterm entry} $registers {
      foreach inst [lindex $entry 1] {
        dict lappend behind $inst [lindex $entry 0]
      }
    }

    # Pin taken for each early register, grouped by net
    set chosen {}
    set early 0
    dict for {iterm entry} $registers {
      lassign $entry arrival drivers
      if {$arrival >= $floor} {
        continue
      }
      incr early
      set taken ""
      set pin $iterm
      set index 0
      while {1} {
        if {![dict exists $refused $pin]} {
          set taken $pin
        }
        if {$index == [llength $drivers]} {
          break
        }
        set inst [lindex $drivers $index]
        if {[string match root_* [$inst getName]] || [tcl::mathfunc::max {*}[dict get $behind $inst]] + $step > $ceiling} {
          break
        }
        set pin [pad_input $inst]
        incr index
      }
      if {$taken eq ""} {
        continue
      }
      # Register pins on one net share a buffer, and each tree driver gets its own at its input
      set key [expr {$taken eq $iterm ? [$taken getNet] : $taken}]
      dict set chosen $key $taken 1
    }
    if {![dict size $chosen]} {
      puts [format "pass %d: %d registers below %.3f ns, no pin can take a buffer" $pass $early $floor]
      break
    }

    # One buffer for each group of pins, at their centre
    set pads {}
    set index 0
    dict for {key pins} $chosen {
      set net [[lindex [dict keys $pins] 0] getNet]
      set sum_x 0.0
      set sum_y 0.0
      foreach pin [dict keys $pins] {
        lassign [$pin getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [dict size $pins]
      set name clkpad_${port}_${pass}_$index
      set output [place_clock_buffer $buffer $name $net net_$name [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      foreach pin [dict keys $pins] {
        $pin disconnect
        $pin connect $output
      }
      lappend pads $name [dict keys $pins]
      incr index
    }
    estimate_parasitics -placement
    set registers [register_arrivals $port]

    # Buffers that take a register over the ceiling come out again
    set over {}
    dict for {iterm entry} $registers {
      if {[lindex $entry 0] > $ceiling} {
        foreach inst [lindex $entry 1] {
          dict set over $inst 1
        }
      }
    }
    set delays {}
    set kept 0
    foreach {name pins} $pads {
      set pad [$block findInst $name]
      set input [latest_clock_arrival [$pad findITerm A]]
      set delay [tcl::mathfunc::max {*}[lmap pin $pins {expr {[latest_clock_arrival $pin] - $input}}]]
      if {[dict exists $over $pad]} {
        puts [format "%s: %.3f ns in front of %d pins of %s takes a register over the ceiling, taken out" $name \
          $delay [llength $pins] [[[$pad findITerm A] getNet] getName]]
        bypass_buffer $pad
        foreach pin $pins {
          dict set refused $pin 1
        }
      } else {
        lappend delays $delay
        incr kept
      }
    }
    if {$kept < [llength $pads] / 2} {
      estimate_parasitics -placement
      set registers [register_arrivals $port]
    }
    if {[llength $delays]} {
      set step [tcl::mathfunc::max {*}$delays]
    }
    incr added $kept
    puts [format "pass %d: %d registers below %.3f ns, %d buffers, %d kept, up to %.3f ns each" $pass $early \
      $floor [dict size $chosen] $kept $step]
  }
  puts "early registers: $added padding buffers"
}

# Spare groups whose flops arrive outside the spread of the other registers of their clock at slow, widened to the
# clock's band where it has one (by port, {floor ceiling}), or within the guard of its edges
proc spare_groups_outside {spare_flops {bands {}} {guard 0.0}} {
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end
  set spare_pins {}
  dict for {inst port} $spare_flops {
    dict set spare_pins [$inst findITerm CLK] 1
  }
  set outside {}
  foreach port [lsort -unique [dict values $spare_flops]] {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $port] -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![string match *lgcp* [$master getName]] && ![dict exists $spare_pins $iterm]} {
        lappend arrivals [latest_clock_arrival $iterm]
      }
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    if {[dict exists $bands $port]} {
      lassign [dict get $bands $port] floor ceiling
      set earliest [expr {min($earliest, $floor)}]
      set latest [expr {max($latest, $ceiling)}]
    }
    # The guard takes at most a quarter of a narrow spread, such as the metadata clock's 40 ps
    set edge [expr {min($guard, ($latest - $earliest) / 4)}]
    dict for {inst flop_port} $spare_flops {
      set arrival [latest_clock_arrival [$inst findITerm CLK]]
      if {$flop_port eq $port && ($arrival < $earliest + $edge || $arrival > $latest - $edge)} {
        regexp {^(spare_[a-z]+_\d+)_} [$inst getName] -> group
        dict set outside $group [list $arrival $earliest $latest]
      }
    }
  }
  return $outside
}

# A group outside the spread leaves its net and its own buffers and is joined again by the same rule
proc rejoin_spare_groups {spare_flops bands guard measure args} {
  set outside [spare_groups_outside $spare_flops $bands $guard]
  if {![dict size $outside]} {
    puts "spare groups outside the registers' spread: 0"
    return
  }
  set block [ord::get_db_block]
  set taps {}
  dict for {inst port} $spare_flops {
    regexp {^(spare_[a-z]+_\d+)_} [$inst getName] -> group
    if {![dict exists $taps $group]} {
      dict set taps $group [[$inst findITerm CLK] getNet]
    }
  }
  set measured {}
  dict for {group times} $outside {
    lassign $times arrival earliest latest
    set stages 0
    set tap [dict get $taps $group]
    foreach stage {0 1} {
      set buffer [$block findInst clkbuf_${group}_$stage]
      if {$buffer ne "NULL"} {
        incr stages
        if {$stage == 0} {
          set tap [[$buffer findITerm A] getNet]
        }
      }
    }
    set delay [expr {$arrival - [latest_clock_arrival [$tap getFirstOutput]]}]
    dict set measured $group [list $stages $delay]
    if {$measure} {
      puts [format "%s: %d buffer stages took %.3f ns from %s" $group $stages $delay [$tap getName]]
    }
    puts [format "%s: a flop arrives at %.3f ns, outside the registers' %.3f to %.3f ns less the guard, joined again" $group \
      $arrival $earliest $latest]
    foreach stage {1 0} {
      set buffer [$block findInst clkbuf_${group}_$stage]
      if {$buffer ne "NULL"} {
        set net [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
      }
    }
  }
  set again {}
  dict for {inst port} $spare_flops {
    regexp {^(spare_[a-z]+_\d+)_} [$inst getName] -> group
    if {[dict exists $outside $group]} {
      [$inst findITerm CLK] disconnect
      dict set again $inst $port
    }
  }
  if {$measure} {
    attach_spare_flops $again {*}$args $measured
  } else {
    attach_spare_flops $again {*}$args
  }
}

# Stops on a spare group outside the spread
proc check_spare_groups {spare_flops bands} {
  set outside [spare_groups_outside $spare_flops $bands]
  dict for {group times} $outside {
    puts [format "%s: a flop arrives at %.3f ns, outside the registers' %.3f to %.3f ns" $group {*}$times]
  }
  puts "spare groups outside the registers' spread: [dict size $outside]"
  if {[dict size $outside]} {
    error "[dict size $outside] spare groups arrive outside the registers' spread: [dict keys $outside]"
  }
}

# Stops on any register or SRAM clock pin of the clock over the ceiling, naming the latest
proc check_insertion_ceiling {port ceiling sram_nets} {
  set sinks {}
  dict for {iterm entry} [register_arrivals $port] {
    lappend sinks [list [$iterm getName] [lindex $entry 0]]
  }
  foreach net $sram_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [list [$iterm getName] [latest_clock_arrival $iterm]]
      }
    }
  }
  set sinks [lsort -real -decreasing -index 1 $sinks]
  set over 0
  foreach sink $sinks {
    if {[lindex $sink 1] > $ceiling} {
      incr over
    }
  }
  lassign [lindex $sinks 0] name latest
  puts [format "%s: %d sinks, latest %s at %.3f ns at slow with OCV, ceiling %.3f ns, %d over" $port \
    [llength $sinks] $name $latest $ceiling $over]
  if {$over} {
    error [format "%s: %d sinks over the ceiling of %.3f ns, latest %s at %.3f ns" $port $over $ceiling $name $latest]
  }
}

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
split_wide_clock_nets 8 $::env(CTS_CLUSTER_SIZE) $::env(CTS_SINK_BUF)
estimate_parasitics -placement
set tree_sizes [list $::env(CTS_SINK_BUF) $::env(CTS_TREE_BUF) $::env(CTS_WIRE_BUF)]
upsize_slow_clock_drivers $::env(CTS_SLEW_LIMIT) $tree_sizes
upsize_slow_clock_drivers $::env(CTS_SLEW_LIMIT) $tree_sizes
estimate_parasitics -placement
report_register_band clk_px
lassign [trim_delay_buffers clk_px $::env(CTS_ARRIVAL_BAND)] band_low band_top
move_late_branches clk_px $band_low $band_top 8 $::env(CTS_BRANCH_REACH)
report_register_band clk_px
attach_spare_flops $spare_flops $::env(CTS_SPARE_INSIDE) 8 [string map {: " "} $::env(CTS_SPARE_REACH)] \
  $::env(CTS_SPARE_BUF) $::env(CTS_SPARE_LONG) $::env(CTS_SINK_BUF) $::env(CTS_SPARE_BUF_DELAY)
estimate_parasitics -placement
set sram_nets [attach_sram_clocks $sram_clocks $::env(CTS_SRAM_LEAD_MIN) $::env(CTS_SRAM_LEAD_MAX) 8 \
  $::env(CTS_SRAM_BUF) $::env(CTS_SPARE_LONG) $::env(CTS_SRAM_BUF_DELAY)]
set sram_nets [rejoin_sram_clocks $sram_nets $sram_clocks $::env(CTS_SRAM_LEAD_MIN) $::env(CTS_SRAM_LEAD_MAX) 8 \
  $::env(CTS_SRAM_BUF) $::env(CTS_SPARE_LONG) $::env(CTS_SRAM_BUF_DELAY)]
upsize_slow_clock_drivers $::env(CTS_SLEW_LIMIT) $tree_sizes
upsize_slow_clock_drivers $::env(CTS_SLEW_LIMIT) $tree_sizes
detailed_placement
estimate_parasitics -placement
report_register_band clk_px

# PADDING AND REJOINS
# Trial t28's second round padded straight after the upsizes, before an estimate, and read bank 4's address
# registers at 2.340 ns where they arrived at 2.785 ns, so the padding starts from a legalised and estimated tree
set ceiling [insertion_ceiling clk_px $::env(CTS_INSERTION_AIM)]
pad_early_branches clk_px $ceiling $::env(CTS_ARRIVAL_BAND) $::env(CTS_SINK_BUF) $::env(CTS_PAD_PASSES) \
  $::env(CTS_PAD_DELAY)
set sram_nets [rejoin_sram_clocks $sram_nets $sram_clocks $::env(CTS_SRAM_LEAD_MIN) $::env(CTS_SRAM_LEAD_MAX) 8 \
  $::env(CTS_SRAM_BUF) $::env(CTS_SPARE_LONG) $::env(CTS_SRAM_BUF_DELAY)]
rejoin_spare_groups $spare_flops {} $::env(CTS_SPARE_GUARD) 0 $::env(CTS_SPARE_INSIDE) 8 \
  [string map {: " "} $::env(CTS_SPARE_REACH)] $::env(CTS_SPARE_BUF) $::env(CTS_SPARE_LONG) $::env(CTS_SINK_BUF) \
  $::env(CTS_SPARE_BUF_DELAY)
detailed_placement
estimate_parasitics -placement

# A group that the legalisation leaves outside the spread, or within CTS_SPARE_GUARD of its edges, joins again on
# nets nearer the window's centre, which narrows by half and then by three quarters, for up to five rounds. A group
# leaving a net moves the registers on it as well: in trial k09 the latest register fell from 2.839 to 2.817 ns over
# three rounds, and two groups joined before the padding, 21 and 17 ps under the first latest, ended 1 and 5 ps above
# the last. In these rounds a group keeps its buffer stages and takes the delay measured behind its last tap in place
# of CTS_SPARE_BUF_DELAY a stage: at 4K, groups 1,300 to 2,400 um from their tap arrived up to 0.36 ns later than
# that allowance (closing start of run k10).
foreach squeeze {0.5 0.75 0.75 0.75 0.75} {
  if {![dict size [spare_groups_outside $spare_flops {} $::env(CTS_SPARE_GUARD)]]} {
    break
  }
  rejoin_spare_groups $spare_flops {} $::env(CTS_SPARE_GUARD) 1 $::env(CTS_SPARE_INSIDE) 8 \
    [string map {: " "} $::env(CTS_SPARE_REACH)] $::env(CTS_SPARE_BUF) $::env(CTS_SPARE_LONG) $::env(CTS_SINK_BUF) \
    $::env(CTS_SPARE_BUF_DELAY) $squeeze
  detailed_placement
  estimate_parasitics -placement
}
check_sram_leads $sram_nets $::env(CTS_SRAM_LEAD_MIN) $::env(CTS_SRAM_LEAD_MAX)
check_spare_groups $spare_flops {}
report_register_band clk_px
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

# CLOCK WIRE RULE
# Tree nets above the leaf nets, the SRAM clock nets among them, are routed at double spacing: in run r20 the wires
# on the next tracks made up 44 to 61% of an SRAM clock chain's routed capacitance and set the routed skew. The rule
# is assigned only after the repairs, which stopped with ODB-0445 on nets that carried one.
create_ndr -name clock_double_spacing -spacing *2 -width *1
set ruled_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set above_leaves 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isBlock] && ![regexp {^sg13g2_(buf_|slgcp_)} [$master getName]]} {
      set above_leaves 0
    }
  }
  if {$above_leaves} {
    assign_ndr -ndr clock_double_spacing -net [$net getName]
    incr ruled_nets
  }
}
puts "clock nets at double spacing: $ruled_nets"

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Every sink against the ceiling and the windows once more, after the last legalisation. The repairs move the other
# registers' spread by some picoseconds (15 ps in trial t30), so spare flops are now held to the band below the
# ceiling instead.
check_insertion_ceiling clk_px $ceiling $sram_nets
check_sram_leads $sram_nets $::env(CTS_SRAM_LEAD_MIN) $::env(CTS_SRAM_LEAD_MAX)
check_spare_groups $spare_flops [dict create clk_px [list [expr {$ceiling - $::env(CTS_ARRIVAL_BAND)}] $ceiling]]
report_register_band clk_px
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
