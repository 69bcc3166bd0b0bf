# Run as: openroad -no_init -exit scripts/layout_picture.tcl with LAYOUT_ODB and LAYOUT_PNG set
read_db $::env(LAYOUT_ODB)
set resolution [expr {[info exists ::env(LAYOUT_RESOLUTION)] ? $::env(LAYOUT_RESOLUTION) : 5}]
set ::picture_commands [list \
  {gui::set_display_controls "*" visible false} \
  {gui::set_display_controls "Instances/*" visible true} \
  {gui::set_display_controls "Layers/*" visible false} \
  [list save_image -resolution $resolution $::env(LAYOUT_PNG)]]
gui::show [join $::picture_commands "; "] false
