set platform $::env(PLATFORM_DIR)
set macros $::env(MACRO_NAMES)
set stage_dir $::env(STAB_DIR)

# LIBRARIES
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $platform/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $platform/lib/${macro}_fast_1p32V_m55C.lib
}

proc read_cell_list {path} {
  set names {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend names $line
    }
  }
  close $file
  return $names
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)

  # Repair stages free the scan controls, so that their nets get buffered and the shift paths are seen. One clk_px
  # period bounds them in place of the tester's timing.
  if {[info exists ::env(STAB_SCAN_FREE)]} {
    set scan_controls [get_ports {scan_en scan_mode}]
    unset_case_analysis $scan_controls
    set_max_delay [get_property [get_clocks clk_px] period] -from $scan_controls
  }
}

proc load_design {input} {
  global platform macros stage_dir
  if {[file extension $input] eq ".v"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $macros {
      read_lef $platform/lef/$macro.lef
    }
    read_verilog $stage_dir/$input
    link_design $::env(DESIGN_NAME)
  } else {
    read_db $stage_dir/$input
  }

  read_constraints

  # Layer RC fitted against OpenRCX on a routed run (scripts/rc_correlation.py), per corner
  source $::env(STAB_ROOT)/flow/rc/layer_rc.tcl

  # Delay cells stay out of reach until hold repair frees them
  set_dont_use [concat [read_cell_list $platform/dont_use.txt] [read_cell_list $platform/hold_only.txt]]
}

# SPARE CELLS
# The antenna repair legalizes the cells around its diodes and leaves them PLACED where they stand, spares among
# them (run r16). The spares go back to LOCKED, so that the stages after keep them on their sites.
proc lock_spares {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
      $inst setPlacementStatus LOCKED
      incr count
    }
  }
  puts "spare cells LOCKED again: $count"
}

proc report_stage {name} {
  puts "STAGE $name"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_design_area
}

proc write_stage {name} {
  global stage_dir
  write_db $stage_dir/$name.odb
}

# CLOCK PIN SLEW
# The worst slew over the loaded corners at any input pin of a clock net, with the pin, for the stage logs
proc report_clock_pin_slew {} {
  set worst 0.0
  set worst_pin ""
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin ne ""} {
          set slew [get_property $pin slew_max]
          if {$slew > $worst} {
            set worst $slew
            set worst_pin [$iterm getName]
          }
        }
      }
    }
  }
  puts [format "clock pin slew: worst %.3f ns at %s" $worst $worst_pin]
}
