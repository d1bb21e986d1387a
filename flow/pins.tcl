# Pins in a fixed order at fixed places, from the data flow: the link stream on the west edge at the
# loader's rows, the inverse stream on the east edge at the output stream's rows, and the AHB port, clocks,
# resets and test pins on the south edge under the register block at the southwest corner. Sourced
# by the floorplan after the macros; the integration notes give the resulting table.

# the bits of a bus from bit 0 up, or a single port
proc ordered_ports {name} {
  set bits {}
  foreach port [get_ports -quiet "$name\[*\]"] {
    set full [get_full_name $port]
    if {![regexp {\[(\d+)\]$} $full -> index]} {
      error "port $full has no bit index"
    }
    lappend bits [list $index $full]
  }
  if {[llength $bits] > 0} {
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
  }
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    error "no port $name"
  }
  return [list [get_full_name $port]]
}

proc ordered_group {names} {
  set ports {}
  foreach name $names {
    lappend ports {*}[ordered_ports $name]
  }
  return $ports
}

# the first track of a layer at or beyond a position, in um
proc track_at {layer position direction} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$direction eq "y"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set index [expr {int(ceil((round($position * $dbu) - $origin) / double($step)))}]
  return [expr {double($origin + $index * $step) / $dbu}]
}

# ports at one pitch along an edge from a first centre; returns the centre after the last
proc place_along {edge layer first ports} {
  global pin_pitch pin_size die_width die_height
  lassign $pin_size depth width
  set position $first
  foreach port $ports {
    switch $edge {
      west { set location [list [expr {$depth / 2}] $position]; set size [list $depth $width] }
      east { set location [list [expr {$die_width - $depth / 2}] $position]; set size [list $depth $width] }
      south { set location [list $position [expr {$depth / 2}]]; set size [list $width $depth] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    set position [expr {$position + $pin_pitch}]
  }
  return $position
}

set placed_ports {}
proc place_group {edge layer first names} {
  set ports [ordered_group $names]
  set next [place_along $edge $layer $first $ports]
  lappend ::placed_ports {*}$ports
  puts [format "pins %s on %s: %s to %s, %d ports from %.3f um" $edge $layer [lindex $ports 0] [lindex $ports end] \
    [llength $ports] $first]
  return $next
}

# link stream, centred on the loader's rows at the west end of the band
set loader_middle [expr {$band_low + $macro_halo + $loader_height / 2}]
set link_names {link_tdata link_tuser link_tlast link_tvalid link_tready}
set link_count [llength [ordered_group $link_names]]
set link_first [track_at $pin_layer_horizontal [expr {$loader_middle - ($link_count - 1) * $pin_pitch / 2}] y]
place_group west $pin_layer_horizontal $link_first $link_names

# inverse stream, centred on the rows between the south bank and the output buffer, where the
# output stream stands; the rows beside the buffer are too short to hold cells
set output_buffer [$block findInst u_out_buf.u_sram.u_macro]
if {$output_buffer eq "NULL"} {
  error "no output buffer macro"
}
set output_low [expr {double([[$output_buffer getBBox] yMin]) / $dbu - $macro_halo}]
set output_middle [expr {($band_low + $macro_halo + $output_low) / 2}]
set inv_names {inv_tdata inv_tlast inv_tvalid inv_tready}
set inv_count [llength [ordered_group $inv_names]]
set inv_first [track_at $pin_layer_horizontal [expr {$output_middle - ($inv_count - 1) * $pin_pitch / 2}] y]
place_group east $pin_layer_horizontal $inv_first $inv_names

# south edge from the west: test pins, the AHB port, then each clock with its reset, with a gap of
# free edge on both sides of a clock pin
set south [track_at $pin_layer_vertical [expr {$core_llx + 2 * $macro_halo}] x]
set south [place_group south $pin_layer_vertical $south {scan_in scan_out test_mode scan_en}]
set south [place_group south $pin_layer_vertical $south \
  {ahb_hsel ahb_hwrite ahb_htrans ahb_hsize ahb_haddr ahb_hready ahb_hwdata ahb_hreadyout ahb_hresp ahb_hrdata}]
set south [place_group south $pin_layer_vertical [expr {$south - $pin_pitch + $clock_pin_gap}] fabric_rst_n]
set south [place_group south $pin_layer_vertical [expr {$south - $pin_pitch + $clock_pin_gap}] fabric_clk]
set south [place_group south $pin_layer_vertical [expr {$south - $pin_pitch + $clock_pin_gap}] core_rst_n]
set south [place_group south $pin_layer_vertical [expr {$south - $pin_pitch + $clock_pin_gap}] core_clk]
if {$south - $pin_pitch > $core_llx + $corner_width} {
  error "the south pins end at [expr {$south - $pin_pitch}] um, beyond the southwest corner"
}

# every signal port has its place
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {VDD VSS}} continue
  if {$name ni $placed_ports} {
    error "port $name has no place in the pin order"
  }
}
