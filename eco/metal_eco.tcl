source $::env(STAB_ROOT)/flow/scripts/load.tcl
set ::clock_tree_built 1
set phase $::env(ECO_PHASE)
if {$phase eq "connect"} {
  read_db $::env(ECO_BASE)
} else {
  read_db $::env(STAB_DIR)/$::env(ECO_INPUT).odb
}
read_constraints
source $::env(STAB_ROOT)/flow/rc/layer_rc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ANTENNAS
# No diode may be added, so a net whose routed wires break the antenna rule at a gate loses them, takes a jumper to
# a higher metal near that gate on its global route, and is routed again. This runs in a session of its own on the
# routed database: within the routing session the jumper left the item in place three times (trial t24c), and a
# jumper on the global route before the first detailed route moved 487 untouched nets (trial t24b).
if {$phase eq "antenna"} {
  if {![check_antennas -report_file $::env(STAB_DIR)/$::env(ECO_OUTPUT)_antennas.rpt]} {
    puts "ECO: no antenna item"
    exit
  }
  set file [open $::env(STAB_DIR)/$::env(ECO_OUTPUT)_antennas.rpt]
  set nets [lsort -unique [regexp -all -inline -line {^Net: \S+$} [read $file]]]
  close $file
  global_route -start_incremental
  foreach line $nets {
    set net [$block findNet [lindex $line 1]]
    if {$net eq "NULL"} {
      error "ECO: cannot find the antenna report's net [lindex $line 1]"
    }
    puts "ECO: antenna on [$net getName], routed again with a jumper"
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  repair_antennas -jumper_only -iterations 1
  detailed_route -output_drc $::env(STAB_DIR)/$::env(ECO_OUTPUT)_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
    -verbose 1
  write_db $::env(STAB_DIR)/$::env(ECO_OUTPUT).odb
  exit
}

# FINAL VIEWS
# The database and DEF are written before extraction, as in the flow's final stage
if {$phase eq "final"} {
  if {[check_antennas -report_file $::env(STAB_DIR)/eco_antennas.rpt]} {
    puts "ECO: antenna items left, see eco_antennas.rpt"
  }
  write_db $::env(STAB_DIR)/6_final.odb
  write_def $::env(STAB_DIR)/6_final.def
  write_verilog -remove_cells $::env(FILL_CELLS) $::env(STAB_DIR)/6_final.v

  define_process_corner -ext_model_index 0 slow
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $::env(STAB_DIR)/6_final.spef
  read_spef $::env(STAB_DIR)/6_final.spef
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_stage eco
  exit
}
if {$phase ne "connect"} {
  error "ECO_PHASE $phase is none of connect, antenna, final"
}

# IHP's Liberty allows eight loads on a net, clocks and resets included
set max_loads 8
# Longest wire one spare inverter drives on the STAB_EN path
set stage_length 400.0

# SPARE GROUPS
# The spare stage's plan lists every spare cell. A spare is free while each of its inputs is on a tie net of its own
# group; used ones leave the pool as the plan below takes them.
set spares {}
set file [open $::env(ECO_SPARES)]
gets $file header
if {$header ne "name,master,x,y,orient"} {
  error "ECO: $::env(ECO_SPARES) is no spare plan ($header)"
}
while {[gets $file line] >= 0} {
  lassign [split $line ,] name master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "ECO: spare $name ($master) is not in the database"
  }
  if {![regexp {^spare_(px|meta)_(\d+)_([a-z]+)\d*$} $name -> clock group kind]} {
    error "ECO: cannot read the spare name $name"
  }
  set group spare_${clock}_$group
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SCD SCE}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![regexp "^${group}_(lo|hi)\\d+$" [$net getName]]} {
        set free 0
      }
    }
  }
  if {$free && $kind ni {tielo tiehi}} {
    dict set spares $name [list $inst $clock $kind]
  }
}
close $file
puts "ECO: [dict size $spares] free spare cells"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The nearest free spare of a kind (flop, mux, inv, delay) to a point; flops also by clock
proc take_spare {kind point {clock px}} {
  global spares plan
  set best ""
  set best_distance 1e9
  dict for {name entry} $spares {
    lassign $entry inst spare_clock spare_kind
    if {$spare_kind ne $kind || ($kind eq "flop" && $spare_clock ne $clock)} {
      continue
    }
    set d [distance [centre $inst] $point]
    if {$d < $best_distance} {
      set best $name
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "ECO: no free spare $kind left"
  }
  set inst [lindex [dict get $spares $best] 0]
  dict unset spares $best
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
  return $inst
}

# A spare flop and the mux of its own group, which holds its value, from the nearest group that has both free
proc take_register_pair {point} {
  global spares
  set best ""
  set best_distance 1e9
  dict for {name entry} $spares {
    lassign $entry inst clock kind
    regexp {^(spare_[a-z]+_\d+)_} $name -> group
    if {$kind ne "flop" || $clock ne "px" || ![dict exists $spares ${group}_mux]} {
      continue
    }
    set d [distance [centre $inst] $point]
    if {$d < $best_distance} {
      set best $name
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "ECO: no group has a free flop and mux left"
  }
  regexp {^(spare_[a-z]+_\d+)_} $best -> group
  set mux [lindex [dict get $spares ${group}_mux] 0]
  set flop [take_spare flop [centre [lindex [dict get $spares $best] 0]]]
  return [list $flop [take_spare mux [centre $mux]]]
}

# REGISTERS OF THE PATCHED RTL
# Synthesis names a register's flop after the register with a suffix for its kind ($_DFFE_PN0P_ and the like)
proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[string first "${name}\$_" $plain] == 0 && [regexp {^sg13g2_s?df} [master_of $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO: register $name matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "ECO: net [$net getName] has no driving cell"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Every net of a buffer tree carries the same signal. The net with room for another load nearest the new pin
# takes it.
proc tap {net point} {
  while {[regexp {^sg13g2_buf_} [master_of [driver $net]]]} {
    set net [pin_net [driver $net] A]
  }
  set tree [list $net]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [master_of $inst]]} {
        lappend tree [pin_net $inst X]
      }
    }
  }
  set best "NULL"
  set best_distance 1e9
  foreach candidate $tree {
    if {[loads $candidate] >= $::max_loads} {
      continue
    }
    set d [distance [centre [driver $candidate]] $point]
    if {$d < $best_distance} {
      set best $candidate
      set best_distance $d
    }
  }
  if {$best eq "NULL"} {
    error "ECO: no net of the tree of [$net getName] has room for another load"
  }
  return $best
}

# CONNECTIONS
# Every net that gains or loses a pin is routed again
set touched {}

proc mark {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  mark [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  mark $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "ECO: net $name exists"
  }
  return $net
}

set plan {}
proc serve {function inst} {
  lappend ::plan [list $function [$inst getName] [master_of $inst] {*}[centre $inst]]
}

global_route -start_incremental

# RESET VALUE OF STAB_EN
# The three copies reset to 1, so each flop resets to 0 and holds the inverted bit, and the logic on both sides
# takes the inversion. Each gets a spare inverter at D and another at Q ahead of its functional loads, after
# which it holds the true bit and resets to 0. The scan path stays on Q.
foreach {label name} {
  shadow_ctrl u_pkt.shadow_ctrl[0]
  live u_pkt.cfg_stab_en
  output u_lbuf.u_timer.out_stab_en
} {
  set flop [register $name]
  if {![string match {*_PN1*} [$flop getName]]} {
    error "ECO: $name is no register that resets to 1"
  }
  set d_net [pin_net $flop D]
  set inverter [take_spare inv [centre $flop]]
  serve "$name D inverter" $inverter
  set net [new_net eco_${label}_stab_en_d]
  connect $inverter A $d_net
  connect $inverter Y $net
  connect $flop D $net

  # Functional loads move behind the second inverter; scan inputs, and hold cells that feed only scan inputs, stay
  set q_net [pin_net $flop Q]
  set moved {}
  foreach iterm [$q_net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    set load [$iterm getInst]
    set scan_only 0
    if {[regexp {^sg13g2_dlygate} [master_of $load]]} {
      set scan_only 1
      foreach next [[pin_net $load X] getITerms] {
        if {[$next isInputSignal] && [[$next getMTerm] getName] ne "SCD"} {
          set scan_only 0
        }
      }
    }
    if {!$scan_only} {
      lappend moved [list $load [[$iterm getMTerm] getName]]
    }
  }
  if {$moved eq {}} {
    error "ECO: $name has no functional load"
  }
  set inverter [take_spare inv [centre [lindex $moved 0 0]]]
  serve "$name Q inverter" $inverter
  set net [new_net eco_${label}_stab_en_q]
  connect $inverter A $q_net
  connect $inverter Y $net
  foreach load $moved {
    connect {*}$load $net
  }
  set true_net($label) $q_net
}

# FRAME AND RECORD STAB_EN
# Beside frame_first_pass and rec_flags[11], whose D logic shows the nets that carry their load conditions. Each is
# an o21ai: for frame_first_pass A1 is the live FIRST_PASS and A2 the hold select (not s_sof); for rec_flags[11] A1
# is its own inverted output and A2 the record's load condition (an abort, or a measurement while busy).
set first_pass [register u_smooth.frame_first_pass]
set select_gate [driver [pin_net $first_pass D]]
if {![regexp {^sg13g2_o21ai_} [master_of $select_gate]] || \
  [driver [pin_net $select_gate A1]] ne [register u_pkt.cfg_first_pass]} {
  error "ECO: frame_first_pass/D is not the o21ai of the live FIRST_PASS"
}
set not_sof [pin_net $select_gate A2]

set record_first_pass [register u_smooth.rec_flags\[11\]]
set load_gate [driver [pin_net $record_first_pass D]]
set inverted_record [driver [pin_net $load_gate A1]]
if {![regexp {^sg13g2_o21ai_} [master_of $load_gate]] || ![regexp {^sg13g2_inv_} [master_of $inverted_record]] || \
  [pin_net $inverted_record A] ne [pin_net $record_first_pass Q]} {
  error "ECO: rec_flags\[11\]/D is not the o21ai of its own output"
}
set record_load [pin_net $load_gate A2]

lassign [take_register_pair [centre $first_pass]] frame_flop frame_mux
serve "u_smooth.frame_stab_en" $frame_flop
serve "u_smooth.frame_stab_en hold" $frame_mux
lassign [take_register_pair [centre $record_first_pass]] record_flop record_mux
serve "u_smooth.rec_stab_en" $record_flop
serve "u_smooth.rec_stab_en hold" $record_mux

# Live STAB_EN to the frame register through spare inverters in pairs, each stage under stage_length
set source_point [centre [driver $true_net(live)]]
set sink_point [centre $frame_mux]
set stages [expr {2 * int(ceil(([distance $source_point $sink_point] / $stage_length - 1) / 2.0))}]
set net $true_net(live)
for {set stage 1} {$stage <= $stages} {incr stage} {
  set fraction [expr {$stage / double($stages + 1)}]
  set point [list [expr {[lindex $source_point 0] + $fraction * ([lindex $sink_point 0] - [lindex $source_point 0])}] \
    [expr {[lindex $source_point 1] + $fraction * ([lindex $sink_point 1] - [lindex $source_point 1])}]]
  set repeater [take_spare inv $point]
  serve "STAB_EN repeater $stage" $repeater
  connect $repeater A $net
  set net [new_net eco_stab_en_repeater_$stage]
  connect $repeater Y $net
}
set frame_value $net

set frame_net [pin_net $frame_flop Q]
connect $frame_mux A0 $frame_value
connect $frame_mux A1 $frame_net
connect $frame_mux S [tap $not_sof [centre $frame_mux]]
set net [new_net eco_frame_stab_en_d]
connect $frame_mux X $net
connect $frame_flop D $net
connect $frame_flop RESET_B [tap [pin_net $first_pass RESET_B] [centre $frame_flop]]

set record_net [pin_net $record_flop Q]
connect $record_mux A0 $record_net
connect $record_mux A1 $frame_net
connect $record_mux S [tap $record_load [centre $record_mux]]
set net [new_net eco_rec_stab_en_d]
connect $record_mux X $net
connect $record_flop D $net
connect $record_flop RESET_B [tap [pin_net $record_first_pass RESET_B] [centre $record_flop]]

# BRIDGE ENTRIES
# Bit 12 of each entry beside bit 11, whose D logic is the same o21ai with the entry's hold select on A2. The
# entries have no reset, so the spare flops keep their reset pins tied.
foreach entry {0 1} {
  set sibling [register u_meta.entry_${entry}\[11\]]
  set gate [driver [pin_net $sibling D]]
  if {![regexp {^sg13g2_o21ai_} [master_of $gate]] || [pin_net $gate A1] ne [pin_net $load_gate A1]} {
    error "ECO: u_meta.entry_$entry\[11\]/D is not the o21ai of the inverted rec_flags\[11\]"
  }
  lassign [take_register_pair [centre $sibling]] flop mux
  serve "u_meta.entry_$entry\[12\]" $flop
  serve "u_meta.entry_$entry\[12\] hold" $mux
  set entry_net($entry) [pin_net $flop Q]
  connect $mux A0 $record_net
  connect $mux A1 $entry_net($entry)
  connect $mux S [tap [pin_net $gate A2] [centre $mux]]
  set net [new_net eco_entry_${entry}_12_d]
  connect $mux X $net
  connect $flop D $net
}

# The patched constraints name these two flops beside u_meta.entry_* for the bridge's crossing bound
set file [open $::env(SDC_FILE)]
set named [lsort -unique [regexp -all -inline {spare_[a-z]+_\d+_flop\d} [read $file]]]
close $file
set taken [lsort [list [driver $entry_net(0)] [driver $entry_net(1)]]]
set taken [lsort [lmap inst $taken {$inst getName}]]
if {$named ne $taken} {
  error "ECO: the constraints name the bridge's spare flops {$named}, the plan takes {$taken}"
}

# RECORD REGISTER BIT 12
# meta_data[12] loads a constant 0 at meta_load today: its D logic is an o21ai on beats_left[12] whose B1 nand3
# holds the register and takes not meta_load on its remaining input. A mux ahead of D takes the read entry's bit 12
# at meta_load, selected between the entries as the other bits are.
set port_register [register u_meta.meta_data\[12\]]
set old_d [pin_net $port_register D]
set gate [driver $old_d]
set hold_gate [driver [pin_net $gate B1]]
if {![regexp {^sg13g2_o21ai_} [master_of $gate]] || ![regexp {^sg13g2_nand3_} [master_of $hold_gate]]} {
  error "ECO: meta_data\[12\]/D is not the o21ai and nand3 of release 1.2.1"
}
set not_load ""
foreach pin {A B C} {
  set net [pin_net $hold_gate $pin]
  if {$net ne [pin_net $port_register Q] && $net ne [pin_net $gate A2]} {
    lappend not_load $net
  }
}
if {[llength $not_load] != 1} {
  error "ECO: cannot tell not meta_load among the nand3 inputs of meta_data\[12\]"
}

set read_select ""
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_mux2_} [master_of $inst]] && ![string match spare_* [$inst getName]]} {
    set first [driver [pin_net $inst A0]]
    set second [driver [pin_net $inst A1]]
    if {[string match {u_meta.entry_0*} [$first getName]] && [string match {u_meta.entry_1*} [$second getName]]} {
      set read_select [pin_net $inst S]
      break
    }
  }
}
if {$read_select eq ""} {
  error "ECO: no mux reads an entry_0 and entry_1 bit"
}

set load_mux [take_spare mux [centre $port_register]]
serve "u_meta.meta_data\[12\] load" $load_mux
# The read mux goes where its three connections meet
set points [list [centre [driver $entry_net(0)]] [centre [driver $entry_net(1)]] [centre $load_mux]]
set read_mux [take_spare mux [list [expr {([lindex $points 0 0] + [lindex $points 1 0] + [lindex $points 2 0]) / 3}] \
  [expr {([lindex $points 0 1] + [lindex $points 1 1] + [lindex $points 2 1]) / 3}]]]
serve "u_meta.entry_read\[12\]" $read_mux
set read_net [new_net eco_entry_read_12]
connect $read_mux A0 $entry_net(0)
connect $read_mux A1 $entry_net(1)
connect $read_mux S [tap $read_select [centre $read_mux]]
connect $read_mux X $read_net
set net [new_net eco_meta_data_12_d]
connect $load_mux A0 $read_net
connect $load_mux A1 $old_d
connect $load_mux S [tap [lindex $not_load 0] [centre $load_mux]]
connect $load_mux X $net
connect $port_register D $net

# PLAN
set file [open $::env(STAB_DIR)/eco_plan.csv w]
puts $file "function,cell,master,x,y"
foreach row $plan {
  lassign $row function cell master x y
  puts $file [format "\"%s\",%s,%s,%.2f,%.2f" $function $cell $master $x $y]
}
close $file
set file [open $::env(STAB_DIR)/eco_nets.txt w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file
puts "ECO: [llength $plan] spare cells used, [dict size $touched] nets touched"
write_verilog -remove_cells $::env(FILL_CELLS) $::env(STAB_DIR)/6_0_connected.v
if {[info exists ::env(ECO_CONNECT_ONLY)]} {
  write_db $::env(STAB_DIR)/6_0_connected.odb
  exit
}

# ROUTING
# The touched nets lose their wires and are routed again on the incremental global route's guides
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(STAB_DIR)/eco_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
write_db $::env(STAB_DIR)/$::env(ECO_OUTPUT).odb
