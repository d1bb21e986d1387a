# Spare cells for metal-only changes, placed and fixed before global placement. One group stands at
# each point of a regular grid over the core that falls on a row. Sourced by the placement stage.

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]

# the band between the banks and the southwest corner, as the fences see them
set spare_band_low -1e30
set spare_band_high 1e30
foreach inst [$spare_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[string match u_bank1* $name]} {
    set spare_band_low [expr {max($spare_band_low, double([$box yMax]) / $spare_dbu + $macro_halo)}]
  } elseif {[string match u_bank0* $name]} {
    set spare_band_high [expr {min($spare_band_high, double([$box yMin]) / $spare_dbu - $macro_halo)}]
  }
}
set spare_core [$spare_block getCoreArea]
set spare_core_llx [expr {double([$spare_core xMin]) / $spare_dbu}]
set spare_core_lly [expr {double([$spare_core yMin]) / $spare_dbu}]
set spare_core_urx [expr {double([$spare_core xMax]) / $spare_dbu}]
set spare_core_ury [expr {double([$spare_core yMax]) / $spare_dbu}]
set spare_row_start [expr {$spare_core_llx + $corner_width}]

# free stretches of each row, in database units: the rows already leave out the macros and their
# halos, and the taps and end caps are the only cells placed so far
set spare_rows {}
set spare_levels {}
set spare_row_tops {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  dict set spare_rows [$row getName] [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient] \
    [[$row getSite] getWidth] [list [list [$box xMin] [$box xMax]]]]
  dict lappend spare_levels [$box yMin] [$row getName]
  dict set spare_row_tops [$row getName] [$box yMax]
}
proc spare_take {row_name low high} {
  global spare_rows
  lassign [dict get $spare_rows $row_name] llx lly urx orient site free
  set left {}
  foreach stretch $free {
    lassign $stretch start end
    if {$end <= $low || $start >= $high} {
      lappend left $stretch
      continue
    }
    if {$start < $low} {
      lappend left [list $start $low]
    }
    if {$end > $high} {
      lappend left [list $high $end]
    }
  }
  dict set spare_rows $row_name [list $llx $lly $urx $orient $site $left]
}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {![dict exists $spare_levels [$box yMin]]} continue
  foreach row_name [dict get $spare_levels [$box yMin]] {
    lassign [dict get $spare_rows $row_name] llx lly urx
    if {[$box xMax] > $llx && [$box xMin] < $urx} {
      spare_take $row_name [$box xMin] [$box xMax]
    }
  }
}

# the legal place nearest a point for a cell of a width, within a reach; all in database units
proc spare_slot {x y width reach} {
  global spare_rows spare_levels
  set best {}
  set names {}
  dict for {level row_names} $spare_levels {
    if {abs($level - $y) <= $reach} {
      lappend names {*}$row_names
    }
  }
  foreach row_name $names {
    lassign [dict get $spare_rows $row_name] llx lly urx orient site free
    set dy [expr {abs($lly - $y)}]
    foreach stretch $free {
      lassign $stretch start end
      set first [expr {$llx + int(ceil(double($start - $llx) / $site)) * $site}]
      set last [expr {$llx + int(floor(double($end - $width - $llx) / $site)) * $site}]
      if {$last < $first} continue
      set wanted [expr {$llx + round(double($x - $width / 2 - $llx) / $site) * $site}]
      set place [expr {min(max($wanted, $first), $last)}]
      set distance [expr {abs($place + $width / 2 - $x) + $dy}]
      if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $row_name $place $lly $orient]
      }
    }
  }
  return $best
}

# a grid point on a macro or in a channel has no row under it, and gets no group
proc spare_on_row {x y} {
  global spare_rows spare_levels spare_row_tops
  dict for {level row_names} $spare_levels {
    foreach row_name $row_names {
      lassign [dict get $spare_rows $row_name] llx lly urx
      if {$y >= $lly && $y < [dict get $spare_row_tops $row_name] && $x >= $llx && $x < $urx} {
        return 1
      }
    }
  }
  return 0
}

# the groups: gates and flops whose inputs are tied low, clocked from the tree of their region
set spare_tie [$spare_db findMaster $spare_tie_cell]
set spare_count 0
set spare_area 0.0
set spare_groups {}
set spare_report [open $build/place/spares.rpt w]
set spare_reach [expr {round($spare_reach_um * $spare_dbu)}]
set column_pitch [expr {($spare_core_urx - $spare_core_llx) / $spare_columns}]
set row_pitch [expr {($spare_band_high - $spare_band_low) / $spare_band_rows}]
set first_row [expr {int(ceil(($spare_core_lly - $spare_band_low) / $row_pitch - 0.5))}]
set last_row [expr {int(floor(($spare_core_ury - $spare_band_low) / $row_pitch - 0.5))}]
for {set row $first_row} {$row <= $last_row} {incr row} {
  set y [expr {$spare_band_low + ($row + 0.5) * $row_pitch}]
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {$spare_core_llx + ($column + 0.5) * $column_pitch}]
    set point_x [expr {round($x * $spare_dbu)}]
    set point_y [expr {round($y * $spare_dbu)}]
    if {![spare_on_row $point_x $point_y]} continue

    set group spare_r[expr {$row - $first_row}]c$column
    set southwest [expr {$x < $spare_row_start && $y < $spare_band_low}]
    set clock [expr {$southwest ? "fabric_clk" : "core_clk"}]
    set clock_net [[$spare_block findBTerm $clock] getNet]
    set masters {}
    foreach {cell count} $spare_mix {
      for {set index 0} {$index < $count} {incr index} {
        lappend masters [list [string tolower $cell]_$index ${cell}_ASAP7_75t_$spare_flavor]
      }
    }
    set ties {}
    foreach kind {gates flops} {
      lappend masters [list tie_$kind $spare_tie_cell]
    }
    set placed {}
    foreach item $masters {
      lassign $item label master_name
      set master [$spare_db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no cell $master_name for the spare groups"
      }
      set slot [spare_slot $point_x $point_y [$master getWidth] $spare_reach]
      if {$slot eq ""} {
        error "$group: no room for $master_name within $spare_reach_um um of its grid point"
      }
      lassign $slot distance row_name place lly orient
      set inst [odb::dbInst_create $spare_block $master ${group}_$label]
      $inst setOrient $orient
      $inst setLocation $place $lly
      $inst setPlacementStatus FIRM
      spare_take $row_name $place [expr {$place + [$master getWidth]}]
      lappend placed $inst
      incr spare_count
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $spare_dbu / $spare_dbu}]
    }

    # inputs tied low through the group's tie cells, the gates on one and the flops on the other
    foreach kind {gates flops} {
      set net [odb::dbNet_create $spare_block ${group}_low_$kind]
      [[$spare_block findInst ${group}_tie_$kind] findITerm L] connect $net
      dict set ties $kind $net
    }
    foreach inst $placed {
      set master [$inst getMaster]
      if {[string match TIE* [$master getName]]} {
        $inst setDoNotTouch 1
        continue
      }
      set flop [string match SDF* [$master getName]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {$flop && [[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect [dict get $ties [expr {$flop ? "flops" : "gates"}]]
        }
      }
      # a flop on the tree cannot be held untouched, so only its fixed place keeps it
      if {!$flop} {
        $inst setDoNotTouch 1
      }
    }
    foreach net [dict values $ties] {
      $net setDoNotTouch 1
    }
    lappend spare_groups $group
    puts $spare_report [format "%s %.3f %.3f %s %d" $group $x $y $clock [llength $placed]]
  }
}
close $spare_report
global_connect
puts [format "spares: %d groups, %d cells, %.1f um2, grid %.3f x %.3f um" [llength $spare_groups] $spare_count \
  $spare_area $column_pitch $row_pitch]
