source flow/settings.tcl
set timing_corners $late_corners
source flow/platform.tcl
source flow/hold.tcl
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
if {[info exists repair_leakage_limit]} {
  set_opt_config -limit_sizing_leakage $repair_leakage_limit
}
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
set boundary_short 0
if {[info exists hold_margins]} {
  lassign [hold_worst_slacks] boundary hold
  puts "eco: hold $boundary ps on paths into SRAMs and at ports, $hold ps on all"
  set boundary_short [expr {$boundary < $hold_boundary_margin}]
}
set setup_target [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 0}]
if {$setup < $setup_target || $hold < $eco_hold_target || $boundary_short || $markers > 0} {
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : $setup_margin}]
  repair_hold eco
  global_connect
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/eco/drc.rpt -or_seed $route_seed -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  set repaired 1
} else {
  puts "eco: nothing to repair, the routed database passes unchanged"
  set repaired 0
}

# slower thresholds where the extracted wires leave slack, on a level that asks for it
if {[info exists routed_recover_floor]} {
  if {$repaired} {
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $build/eco/eco.spef
    read_spef $build/eco/eco.spef
  }
  source flow/thresholds_routed.tcl
}

write_db $build/eco/eco.odb
write_def $build/eco/eco.def
