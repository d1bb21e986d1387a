source flow/settings.tcl
set timing_corners $late_corners
source flow/platform.tcl
set_thread_count $threads

# the paths through the read multiplexer's input for ERROR bit 0 and, once the change is in, into
# the two flops that it uses, in the functional mode at both corners
read_def $::env(TIMING_DEF)
set ::clock_tree_built 1
define_mode_scenes func
read_sdc -mode func $::env(SDC_FILE)
source $platform/setRC.tcl
read_spef $::env(TIMING_SPEF)

set report $::env(TIMING_REPORT)
file delete $report
set mux_pins {}
set file [open $::env(FRAME_DIR)/changes.txt]
while {[gets $file line] >= 0} {
  lassign $line kind net inst pin
  if {$kind eq "lose" && ![string match spare_* $net]} {
    lappend mux_pins $inst/$pin
  }
}
close $file
set flops {}
set file [open $::env(FRAME_DIR)/spares_used.txt]
while {[gets $file line] >= 0} {
  set inst [lindex $line 0]
  if {[string match *sdfh* $inst]} {
    lappend flops $inst/D
  }
}
close $file
foreach corner [dict keys $timing_corners] {
  foreach side {max min} {
    report_checks -scenes func_$corner -path_delay $side -through [get_pins [lindex $mux_pins 0]] \
      -format full_clock_expanded -digits 1 >> $report
    if {$::env(TIMING_AFTER)} {
      foreach pin $flops {
        report_checks -scenes func_$corner -path_delay $side -to [get_pins $pin] -format full_clock_expanded \
          -digits 1 >> $report
      }
    }
  }
}
