# register pins for hold exceptions, without the SRAMs' own
proc register_hold_pins {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      # the database escapes the brackets of a name, the timer does not
      dict set macros [string map {\\ {}} [$inst getName]] 1
    }
  }
  set data {}
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {![dict exists $macros [string range $name 0 [expr {[string last / $name] - 1}]]]} {
      lappend data $pin
    }
  }
  if {[dict size $macros] == 0 || [llength $data] == [llength [all_registers -data_pins]]} {
    error "no SRAM pin was told from the register pins"
  }
  set clocks {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $macros [string range $name 0 [expr {[string last / $name] - 1}]]]} {
      lappend clocks $pin
    }
  }
  puts "hold: [llength $clocks] register clock pins and [llength $data] register data pins, [dict size $macros] SRAMs apart"
  return [list $clocks $data]
}

proc set_register_hold {action} {
  lassign [register_hold_pins] clocks data
  foreach mode $::modes {
    set_mode $mode
    if {$action eq "false"} {
      set_false_path -hold -from $clocks -to $data
    } else {
      unset_path_exceptions -hold -from $clocks -to $data
    }
  }
  set_mode [lindex $::modes 0]
}

proc set_port_hold {action} {
  foreach mode $::modes {
    set_mode $mode
    if {$action eq "false"} {
      set_false_path -hold -from [all_inputs -no_clocks]
      set_false_path -hold -to [all_outputs]
    } else {
      unset_path_exceptions -hold -from [all_inputs -no_clocks]
      unset_path_exceptions -hold -to [all_outputs]
    }
  }
  set_mode [lindex $::modes 0]
}

# the constraints' hold uncertainty of each clock in each mode, read back from the written SDC
proc hold_uncertainties {file} {
  set values {}
  foreach mode $::modes {
    set_mode $mode
    write_sdc $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    foreach {line value clock} [regexp -all -inline -line {^set_clock_uncertainty -hold ([\d.]+) (\S+)$} $text] {
      dict set values $mode $clock $value
    }
    if {![dict exists $values $mode]} {
      error "no hold uncertainty in mode $mode"
    }
  }
  set_mode [lindex $::modes 0]
  file delete $file
  return $values
}

proc set_hold_uncertainties {values extra} {
  dict for {mode clocks} $values {
    set_mode $mode
    dict for {clock value} $clocks {
      set_clock_uncertainty -hold [expr {$value + $extra}] [get_clocks $clock]
    }
  }
  set_mode [lindex $::modes 0]
}

# Without hold_margins every path takes hold_margin. With it, the boundary paths (into SRAM pins, from
# input ports, to output ports) are repaired first with the register paths set false, the SRAM inputs
# alone to hold_sram_margin where that is set, then the register paths to the stage's margin. The repair pads endpoints that meet hold narrowly, by up to
# 0.6% of the area a call, unless its margin is below zero, so the margins go in as added hold
# uncertainty under a repair margin just under zero, and the uncertainty is set back afterwards.
proc repair_hold {stage} {
  if {![info exists ::hold_margins]} {
    repair_timing -hold -hold_margin $::hold_margin
    return
  }
  set base [hold_uncertainties $::env(BUILD_DIR)/$stage/hold_uncertainty.sdc]
  if {[info exists ::hold_delay_cells]} {
    unset_dont_use $::hold_delay_cells
  }
  set_register_hold false
  if {[info exists ::hold_sram_margin]} {
    set_port_hold false
    set_hold_uncertainties $base $::hold_sram_margin
    repair_timing -hold -hold_margin $::hold_repair_margin
    set_port_hold true
  }
  set_hold_uncertainties $base $::hold_boundary_margin
  repair_timing -hold -hold_margin $::hold_repair_margin
  set_register_hold true
  set_hold_uncertainties $base [dict get $::hold_margins $stage]
  repair_timing -hold -hold_margin $::hold_repair_margin
  set_hold_uncertainties $base 0
  if {[info exists ::hold_delay_cells]} {
    set_dont_use $::hold_delay_cells
  }
}

# worst hold slack of the boundary paths and of the register paths, in ps
proc hold_worst_slacks {} {
  set_register_hold false
  with_output_to_variable text { report_worst_slack -min -digits 3 }
  regexp {worst slack \w+ (-?[\d.]+)} $text -> boundary
  set_register_hold true
  with_output_to_variable text { report_worst_slack -min -digits 3 }
  regexp {worst slack \w+ (-?[\d.]+)} $text -> all
  if {![info exists boundary] || ![info exists all]} {
    error "no worst hold slack in: $text"
  }
  return [list $boundary $all]
}
