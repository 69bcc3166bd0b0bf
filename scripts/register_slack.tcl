# REGISTER SLACK
# The worst register-to-register setup paths at slow on a placed database with ideal clocks, its placement
# estimates and the flow's layer RC. SRAMs and ports are left out, since the SRAM reads wait for the tree's lead.
source $::env(STAB_ROOT)/flow/scripts/load.tcl
load_design [file tail $::env(REGISTER_SLACK_DB)]
estimate_parasitics -placement

set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![[$inst getMaster] isBlock]} {
    lappend registers [get_cells [$inst getName]]
  }
}
report_checks -path_delay max -from $registers -to $registers -group_path_count 12 -endpoint_path_count 1 \
  -format end -corner slow
report_checks -path_delay max -from $registers -to $registers -corner slow -digits 3
