source flow/settings.tcl
set timing_corners $late_corners
source flow/platform.tcl
set_thread_count $threads
set build $::env(BUILD_DIR)

read_db $build/route/route.odb
set ::clock_tree_built 1
define_mode_scenes $modes
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# the bus nets keep to the bus plan's layers
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}
set_dont_use $dont_use
read_spef $build/route/route.spef

proc worst_slack {side} {
  with_output_to_variable text { report_worst_slack $side -digits 3 }
  if {![regexp {worst slack \w+ (-?[\d.]+)} $text -> slack]} {
    error "no worst slack in: $text"
  }
  return $slack
}

# A round opens where the routed design misses setup, holds less than the hold target at a corner,
# or the router left markers. The repair at global routing reads the wires into the SRAMs' data pins
# slower than extraction does, so their hold at FF is repaired here, on the extracted wires.
set setup [worst_slack -max]
set hold [worst_slack -min]
set drc_file [open $build/route/drc.rpt]
set markers [llength [regexp -all -inline {violation type} [read $drc_file]]]
close $drc_file
puts "eco: setup $setup ps, hold $hold ps, $markers router markers"
if {$setup < 0 || $hold < $eco_hold_target || $markers > 0} {
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  global_connect
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/eco/drc.rpt -or_seed $route_seed -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
} else {
  puts "eco: nothing to repair, the routed database passes unchanged"
}

write_db $build/eco/eco.odb
write_def $build/eco/eco.def
