set platform $::env(POWER_PLATFORM)
set database $::env(POWER_DB)
set parasitics $::env(POWER_PARASITICS)
set saif $::env(POWER_SAIF)
set scope $::env(POWER_SCOPE)

# TYPICAL CORNER
define_corners typ
read_liberty -corner typ $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $::env(MACRO_NAMES) {
  read_liberty -corner typ $platform/lib/${macro}_typ_1p20V_25C.lib
}
read_db $database

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# LAYER RC
# The committed layer RC holds the slow and fast corners only. Their capacitance is the nominal extraction times 1.12
# and 0.88, so the typical corner takes the mean of the two.
set rc_file [open $::env(STAB_ROOT)/flow/rc/layer_rc.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file
set slow_rc [dict create]
foreach line $rc_lines {
  if {[regexp {^(set_\w+_rc) -corner slow (.*) -resistance (\S+) -capacitance (\S+)$} $line -> command target resistance capacitance]} {
    dict set slow_rc "$command $target" [list $resistance $capacitance]
  }
}
foreach line $rc_lines {
  if {[regexp {^(set_\w+_rc) -corner fast (.*) -resistance (\S+) -capacitance (\S+)$} $line -> command target resistance capacitance]} {
    lassign [dict get $slow_rc "$command $target"] slow_resistance slow_capacitance
    {*}$command -corner typ {*}$target -resistance [expr {($slow_resistance + $resistance) / 2.0}] \
      -capacitance [expr {($slow_capacitance + $capacitance) / 2.0}]
  } elseif {[regexp {^set_layer_rc -via } $line]} {
    {*}$line
  }
}

# PARASITICS
# The global-route estimate reads the route guides that the stage left in the database. A database without them is
# refused here, so that the estimate never falls back to placement parasitics unnoticed.
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    set guided 0
    foreach net [[ord::get_db_block] getNets] {
      if {[llength [$net getGuides]] > 0} {
        set guided 1
        break
      }
    }
    if {!$guided} {
      error "$database holds no route guides for estimate_parasitics -global_routing"
    }
    estimate_parasitics -global_routing
  }
  spef {
    read_spef $::env(POWER_SPEF)
  }
  default {
    error "POWER_PARASITICS must be placement, global_routing or spef, not $parasitics"
  }
}

# SAIF
# OpenSTA maps the SAIF's instance tree onto a hierarchical netlist, so on the flat netlist it annotates only the
# block's ports. The rest is annotated here by name: register outputs from the register's RTL name, clock gate and
# SRAM pins from the instance path, and other drivers from the RTL name that their net kept. Tie cell outputs are
# set constant, because OpenSTA seeds them with the default input activity like any other source.
read_saif -scope $scope $saif

set saif_file [open $saif]
set depth 0
set path {}
set duration 0
set unit 0
set units {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15}
set activity [dict create]
while {[gets $saif_file line] >= 0} {
  regexp {^\s*\(DURATION\s+(\d+)\)} $line -> duration
  if {[regexp {^\s*\(TIMESCALE\s+(\d+)\s*(\w+)\)} $line -> multiplier unit_name]} {
    set unit [expr {$multiplier * [dict get $units $unit_name]}]
  }
  if {[regexp {^\s*\(INSTANCE\s+(\S+)} $line -> name]} {
    lappend path [list [string map {\\ ""} $name] $depth]
  } elseif {[regexp {^\s*\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\).*\(TC\s+(\d+)\)} $line -> name t0 t1 tc]} {
    set names [lmap level $path {lindex $level 0}]
    set prefix [join $names /]
    if {$prefix eq $scope || [string match $scope/* $prefix]} {
      set local [lrange $names [llength [split $scope /]] end]
      dict set activity [join [concat $local [list [string map {\\ ""} $name]]] .] [list $tc $t1]
    }
  }
  incr depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
  while {[llength $path] > 0 && [lindex $path end 1] >= $depth} {
    set path [lrange $path 0 end-1]
  }
}
close $saif_file
if {$duration == 0 || $unit == 0 || [dict size $activity] == 0} {
  error "$saif: no duration, no timescale or no nets under $scope"
}
set seconds [expr {$duration * $unit}]

proc annotate {pin key invert} {
  global activity duration seconds annotated
  if {![dict exists $activity $key] || [dict exists $annotated $pin]} {
    return 0
  }
  lassign [dict get $activity $key] toggles high
  set duty [expr {double($high) / $duration}]
  if {$invert} {
    set duty [expr {1.0 - $duty}]
  }
  sta::set_power_pin_activity [get_pins $pin] [expr {$toggles / $seconds}] [expr {min(1.0, max(0.0, $duty))}]
  dict set annotated $pin 1
  return 1
}

set macros $::env(MACRO_NAMES)
set gates {}
set annotated [dict create]
set counts [dict create register 0 gate 0 macro 0 net 0 tie 0]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set base [string map {\\ ""} $name]
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terminal [[$iterm getMTerm] getName]
    set pin $name/$terminal
    set output [$iterm isOutputSignal]
    if {$master in $macros} {
      if {[$net getSigType] ne "CLOCK"} {
        dict incr counts macro [annotate $pin $base.$terminal 0]
      }
    } elseif {[string match sg13g2_slgcp_* $master]} {
      if {$terminal eq "GCLK"} {
        lappend gates $name
      }
      if {$terminal in {GCLK GATE}} {
        dict incr counts gate [annotate $pin $base.$terminal 0]
      }
    } elseif {$terminal in {L_HI L_LO}} {
      sta::set_power_pin_activity [get_pins $pin] 0.0 [expr {$terminal eq "L_HI" ? 1.0 : 0.0}]
      dict set annotated $pin 1
      dict incr counts tie
    } elseif {$terminal in {Q Q_N} && [regexp {^(.*)\$_} $base -> register]} {
      dict incr counts register [annotate $pin $register [expr {$terminal eq "Q_N"}]]
    } elseif {$output} {
      dict incr counts net [annotate $pin [string map {\\ ""} [$net getName]] 0]
    }
  }
}
puts [format "annotated from the SAIF by name: %d register outputs, %d clock gate pins, %d SRAM pins, %d other drivers" \
  [dict get $counts register] [dict get $counts gate] [dict get $counts macro] [dict get $counts net]]
puts [format "annotated as constants: %d tie cell outputs" [dict get $counts tie]]
report_activity_annotation

# GATED CLOCKS
# Left to itself, OpenSTA takes the gate output as the clock's density times the enable's duty, with the enable's
# duty propagated from its fan-in. The SAIF's own GCLK toggles replace it, and the tree below each gate and its
# registers take them up through propagation.
set period [get_property [get_clocks clk_px] period]
foreach gate $gates {
  lassign [get_property [get_pins $gate/GATE] activity] enable_density enable_duty
  lassign [get_property [get_pins $gate/GCLK] activity] clock_density clock_duty origin
  puts [format "gated clock %s: enable duty %.3f, %.3f transitions per clk_px period (%s)" [string map {\\ ""} $gate] \
    $enable_duty [expr {$clock_density * $period * 1e-9}] $origin]
}

# POWER
report_power
set groups [sta::design_power [sta::cmd_scene]]
set figures {}
foreach {group index} {total 0 clock 3 sequential 1 macro 4 combinational 2} {
  lappend figures $group [format %.2f [expr {[lindex $groups [expr {$index * 4 + 3}]] * 1e3}]]
}
puts "power_mw [file rootname [file tail $database]] $parasitics: $figures"
