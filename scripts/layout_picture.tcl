# Run as: openroad -no_init -exit scripts/layout_picture.tcl with LAYOUT_ODB and LAYOUT_PNG set, and
# QT_QPA_PLATFORM=offscreen where there is no display
read_db $::env(LAYOUT_ODB)
set resolution [expr {[info exists ::env(LAYOUT_RESOLUTION)] ? $::env(LAYOUT_RESOLUTION) : 5}]
set view [expr {[info exists ::env(LAYOUT_VIEW)] ? $::env(LAYOUT_VIEW) : "cells"}]

set ::picture_commands [list {gui::set_display_controls "*" visible false} {gui::set_display_controls "Instances/*" visible true}]

# A routed block is covered by fill cells, which would hide the logic
if {$view eq "routed"} {
  lappend ::picture_commands {gui::set_display_controls "Instances/Physical/*" visible false}
}
lappend ::picture_commands [list save_image -resolution $resolution $::env(LAYOUT_PNG)]
gui::show [join $::picture_commands "; "] false
