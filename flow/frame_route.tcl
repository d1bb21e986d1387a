source flow/settings.tcl
source flow/platform.tcl
set_thread_count $threads
set work $::env(FRAME_DIR)

# a scratch session: only the wiring of the nets that the change connects leaves it
read_def $work/pruned.def
set block [ord::get_db_block]

set new_nets {}
set new_pins [dict create]
set file [open $work/routed_anew.txt]
while {[gets $file line] >= 0} {
  lappend new_nets $line
}
close $file
set file [open $work/changes.txt]
while {[gets $file line] >= 0} {
  switch [lindex $line 0] {
    new { lappend new_nets [lindex $line 1] }
    gain { dict lappend new_pins [lindex $line 1] "[lindex $line 2]/[lindex $line 3]" }
  }
}
close $file

# the point where a net's new wire joins its old one: a square of wire width on its segment on M2
# to M4 nearest to a new pin, kept two widths from the segment's ends, where the vias land; the
# router takes it as a pin of the net
proc anchor {net point} {
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin [$net getWire]
  set best ""
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M2 M3 M4}} continue
    set width [expr {min([$shape getDX], [$shape getDY])}]
    set half [expr {$width / 2}]
    if {max([$shape getDX], [$shape getDY]) < 5 * $width} continue
    set x_low [expr {[$shape getDX] > [$shape getDY] ? [$shape xMin] + 2 * $width : [$shape xMin] + $half}]
    set x_high [expr {[$shape getDX] > [$shape getDY] ? [$shape xMax] - 2 * $width : [$shape xMax] - $half}]
    set y_low [expr {[$shape getDX] > [$shape getDY] ? [$shape yMin] + $half : [$shape yMin] + 2 * $width}]
    set y_high [expr {[$shape getDX] > [$shape getDY] ? [$shape yMax] - $half : [$shape yMax] - 2 * $width}]
    lassign $point x y
    set near_x [expr {min(max($x, $x_low), $x_high)}]
    set near_y [expr {min(max($y, $y_low), $y_high)}]
    set gap [expr {abs($near_x - $x) + abs($near_y - $y)}]
    if {$best eq "" || $gap < $best} {
      set best $gap
      set result [list [$shape getTechLayer] [expr {$near_x - $half}] [expr {$near_y - $half}] \
        [expr {$near_x + $half}] [expr {$near_y + $half}]]
    }
  }
  if {$best eq ""} {
    error "[$net getName] has no wire on M2 to M4"
  }
  return $result
}

# the shapes of a net's wiring, vias by their point
proc wire_shapes {net} {
  set result {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $result
  }
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend result [list via $via {*}[$shape getViaXY]]
    } else {
      lappend result [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::dbWire_destroy $wire
  return $result
}

proc add_special_wire {net shapes} {
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    odb::dbSBox_create $swire {*}[lrange $shape 1 end] NONE
  }
  return [llength $shapes]
}

# a net that gains pins is routed without its other pins, so its wiring on M1 and the vias down to
# M1, which lie on those pins, are left out of what the router sees
proc above_m1 {shapes} {
  set result {}
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      set via [lindex $shape 1]
      if {[[$via getBottomLayer] getName] eq "M1"} continue
    } elseif {[[lindex $shape 1] getName] eq "M1"} {
      continue
    }
    lappend result $shape
  }
  return $result
}

# Every other net is held as special wiring, so that the router sees it and moves none of it. A net
# that gains pins keeps its wiring as its own special wiring, and is routed from its new pins to
# the nearest of its old ones alone.
set held 0
set shapes 0
set anchors {}
set kept_wiring [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || $name in $new_nets} continue
  if {[dict exists $new_pins $name]} {
    set pins [dict get $new_pins $name]
    set first [[$block findInst [lindex [split [lindex $pins 0] /] 0]] findITerm [lindex [split [lindex $pins 0] /] 1]]
    lassign [anchor $net [[$first getInst] getLocation]] layer x1 y1 x2 y2
    dict set kept_wiring $name [above_m1 [wire_shapes $net]]
    foreach iterm [$net getITerms] {
      if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $pins} {
        $iterm disconnect
      }
    }
    set bterm [odb::dbBTerm_create $net frame_anchor_[llength $anchors]]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    lappend anchors "$name [$layer getName] $x1 $y1 $x2 $y2"
    puts "new pins of $name joined to its wire on [$layer getName] at [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]"
  } else {
    incr shapes [add_special_wire $net [wire_shapes $net]]
    $net setSpecial
    incr held
  }
}
puts "held $held nets with $shapes wiring shapes"

# the changed nets stay below the frozen layers
set_routing_layers -signal M2-M5
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $work/route.guide -verbose

# the wiring of the nets that gain pins comes back once their guides are made, since the global
# router takes a net with special wiring for routed
dict for {name wiring} $kept_wiring {
  add_special_wire [$block findNet $name] $wiring
}
detailed_route -output_drc $work/route_drc.rpt -or_seed $route_seed -bottom_routing_layer M2 -top_routing_layer M5 \
  -verbose 1
write_def $work/routed.def
set file [open $work/anchors.txt w]
puts $file [join $anchors \n]
close $file
