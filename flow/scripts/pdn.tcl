source [file join [file dirname [info script]] load.tcl]
load_design 2_1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The chip's TopMetal2 grid lands on the TopMetal1 straps, which are the block's supply pins. The rails reach
# TopMetal1 through via stacks, so each Metal5 strap runs midway between two rails and is narrow enough to clear the
# stacks' landing pads; wider straps left whole rails unconnected (PDN-0178).
set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set pitch $::env(STRAP_PITCH)
set metal5_width $::env(METAL5_STRAP_WIDTH)
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -spacing [expr {$row_height - $metal5_width}] \
  -pitch $pitch -offset [expr {($row_height - $metal5_width) / 2}]
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TOPMETAL1_STRAP_WIDTH) -pitch $pitch \
  -offset [expr {$pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRID
# The SRAMs' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. Metal5 straps cross all of them, close enough
# that the short VDD! pins near the pin edge are crossed too, and TopMetal1 takes them to the core grid.
define_pdn_grid -name sram -macro -cells $::env(MACRO_NAMES) -voltage_domains CORE -grid_over_boundary \
  -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) -spacing $::env(MACRO_STRAP_WIDTH) \
  -pitch $::env(MACRO_STRAP_PITCH) -offset [expr {$::env(MACRO_STRAP_PITCH) / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# SUPPLY CHECK
# Cells are not placed yet, so only the grid and the macros are held to it here
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage 2_3_pdn
