source flow/settings.tcl
set_thread_count $::env(VIEWS_THREADS)
source flow/platform.tcl
set views $::env(VIEWS_DIR)

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# what the top may route over the block:
# - M1 to M7 carry the block's cells, signals and M5 to M7 straps, and are blocked over the whole
#   block, so no wire of the top crosses it there. Signal pins sit on its edges, on M4 and M5.
# - M8 carries the block's own power mesh, VDD and VSS straps that are no pins. It is blocked over
#   the whole block too, and the top's M8 stops at the block's edge.
# - M9 carries the supply pins, straps of 1.6 um every 21.6 um over the block's height. The top joins
#   them with its own VDD and VSS straps laid on them from beyond the edge, or with V9 from the layer
#   above; M9 between the pins is blocked.
# - above M9 the block has nothing.
file mkdir $views/work
set raw_file $views/work/${top}_raw.lef
write_abstract_lef -bloat_occupied_layers $raw_file
set stream [open $raw_file]
set lef [read $stream]
close $stream

# the writer blocks all of M9, pins included: the blockage is cut back to the gaps between the pins
set die [$block getDieArea]
set die_low [expr {[$die yMin] / double($dbu)}]
set die_high [expr {[$die yMax] / double($dbu)}]
set columns {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        error "supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName]"
      }
      lappend columns [list [$box xMin] [$box xMax]]
    }
  }
}
set gaps {}
set left [$die xMin]
foreach column [lsort -integer -index 0 $columns] {
  lassign $column low high
  if {$low > $left} {
    lappend gaps [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$left / double($dbu)}] $die_low [expr {$low / double($dbu)}] $die_high]
  }
  set left [expr {max($left, $high)}]
}
if {$left < [$die xMax]} {
  lappend gaps [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$left / double($dbu)}] $die_low [expr {[$die xMax] / double($dbu)}] $die_high]
}
set obstruction [string first "\n  OBS\n" $lef]
set obstructions [string range $lef $obstruction end]
if {$obstruction < 0 || [regsub {\n    LAYER M9 ;\n\s*RECT [^\n]*;\n} $obstructions "\n    LAYER M9 ;\n[join $gaps \n]\n" obstructions] != 1} {
  error "no single M9 blockage in $raw_file"
}

set stream [open $views/$top.lef w]
puts -nonewline $stream "[string range $lef 0 [expr {$obstruction - 1}]]$obstructions"
close $stream
