set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {round(20 * $dbu)}]

proc port_net {name} {
  global block
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq $name} {
      return [$bterm getNet]
    }
  }
  error "no port $name"
}

proc output_net {iterm} {
  global block
  if {[$iterm getNet] eq "NULL"} {
    set name "scan_[[$iterm getInst] getId]_[[$iterm getMTerm] getName]"
    $iterm connect [odb::dbNet_create $block $name]
  }
  return [$iterm getNet]
}

proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# CHAIN UNITS
# A synchronizer's first stage is stitched straight into its own second stage, so that it feeds nothing else and
# no chain ends on it
proc chain_units {clock} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] ne "NULL"} {
      dict set flops $inst 1
    }
  }
  set second_stage {}
  foreach inst [dict keys $flops] {
    if {![string match "*.stage1*" [$inst getName]]} {
      continue
    }
    set next {}
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [dict exists $flops [$load getInst]]} {
        lappend next [$load getInst]
      }
    }
    if {[llength $next] != 1} {
      error "[$inst getName] does not drive exactly one second stage"
    }
    dict set second_stage $inst [lindex $next 0]
  }
  set followers [dict values $second_stage]
  set units {}
  foreach inst [dict keys $flops] {
    if {$inst in $followers} {
      continue
    }
    set unit [list $inst]
    if {[dict exists $second_stage $inst]} {
      lappend unit [dict get $second_stage $inst]
    }
    lassign [$inst getLocation] x y
    lappend units [list $x $y $unit]
  }
  return $units
}

# Units in location order: strips of equal count from west to east, each read in bands from south to north,
# alternating direction from band to band
proc order_units {units count} {
  global band
  set units [lsort -integer -index 0 $units]
  set size [expr {int(ceil([llength $units] / double($count)))}]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set strip [lrange $units [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    set keyed {}
    foreach unit $strip {
      lassign $unit x y
      set row [expr {$y / $band}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [lindex $unit 2]]
    }
    set ordered [lmap unit [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $unit 2}]

    # A spare flop never ends a chain, since the repair upsizes the driver of the long wire to the scan-out pin
    for {set last [expr {[llength $ordered] - 1}]} {$last >= 0} {incr last -1} {
      if {![string match spare_* [[lindex $ordered $last 0] getName]]} {
        break
      }
    }
    if {$last < 0} {
      error "a scan chain holds spare flops alone"
    }
    set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
    set flops {}
    foreach unit $ordered {
      lappend flops {*}$unit
    }
    lappend chains $flops
  }
  return $chains
}

# STITCHING
# Chains 0 to 6 hold the clk_px flops and chain 7 the clk_meta flops, so that no chain mixes clocks
set px_chains [order_units [chain_units clk_px] [expr {$::env(SCAN_CHAINS) - 1}]]
set meta_chains [order_units [chain_units clk_meta] 1]
set scan_enable [port_net scan_en]
set chain 0
foreach flops [concat $px_chains $meta_chains] {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    attach [$inst findITerm SCD] $previous
    attach [$inst findITerm SCE] $scan_enable
    set previous [output_net [$inst findITerm Q]]
  }

  # The RTL ties each scan output low; the tie cell goes and the port takes the chain's last Q
  set out_net [port_net "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [llength [$out_net getITerms]] != 1} {
      error "scan_out\[$chain\] is not driven by a tie cell alone"
    }
    odb::dbInst_destroy [$iterm getInst]
  }
  foreach bterm [$out_net getBTerms] {
    $bterm disconnect
    $bterm connect $previous
  }
  odb::dbNet_destroy $out_net
  puts [format "SCAN chain %d: %d flops" $chain [llength $flops]]
  incr chain
}

# Every scan flop must now sit on a chain
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] ne $scan_enable} {
    error "[$inst getName] is on no scan chain"
  }
}
