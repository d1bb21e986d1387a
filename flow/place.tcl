source flow/settings.tcl
source flow/platform.tcl
set_thread_count $threads
set build $::env(BUILD_DIR)

read_db $build/scan/scan.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# global placement
global_placement -timing_driven -density $place_density -random_seed $place_seed

# scan chains by location: the flops of each clock are cut into strips of equal count from west to
# east, and each chain runs north through the west half of its strip and back south through the east half
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dangling $input
  }
}

proc stitch {chain flops} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set index 0
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "scan_chain_${chain}_$index"]
    incr index
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL"} {
    remove_dangling $old
  }
}

proc chain_order {flops strips} {
  set placed [lsort -real -index 1 [lmap inst $flops { list $inst {*}[$inst getLocation] }]]
  set count [llength $placed]
  set chains {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set middle [expr {($first + $last + 1) / 2}]
    set north [lsort -real -index 2 [lrange $placed $first [expr {$middle - 1}]]]
    set south [lsort -real -decreasing -index 2 [lrange $placed $middle $last]]
    lappend chains [lmap item [concat $north $south] { lindex $item 0 }]
  }
  return $chains
}

set chain 0
foreach {clock strips} [list core_clk $scan_chains_core fabric_clk $scan_chains_fabric] {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  foreach order [chain_order $flops $strips] {
    stitch $chain $order
    puts "scan chain $chain on $clock: [llength $order] flops"
    incr chain
  }
}

# port buffers, then electrical repair and setup repair on the placement
buffer_ports
foreach port $case_ports {
  # buffer_ports leaves out the inputs under case analysis
  insert_buffer -buffer_cell $port_buffer -net $port -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
global_connect
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_worst_slack -max > $build/place/slack.rpt
report_tns >> $build/place/slack.rpt
report_design_area >> $build/place/slack.rpt
report_checks -path_delay max -path_group core_clk -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $build/place/paths.rpt
report_checks -path_delay max -path_group fabric_clk -group_path_count 2 -format full_clock_expanded \
  -fields {slew cap fanout} >> $build/place/paths.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end >> $build/place/paths.rpt

# cells by threshold voltage
set flavors {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavor]} {
    dict incr flavors $flavor
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavors]]
set report [open $build/place/slack.rpt a]
dict for {flavor count} $flavors {
  puts $report [format "cells %s %d %.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}
close $report

write_db $build/place/placed.odb
write_def $build/place/placed.def
