# runs in openroad: the abstract CHECK_LEF against the pins and outline of CHECK_DEF; REPORT
source flow/settings.tcl
set platform_lef $platform/lef
set report [open $::env(REPORT) w]
set failures 0

proc note {text} {
  puts $::report $text
  puts $text
}

proc fail {text} {
  note "FAIL $text"
  incr ::failures
}

proc rects {boxes {dx 0} {dy 0}} {
  set found {}
  foreach box $boxes {
    lappend found [list [[$box getTechLayer] getName] [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
      [expr {[$box xMax] - $dx}] [expr {[$box yMax] - $dy}]]
  }
  return [lsort $found]
}

proc overlaps {a b} {
  lassign $a - ax0 ay0 ax1 ay1
  lassign $b - bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# the abstract alone, on the technology
read_lef $platform_lef/asap7_tech_1x_201209.lef
read_lef $::env(CHECK_LEF)
set db [ord::get_db]
set master [$db findMaster $top]
if {$master eq "NULL"} {
  error "no macro $top in $::env(CHECK_LEF)"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set abstract [dict create]
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    lappend shapes {*}[$mpin getGeometry]
  }
  dict set abstract [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] [rects $shapes]]
}
set blockages [rects [$master getObstructions]]
set size [list [$master getWidth] [$master getHeight]]

# the layout
foreach vt {R L SL} {
  read_lef $platform_lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_lef/fakeram_256x64.lef
read_lef $platform_lef/fakeram7_128x64.lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
set layout [dict create]
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    lappend shapes {*}[$bpin getBoxes]
  }
  dict set layout [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] [rects $shapes [$die xMin] [$die yMin]]]
}

# outline
if {$size ne [list $width $height]} {
  fail "outline: the abstract is [join $size { by }], the layout [join [list $width $height] { by }] (database units)"
} else {
  note [format "outline: %.3f by %.3f um, as in the layout" [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
}

# pins: names, kinds, directions, layers and shapes
foreach name [lsort [dict keys $layout]] {
  if {![dict exists $abstract $name]} {
    fail "pin $name of the layout is missing from the abstract"
  }
}
set edges [dict create]
set supplies [dict create]
foreach name [lsort [dict keys $abstract]] {
  lassign [dict get $abstract $name] kind direction shapes
  if {![dict exists $layout $name]} {
    fail "pin $name of the abstract is not in the layout"
    continue
  }
  lassign [dict get $layout $name] layout_kind layout_direction layout_shapes
  if {$kind ne $layout_kind || $direction ne $layout_direction} {
    fail "pin $name is $kind $direction in the abstract and $layout_kind $layout_direction in the layout"
  }
  if {$shapes ne $layout_shapes} {
    fail "pin $name: abstract [join $shapes {, }]; layout [join $layout_shapes {, }]"
    continue
  }
  if {$kind in {POWER GROUND}} {
    foreach shape $shapes {
      dict lappend supplies "$name [lindex $shape 0]" $shape
    }
    continue
  }
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set edge [expr {$x0 == 0 ? "west" : $x1 == $width ? "east" : $y0 == 0 ? "south" : $y1 == $height ? "north" : ""}]
    if {$edge eq ""} {
      fail "pin $name has a shape off the edges on $layer"
      continue
    }
    dict lappend edges "$edge $layer" $name
  }
}
note "signal pins by edge and layer, with the same shapes in the abstract and the layout:"
dict for {key names} $edges {
  note [format "  %-12s %4d  %s ... %s" $key [llength $names] [lindex [lsort $names] 0] [lindex [lsort $names] end]]
}
note "supply pins:"
dict for {key shapes} $supplies {
  note [format "  %-12s %4d straps" $key [llength $shapes]]
}
foreach net {VDD VSS} {
  if {![dict exists $supplies "$net M9"] || [llength [dict keys $supplies "$net *"]] != 1} {
    fail "supply pin $net is not on M9 alone: [dict keys $supplies "$net *"]"
  }
}

# blockages: M1 to M8 over the whole block, M9 between the supply pins
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  if {[list $layer 0 0 $width $height] ni $blockages} {
    fail "$layer is not blocked over the whole block"
  }
}
set m9 [lsearch -all -inline -index 0 $blockages M9]
set m9_area 0
foreach blockage $m9 {
  lassign $blockage - x0 y0 x1 y1
  set m9_area [expr {$m9_area + ($x1 - $x0) * ($y1 - $y0)}]
  dict for {key shapes} $supplies {
    foreach shape $shapes {
      if {[overlaps $blockage $shape]} {
        fail "the M9 blockage $blockage covers the supply pin $key $shape"
      }
    }
  }
}
set pin_area 0
dict for {key shapes} $supplies {
  foreach shape $shapes {
    lassign $shape - x0 y0 x1 y1
    set pin_area [expr {$pin_area + ($x1 - $x0) * $height}]
  }
}
if {$m9_area + $pin_area != $width * $height} {
  fail "M9 blockages and supply pin columns cover [expr {double($m9_area + $pin_area) / ($width * $height)}] of the block"
}
note "blockages: [lsort -unique [lmap blockage $blockages {lindex $blockage 0}]]; M9 in [llength $m9] strips between the supply pins"

if {$failures} {
  note "LEF FAIL: $failures differences"
  close $report
  exit 1
}
note "LEF PASS: [dict size $abstract] pins, layers and outline as in the layout"
close $report
