# runs in openroad, one mode at one corner: CHECK_MODE, CHECK_CORNER, CHECK_NETLIST and CHECK_SDC, timed
# with sign-off's parasitics SIGNOFF_SPEF and with the written ones CHECK_SPEF, against the slack items
# of the sign-off report SIGNOFF_REPORT on SIGNED_DEF; REPORT gets one row a figure
source flow/settings.tcl
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set timing_corners [list $corner $corner]
source flow/platform.tcl
package require json

# sign-off's slack items in ns, such as setup/func/SS
set stream [open $::env(SIGNOFF_REPORT)]
set signoff [json::json2dict [read $stream]]
close $stream
set digest [lindex [exec sha256sum $::env(SIGNED_DEF)] 0]
set signed $::env(SIGNED_DEF)
if {![dict exists $signoff inputs $signed] || [dict get $signoff inputs $signed] ne $digest} {
  error "$::env(SIGNOFF_REPORT) is not the sign-off of $::env(SIGNED_DEF)"
}
set items {}
foreach item [dict get $signoff checks slack items] {
  if {[regexp {^(-?[0-9.e+-]+) ns} [dict get $item text] -> slack]} {
    dict set items [dict get $item name] [expr {$slack * 1000}]
  }
}
proc signoff_item {name} {
  if {![dict exists $::items $name]} {
    error "the sign-off report has no slack item $name"
  }
  dict get $::items $name
}

read_verilog $::env(CHECK_NETLIST)
link_design $top
read_sdc $::env(CHECK_SDC)

proc worst {side args} {
  set slack 1e30
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [expr {min($slack, [get_property $end slack])}]
  }
  return $slack
}

proc figures {} {
  list [worst max] [worst max -to [all_outputs]] [worst min] [worst min -to [all_outputs]]
}

# worst slack over every endpoint and over the outputs alone. On sign-off's own parasitics the
# constraints must give the report's figures: sign-off picks the reference register at each corner,
# the written constraints one for all three, within a picosecond or two of each corner's mean.
# The written parasitics come from the flow's extraction, whose figures are shown beside them.
read_spef $::env(SIGNOFF_SPEF)
set reference [figures]
read_spef $::env(CHECK_SPEF)
set written [figures]
set tolerance 2.0
set report [open $::env(REPORT) w]
set failed 0
foreach figure {setup output_setup hold output_hold} slack $reference slack_written $written {
  set item [signoff_item $figure/$mode/$corner]
  if {$figure in {setup hold}} {
    set item [expr {min($item, [signoff_item output_$figure/$mode/$corner])}]
  }
  set verdict [expr {abs($slack - $item) <= $tolerance ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  set row [format "%-6s %-3s %-13s %9.1f %9.1f %7.1f  %-4s %9.1f %7.1f" $mode $corner $figure $item $slack \
    [expr {$slack - $item}] $verdict $slack_written [expr {$slack_written - $item}]]
  puts $report $row
  puts $row
}
close $report
if {$failed} {
  exit 1
}
