source flow/settings.tcl
source flow/platform.tcl
set_thread_count $threads
set build $::env(BUILD_DIR)

read_verilog $build/synth/$top.v
link_design $top
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# outline fixed at RTL freeze; the starting utilization is measured against it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $die_size die_width die_height
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$die_width - $core_margin}]
set core_ury [expr {$die_height - $core_margin}]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl

# The north row is mirrored, so its pins stand below the core's top edge by their offset from the
# macro's foot in the LEF. The router reaches them only if they fall on the tracks of their layer,
# which the outline was chosen for.
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_horizontal]]
lassign [$grid getGridPatternY 0] track_origin track_count track_step
set sram_master [[ord::get_db] findMaster fakeram_256x64]
set pin_box [[$sram_master findMTerm {rd_out[0]}] getBBox]
set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
if {(round($core_ury * $dbu) - $pin_offset - $track_origin) % $track_step} {
  error "the north bank's pins miss the $pin_layer_horizontal tracks at a core top of $core_ury um"
}

# link banks: bank 0 along the north edge, bank 1 along the south edge, column e of both at one x.
# Column 0 faces the loader at the west end and stands back to back with column 1; from there
# neighbours face each other in pairs across a channel. Both rows turn their clock, address and
# control end (the top in R0) toward the band between them.
set bank_macros {}
set buffer_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  if {[regexp {^u_bank([01])\D+(\d+)} $name -> bank column]} {
    dict set bank_macros $bank $column $inst
  } else {
    lappend buffer_macros $inst
  }
}
foreach bank {0 1} {
  if {![dict exists $bank_macros $bank] || [dict size [dict get $bank_macros $bank]] != 9} {
    error "bank $bank does not have 9 macros"
  }
}

set sram_master [[dict get $bank_macros 0 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set pair_pitch [expr {2 * $sram_width + $macro_channel + $macro_back_gap}]
set row_start [expr {$core_llx + $corner_width}]
set row_end [expr {$row_start + $sram_width + $macro_back_gap + 4 * $pair_pitch}]
if {$row_end > $core_urx - $macro_halo} {
  error "macro rows end at $row_end, beyond the core edge at $core_urx"
}

foreach bank {0 1} {
  foreach column [lsort -integer [dict keys [dict get $bank_macros $bank]]] {
    set inst [dict get $bank_macros $bank $column]
    if {$column == 0} {
      set x $row_start
    } else {
      set x [expr {$row_start + $sram_width + $macro_back_gap + (($column - 1) / 2) * $pair_pitch}]
    }
    if {$column % 2} {
      set orient [expr {$bank == 0 ? "R180" : "MY"}]
    } else {
      if {$column > 0} {
        set x [expr {$x + $sram_width + $macro_channel}]
      }
      set orient [expr {$bank == 0 ? "MX" : "R0"}]
    }
    set y [expr {$bank == 0 ? $core_ury - $sram_height : $core_lly}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  }
}

# field, block and output buffers in the east third of the band, pins toward the engine
set band_low [expr {$core_lly + $sram_height}]
set band_high [expr {$core_ury - $sram_height}]
foreach inst $buffer_macros {
  set name [$inst getName]
  set prefix [lindex [split $name .] 0]
  if {![dict exists $buffer_places $prefix]} {
    error "no place for macro $name"
  }
  set master [$inst getMaster]
  set height [expr {double([$master getHeight]) / $dbu}]
  set x [expr {$core_llx + [dict get $buffer_places $prefix] * $core_width}]
  set y [expr {($band_low + $band_high - $height) / 2}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# rows keep clear of the macros, and the channels between facing macros stay free of cells
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width [expr {$macro_channel + 2}]

source flow/pins.tcl

# record
set report [open $build/floorplan/floorplan.rpt w]
puts $report "cell_area_um2 [format %.2f $cell_area]"
puts $report "macro_area_um2 [format %.2f $macro_area]"
puts $report "core_um [format {%.3f %.3f %.3f %.3f} $core_llx $core_lly $core_urx $core_ury]"
puts $report "die_um [format {%.3f %.3f} $die_width $die_height]"
puts $report "utilization [format %.4f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]"
puts $report "aspect [format %.4f [expr {$core_width / $core_height}]]"
close $report

write_db $build/floorplan/floorplan.odb
write_def $build/floorplan/floorplan.def
