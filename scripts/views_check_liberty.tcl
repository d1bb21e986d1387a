# runs at CHECK_CORNER, once for each side. CHECK_SIDE block times the routed netlist
# CHECK_NETLIST with CHECK_SPEF and the functional constraints CHECK_SDC, and writes WORK/constraints.sdc
# and WORK/block.txt. CHECK_SIDE model times a wrapper around the model CHECK_LIB, placed by the
# abstract CHECK_LEF, with the same constraints, and writes the comparison to REPORT.
source flow/settings.tcl
set corner $::env(CHECK_CORNER)
set timing_corners [list $corner $corner]
set work $::env(WORK)
set ports {link_tdata[0] link_tvalid link_tready inv_tdata[0] inv_tready ahb_haddr[0] ahb_hwdata[0] ahb_hrdata[0] ahb_hreadyout}

proc port_slacks {} {
  set found {}
  foreach name $::ports {
    set port [get_ports $name]
    set direction [get_property $port direction]
    foreach side {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side]
      } else {
        set ends [find_timing_paths -to $port -path_delay $side]
      }
      if {[llength $ends] != 1} {
        error "[llength $ends] paths at $name ($side)"
      }
      dict set found $name $side [get_property [lindex $ends 0] slack]
    }
  }
  return $found
}

if {$::env(CHECK_SIDE) eq "block"} {
  source flow/platform.tcl
  read_verilog $::env(CHECK_NETLIST)
  link_design $top
  read_spef $::env(CHECK_SPEF)

  # the wrapper has no register pins, so on both sides the reference pins give way to their clock
  # arrivals at this corner: late for an input's latest change and an output's hold, early for the
  # other two
  set stream [open $::env(CHECK_SDC)]
  set lines [split [read $stream] \n]
  close $stream
  set referenced [lsearch -all -inline -regexp $lines {\-reference_pin }]
  set base_file $work/base.sdc
  set stream [open $base_file w]
  puts $stream [join [lsearch -all -inline -not -regexp $lines {\-reference_pin }] \n]
  close $stream
  set ::clock_tree_built 1
  read_sdc $base_file
  # arrivals can be read once the timing graph is built
  report_worst_slack -max
  set delays {}
  foreach line $referenced {
    if {![regexp {^(set_(input|output)_delay) (-?[0-9.]+) (.*-(min|max) .*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command kind value middle side pin rest]} {
      error "unread line: $line"
    }
    set early [get_property [get_pins $pin] arrival_min_rise]
    set late [get_property [get_pins $pin] arrival_max_rise]
    set arrival [expr {($kind eq "input") == ($side eq "max") ? $late : $early}]
    set value [expr {$kind eq "input" ? $value + $arrival : $value - $arrival}]
    lappend delays [format "%s %.4f %s%s" $command $value $middle $rest]
  }
  set delay_file $work/delays.sdc
  set stream [open $delay_file w]
  puts $stream [join $delays \n]
  close $stream
  read_sdc $delay_file

  # the model's delay arcs are nominal, so the wrapper keeps the derates as the top would
  file copy -force $base_file $work/constraints.sdc
  set stream [open $work/constraints.sdc a]
  puts $stream [join $delays \n]
  close $stream

  set stream [open $work/block.txt w]
  puts $stream [port_slacks]
  close $stream
  exit 0
}

# a top with the block as its only cell and the block's ports, placed by the abstract
source flow/platform.tcl
read_lef $::env(CHECK_LEF)
read_liberty $::env(CHECK_LIB)
set stream [open $::env(CHECK_NETLIST)]
set netlist [read $stream]
close $stream
set declarations [regexp -all -line -inline {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*);} $netlist]
set names {}
set wrapper {}
foreach {-> direction range name} $declarations {
  lappend names $name
  lappend wrapper "  $direction $range$name;"
}
set wrapper_file $work/wrapper.v
set stream [open $wrapper_file w]
puts $stream "module views_wrapper ([join $names {, }]);"
puts $stream [join $wrapper \n]
puts $stream "  $top u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper_file
link_design views_wrapper
read_sdc $work/constraints.sdc
set model [port_slacks]

# the model must time each port as the layout tool, which wrote it, times the routed block, within
# the rounding of its tables. OpenSTA's delay calculation differs from the layout tool's by up to 12
# ps on a path (inv_tready at SS in run 008), so its figures for the flat block are shown, not judged.
proc read_slacks {path} {
  set stream [open $path]
  set slacks [read $stream]
  close $stream
  return $slacks
}
set block [read_slacks $work/block.txt]
set sta [read_slacks $work/sta/block.txt]
set tolerance 2.0
set report [open $::env(REPORT) w]
set failed 0
foreach name $ports {
  foreach side {max min} {
    set flat [dict get $block $name $side]
    set cell [dict get $model $name $side]
    set difference [expr {$cell - $flat}]
    set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
    set other [dict get $sta $name $side]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
    set row [format "%-3s %-14s %-5s %9.1f %9.1f %7.1f  %-4s %9.1f %7.1f" $corner $name [expr {$side eq "max" ? "setup" : "hold"}] \
      $flat $cell $difference $verdict $other [expr {$other - $flat}]]
    puts $report $row
    puts $row
  }
}
close $report
if {$failed} {
  exit 1
}
