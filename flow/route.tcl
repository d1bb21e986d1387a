source flow/settings.tcl
set timing_corners $late_corners
source flow/platform.tcl
source flow/hold.tcl
set_thread_count $threads
set build $::env(BUILD_DIR)

read_db $build/cts/cts.odb
set ::clock_tree_built 1
define_mode_scenes $modes
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# the bus nets keep to the bus plan's layers
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}
set_dont_use $dont_use
if {[info exists repair_leakage_limit]} {
  set_opt_config -limit_sizing_leakage $repair_leakage_limit
}

# global route, judged before any detailed routing: an overflow stops the stage
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/route/congestion.rpt -verbose

# repair on the global routes at both corners
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold route
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $build/route/congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max > $build/route/global_slack.rpt
report_tns -max >> $build/route/global_slack.rpt
report_worst_slack -min >> $build/route/global_slack.rpt
report_tns -min >> $build/route/global_slack.rpt

# antennas on the global routes
if {[check_antennas -report_file $build/route/antenna_global.rpt] > 0} {
  repair_antennas -ratio_margin 30
  global_connect
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
}

# detailed route
detailed_route -output_drc $build/route/drc.rpt -or_seed $route_seed -verbose 1
check_antennas -report_file $build/route/antenna.rpt

# fill; plain fillers only, because decap cells placed after routing can break spacing to its wires
filler_placement $fill_cells
global_connect
check_placement -verbose

# the database and DEF are written before extraction, which drops the router's patches
write_db $build/route/route.odb
write_def $build/route/route.def

# timing on extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/route/route.spef
read_spef $build/route/route.spef
report_worst_slack -max > $build/route/slack.rpt
report_tns -max >> $build/route/slack.rpt
report_worst_slack -min >> $build/route/slack.rpt
report_tns -min >> $build/route/slack.rpt
report_design_area >> $build/route/slack.rpt
set paths $build/route/paths.rpt
file delete $paths
foreach mode $modes {
  foreach corner [dict keys $timing_corners] {
    report_checks -scenes ${mode}_$corner -path_delay max -group_path_count 3 -format full_clock_expanded >> $paths
    report_checks -scenes ${mode}_$corner -path_delay min -group_path_count 3 -format full_clock_expanded >> $paths
  }
}
