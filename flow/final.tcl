source flow/settings.tcl
set timing_corners $late_corners
source flow/platform.tcl
set_thread_count $threads
set build $::env(BUILD_DIR)

read_db $build/eco/eco.odb
set ::clock_tree_built 1
define_mode_scenes $modes
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
source $platform/setRC.tcl

# hand-off views; the DEF is written before extraction, which drops the router's patches
check_placement -verbose
write_verilog $build/final/$top.v
write_sdc $build/final/$top.sdc
write_def $build/final/$top.def

# parasitics and timing at both corners
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final/$top.spef
read_spef $build/final/$top.spef
report_worst_slack -max > $build/final/slack.rpt
report_tns -max >> $build/final/slack.rpt
report_worst_slack -min >> $build/final/slack.rpt
report_tns -min >> $build/final/slack.rpt
report_design_area >> $build/final/slack.rpt
set paths $build/final/paths.rpt
file delete $paths
foreach mode $modes {
  foreach corner [dict keys $timing_corners] {
    report_checks -scenes ${mode}_$corner -path_delay max -group_path_count 5 -format full_clock_expanded >> $paths
    report_checks -scenes ${mode}_$corner -path_delay min -group_path_count 5 -format full_clock_expanded >> $paths
  }
}
