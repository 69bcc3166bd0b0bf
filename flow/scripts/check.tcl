source [file join [file dirname [info script]] load.tcl]
load_design 3_3_place_dp.odb
set failures {}

# CONSTRAINTS
# The mode's SDC was read by load_design; anything unclocked, unconstrained or looping fails
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [string trim [sta::redirect_string_end]]
if {$report ne ""} {
  puts $report
  lappend failures "check_setup with [file tail $::env(SDC_FILE)]"
}

# TIMING AS SIGNOFF SEES THE MODE
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  puts $message
  lappend failures "check_placement"
}

# SUPPLIES
# Every supply pin of every cell and macro sits on a supply net of its own kind, and each net is one grid
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  puts "unconnected supply pins: [lrange $unconnected 0 9]"
  lappend failures "[llength $unconnected] unconnected supply pins"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts $message
    lappend failures "check_power_grid $net"
  }
}

if {[llength $failures]} {
  error "flow checks failed: [join $failures {, }]"
}
puts "flow checks passed with [file tail $::env(SDC_FILE)]"
