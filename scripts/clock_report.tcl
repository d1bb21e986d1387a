# runs in openroad at SS: CLOCK_DEF, CLOCK_SPEF once routed, SDC_FILE and REPORT; MAX_SKEW,
# MAX_INSERTION and PORT_WINDOW in ps replace the targets
source flow/settings.tcl
source flow/platform.tcl

set clock core_clk
set max_skew [expr {[info exists ::env(MAX_SKEW)] ? $::env(MAX_SKEW) : 80.0}]
set max_insertion [expr {[info exists ::env(MAX_INSERTION)] ? $::env(MAX_INSERTION) : 350.0}]
# signoff's window for registers on port paths is 5% of the period or 30 ps; the tighter one is held here
set port_window [expr {[info exists ::env(PORT_WINDOW)] ? $::env(PORT_WINDOW) : 30.0}]

read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  # the flat names hold a literal '/', so the parasitics are read with another divider
  set_hierarchy_separator |
  read_spef $::env(CLOCK_SPEF)
  set_hierarchy_separator /
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# latency is the mean of the early and late arrival, so that the derates cancel
proc latency {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($late + $early) / 2.0}]
}

set gates {}
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sram_pins [string map {\\ {}} [$inst getName]]/clk
  } elseif {[string match ICG* [$master getName]]} {
    dict set gates [$inst getName] 1
  }
}

# every register and SRAM clock pin of the clock; clock gates are part of the tree, not its sinks
set latencies {}
set registers {}
foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
  set name [get_full_name $pin]
  set cell [file dirname $name]
  if {[dict exists $gates $cell]} continue
  dict set latencies $name [latency $pin]
  if {$name ni $sram_pins} {
    dict set registers $name [dict get $latencies $name]
  }
}
foreach name $sram_pins {
  dict set latencies $name [latency [get_pins [string map {[ \\[ ] \\]} $name]]]
}
set macros [llength $sram_pins]
if {$macros != 21 || [dict size $registers] < 10000} {
  error "expected 21 SRAMs and over 10,000 registers, found $macros and [dict size $registers]"
}

# registers on the paths of the link and inverse stream ports
set port_pins {}
set inputs [get_ports {link_t* inv_tready}]
set outputs [get_ports {link_tready inv_t*}]
foreach path [find_timing_paths -from $inputs -group_path_count 1000 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  lappend port_pins [get_full_name $cell]/CLK
}
foreach path [find_timing_paths -to $outputs -group_path_count 1000 -endpoint_path_count 1] {
  lappend port_pins [get_full_name [get_property $path startpoint]]
}
set port_registers {}
foreach name $port_pins {
  if {[dict exists $registers $name]} {
    dict set port_registers $name [dict get $registers $name]
  }
}
if {[dict size $port_registers] < 260} {
  error "expected the link and inverse stream registers, found [dict size $port_registers]"
}

proc extremes {values} {
  set sorted [lsort -real -stride 2 -index 1 $values]
  return [list [lrange $sorted 0 1] [lrange $sorted end-1 end]]
}
lassign [extremes $latencies] earliest latest
set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
set insertion [lindex $latest 1]
set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
lassign [extremes $port_registers] port_earliest port_latest
set spread [expr {max([lindex $port_latest 1] - $mean, $mean - [lindex $port_earliest 1])}]
lassign [extremes [dict filter $latencies key *u_macro/clk]] sram_earliest sram_latest

set failures {}
if {$skew > $max_skew} {
  lappend failures [format "skew %.1f ps over %.1f" $skew $max_skew]
}
if {$insertion > $max_insertion} {
  lappend failures [format "insertion %.1f ps over %.1f" $insertion $max_insertion]
}
if {$spread > $port_window} {
  lappend failures [format "port registers %.1f ps from the mean, over %.1f" $spread $port_window]
}

set report [open $::env(REPORT) w]
puts $report "clock $clock at SS, [dict size $latencies] sinks ($macros SRAMs), [dict size $port_registers] port registers"
puts $report [format "skew_ps %.1f limit %.1f" $skew $max_skew]
puts $report [format "insertion_ps %.1f limit %.1f" $insertion $max_insertion]
puts $report [format "port_spread_ps %.1f limit %.1f" $spread $port_window]
puts $report [format "mean_register_ps %.1f" $mean]
puts $report [format "earliest %.1f %s" [lindex $earliest 1] [lindex $earliest 0]]
puts $report [format "latest %.1f %s" [lindex $latest 1] [lindex $latest 0]]
puts $report [format "sram_earliest %.1f %s" [lindex $sram_earliest 1] [lindex $sram_earliest 0]]
puts $report [format "sram_latest %.1f %s" [lindex $sram_latest 1] [lindex $sram_latest 0]]
puts $report [format "port_earliest %.1f %s" [lindex $port_earliest 1] [lindex $port_earliest 0]]
puts $report [format "port_latest %.1f %s" [lindex $port_latest 1] [lindex $port_latest 0]]
foreach {name value} [lrange [lsort -real -decreasing -stride 2 -index 1 $latencies] 0 9] {
  puts $report [format "late %.1f %s" $value $name]
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report [expr {[llength $failures] ? "clock targets missed" : "clock targets met"}]
close $report
puts [exec cat $::env(REPORT)]
if {[llength $failures]} {
  exit 1
}
