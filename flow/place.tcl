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

# unit of every cell: registers and kept modules carry their unit in their names, and a gate takes the
# unit that most of the cells it feeds belong to, nearest first
proc cell_units {block} {
  set unit {}
  set frontier {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[info exists ::recip_width] && [string match u_factor.u_recip.* $name]} {
      dict set unit $name u_recip
      lappend frontier $inst
    } elseif {[regexp {^(u_[a-z0-9_]+)\.} $name -> prefix]} {
      dict set unit $name $prefix
      lappend frontier $inst
    }
  }
  while {[llength $frontier] > 0} {
    set votes {}
    foreach inst $frontier {
      set owner [dict get $unit [$inst getName]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set source [[$driver getInst] getName]
          if {[dict exists $unit $source] || [[[$driver getInst] getMaster] isBlock]} continue
          set count [expr {[dict exists $votes $source $owner] ? [dict get $votes $source $owner] + 1 : 1}]
          dict set votes $source $owner $count
        }
      }
    }
    set frontier {}
    foreach source [lsort [dict keys $votes]] {
      set counts [dict get $votes $source]
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $counts]] 0]
      dict set unit $source $best
      lappend frontier [$block findInst $source]
    }
  }
  return $unit
}

# units fenced to their places in the data flow: the loader at the west end beside the link pins,
# the assembler below the field and block buffers, the factorization unit above them with the
# northeast corner, and the register block and crossings in the southwest corner; the output stream
# keeps the east edge, and the others place freely. Fences on the banks' registers along the channel
# mouths cost 16% more wire for no slack (runs/, record 007), so the banks place freely too
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set band_low $core_lly
set band_high $core_ury
set row_end $core_llx
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  dict set macro_box $name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
  lassign [dict get $macro_box $name] llx lly urx ury
  if {[string match u_bank1* $name]} {
    set band_low [expr {max($band_low, $ury + $macro_halo)}]
  } elseif {[string match u_bank0* $name]} {
    set band_high [expr {min($band_high, $lly - $macro_halo)}]
  }
  if {[string match u_bank* $name]} {
    set row_end [expr {max($row_end, $urx + $macro_halo)}]
  }
}
lassign [dict get $macro_box u_field_buf.u_sram.u_macro] field_llx buffer_lly - buffer_ury
set output_llx [lindex [dict get $macro_box u_out_buf.u_sram.u_macro] 0]
set row_start [expr {$core_llx + $corner_width}]
set west_end [expr {$row_start + $macro_channel / 2}]
set unit_boxes [list \
  u_loader [list [list $core_llx $band_low $west_end [expr {$band_low + $loader_height}]]] \
  u_assembler [list [list [expr {$field_llx + $assembler_offset}] $band_low [expr {$output_llx - $macro_halo}] $buffer_lly]] \
  u_factor [list [list [expr {$field_llx - $factor_reach}] $buffer_ury $core_urx $band_high] \
    [list $row_end $band_high $core_urx $core_ury]] \
  southwest [list [list $core_llx $core_lly [expr {$row_start - $macro_channel}] $band_low]] \
]
set unit_groups {u_loader u_loader u_assembler u_assembler u_factor u_factor u_regs southwest u_cdc southwest}

# With four multipliers the pivot loop closes through a wider array: the array takes the north half
# of the band west of the factorization unit, and the reciprocal stands between the two, so that
# the loop's wires stay short.
if {[info exists recip_width]} {
  set factor_llx [expr {$field_llx - $factor_reach}]
  set band_middle [expr {($band_low + $band_high) / 2}]
  set recip_urx [expr {$factor_llx + $recip_width}]
  dict set unit_boxes u_factor [list [list $recip_urx $buffer_ury $core_urx $band_high] \
    [list $row_end $band_high $core_urx $core_ury]]
  dict set unit_boxes u_recip [list [list $factor_llx $band_middle $recip_urx $band_high]]
  dict set unit_boxes u_mularray [list [list [expr {$factor_llx - $array_width}] $band_middle $factor_llx $band_high]]
  lappend unit_groups u_recip u_recip u_mularray u_mularray
}

foreach {name boxes} $unit_boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box { expr {round($value * $dbu)} }] llx lly urx ury
    odb::dbBox_create $region $llx $lly $urx $ury
  }
  dict set groups $name [odb::dbGroup_create $region $name]
}
set counts {}
dict for {cell owner} [cell_units $block] {
  if {[dict exists $unit_groups $owner]} {
    set name [dict get $unit_groups $owner]
    [dict get $groups $name] addInst [$block findInst $cell]
    dict incr counts $name
  }
}
dict for {name count} $counts {
  set area 0.0
  foreach inst [[dict get $groups $name] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set room 0.0
  foreach box [[[dict get $groups $name] getRegion] getBoundaries] {
    set room [expr {$room + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
  puts [format "region %s: %d cells, %.0f um2 in %.0f um2 (%.0f%%)" $name $count $area $room [expr {100 * $area / $room}]]
}

# buffers that repair adds join no group, and legalization would move every one that stands in a
# fence out of it, far from the cells that it serves, so each joins the fence that it stands in
proc join_fences {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    if {$group eq ""} continue
    foreach box [$region getBoundaries] {
      lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box group llx lly urx ury
      if {$x >= $llx && $x < $urx && $y >= $lly && $y < $ury} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "fences: $joined added cells joined the fence that they stand in"
}

# spare cells, fixed before the placement so that every cell places around them
source flow/spares.tcl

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
    if {[string match spare_* [$inst getName]]} continue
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
join_fences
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
