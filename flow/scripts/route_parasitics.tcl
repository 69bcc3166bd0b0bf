# GLOBAL-ROUTE PARASITICS
# The global router draws each net through whole gcells (7.2 um) with wires from every pin to its gcell's centre, so
# a net under about 20 um reads 1.4 to 1.9 times its routed capacitance, and the deep correlator paths read 0.4 ns
# slow. Nets whose Steiner length is under short_length take the Steiner estimate, the rest the global routes. Each
# corner's merged SPEF is written as folder/name_CORNER.spef and read back.
set ::merge_parasitics [file join [file dirname [file normalize [info script]]] merge_parasitics.py]

proc estimate_route_parasitics {folder name short_length rc_file} {
  file mkdir $folder
  estimate_parasitics -placement -spef_file $folder/${name}_steiner.spef
  estimate_parasitics -global_routing -spef_file $folder/${name}_global_route.spef
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  puts [exec $python $::merge_parasitics $folder $name --length $short_length --rc $rc_file]
  foreach path [glob $folder/${name}_global_route_*.spef] {
    set corner [string range [file rootname [file tail $path]] [string length ${name}_global_route_] end]
    read_spef -corner $corner $folder/${name}_$corner.spef
    file delete $path $folder/${name}_steiner_$corner.spef
  }
}
