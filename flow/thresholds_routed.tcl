# A cell and its slower twin share their footprint and pins, so the routes stand. A batch is taken
# back where the design's worst setup or hold would fall below where it stood.

proc routed_worst {min_max} {
  with_output_to_variable text { report_worst_slack -$min_max -digits 3 }
  if {![regexp {worst slack \w+ (-?[\d.]+)} $text -> slack]} {
    error "no worst slack in: $text"
  }
  return $slack
}

proc routed_cell_slack {inst} {
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
    if {[llength $pin] == 0} continue
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "INF" && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  return $slack
}

set routed_start [clock seconds]
set routed_setup_floor [expr {min($routed_recover_floor, [routed_worst max])}]
set routed_hold_floor [routed_worst min]
set routed_block [ord::get_db_block]
set routed_db [ord::get_db]

# candidates: logic and registers in LVT or SLVT off the clock nets, spares and port buffers kept
set candidates {}
foreach inst [$routed_block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> base flavor]} continue
  if {[regexp {^(ICG|TAP|FILLER|DECAP|TIE)} $master] || [regexp {^(clk|spare_|input|output)} $name]} continue
  if {[string match *port_buffer $name] || [$inst isDoNotTouch]} continue
  set twin [$routed_db findMaster ${base}R]
  if {$twin eq "NULL"} continue
  set on_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" && ![string match CLK [[$iterm getMTerm] getName]]} {
      set on_clock 1
    }
  }
  if {$on_clock} continue
  set slack [routed_cell_slack $inst]
  if {$slack < $routed_recover_floor + $routed_recover_guard} continue
  lappend candidates [list $inst $slack $twin]
}
set candidates [lsort -real -decreasing -index 1 $candidates]

# Swaps a batch, takes back at once each cell whose paths fall under the floor, and where the design's
# worst setup or hold still falls, takes the batch back and tries its halves. Returns the count kept.
proc routed_try {entries} {
  set batch {}
  foreach entry $entries {
    lassign $entry inst slack twin
    lappend batch [list $inst [$inst getMaster]]
    $inst swapMaster $twin
  }
  set swapped {}
  foreach entry $batch {
    lassign $entry inst old
    if {[routed_cell_slack $inst] < $::routed_recover_floor} {
      $inst swapMaster $old
    } else {
      lappend swapped $entry
    }
  }
  if {[routed_worst max] >= $::routed_setup_floor - 0.005 && [routed_worst min] >= $::routed_hold_floor - 0.005} {
    return [llength $swapped]
  }
  foreach entry $swapped {
    lassign $entry inst old
    $inst swapMaster $old
  }
  if {[llength $entries] <= $::routed_recover_smallest} {
    return 0
  }
  set half [expr {[llength $entries] / 2}]
  return [expr {[routed_try [lrange $entries 0 [expr {$half - 1}]]] + [routed_try [lrange $entries $half end]]}]
}

# batches, best slack first
set kept 0
for {set first 0} {$first < [llength $candidates]} {incr first $routed_recover_batch} {
  incr kept [routed_try [lrange $candidates $first [expr {$first + $routed_recover_batch - 1}]]]
}
set taken_back [expr {[llength $candidates] - $kept}]
puts "thresholds on the routed wires: [llength $candidates] candidates, $kept to RVT, $taken_back taken back,\
  setup [routed_worst max] ps, hold [routed_worst min] ps, [expr {[clock seconds] - $routed_start}] s"
