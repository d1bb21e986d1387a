source flow/settings.tcl
set timing_corners $late_corners
source flow/platform.tcl
set_thread_count $threads
set build $::env(BUILD_DIR)
set work $::env(FRAME_DIR)

# the spliced DEF is the ECO's layout; this session writes its netlist, database and parasitics
read_def $build/final/$top.def
set ::clock_tree_built 1
define_mode_scenes $modes
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
source $platform/setRC.tcl

check_placement -verbose
write_verilog $build/final/$top.v
file mkdir $build/verify/netlist
write_verilog -remove_cells $fill_cells $build/verify/netlist/final.v
write_sdc $build/final/$top.sdc
write_db $build/eco/eco.odb

# the nets that the change connects, and the area that their wiring spans
set block [ord::get_db_block]
set names {}
set file [open $work/changes.txt]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] in {new gain lose}} {
    lappend names [lindex $line 1]
  }
}
close $file
set names [lsort -unique $names]
set file [open $work/nets_changed.txt w]
puts $file [join $names \n]
close $file

set x1 ""
foreach name $names {
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin [[$block findNet $name] getWire]
  while {[$shapes next $shape]} {
    if {$x1 eq ""} {
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
    }
    set x1 [expr {min($x1, [$shape xMin])}]
    set y1 [expr {min($y1, [$shape yMin])}]
    set x2 [expr {max($x2, [$shape xMax])}]
    set y2 [expr {max($y2, [$shape yMax])}]
  }
}
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set area [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
puts "changed nets: [llength $names], wiring within [lmap value $area {expr {$value / 1000.0}}] um"

# design rules over that area and antennas over the whole layout
drt::check_drc -output_file $work/drc.rpt -box $area
set file [open $work/drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
if {$violations > 0} {
  error "$violations design rule violations around the changed nets ($work/drc.rpt)"
}
set antennas [check_antennas -report_file $work/antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations after the change"
}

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
