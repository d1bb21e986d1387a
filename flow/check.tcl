source flow/settings.tcl
source flow/platform.tcl
set_thread_count $threads
set build $::env(BUILD_DIR)

read_db $build/place/placed.odb
set block [ord::get_db_block]
set failures {}

# every object that a constraint names must exist
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::failures "constraint matches nothing: COMMAND $args"
    }
    return $found
  }]
}
set mode [file rootname [file tail $::env(SDC_FILE)]]
read_sdc $::env(SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ::checked_$command $command
}
source $platform/setRC.tcl
estimate_parasitics -placement

# every endpoint constrained, every register clocked, no loop
with_output_to_variable text { check_setup -verbose }
if {[string trim $text] ne ""} {
  lappend failures "check_setup:\n$text"
}

# macros placed, fixed, on the grid, inside the core and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      lappend failures "macro $name overlaps $other_name"
    }
  }
  lappend macros [list $name $x0 $y0 $x1 $y1]
}

# every supply pin on its net, and each supply net in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? $supply_net : $ground_net}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net [list $supply_net $ground_net] {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply net $net: $message"
  }
}

# every cell legally placed
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

set report [open $build/check/$mode.rpt.new w]
foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report "mode $mode"
puts $report "macros [llength $macros]"
puts $report "failures [llength $failures]"
close $report
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "[llength $failures] checks of the placed design failed"
}
file rename -force $build/check/$mode.rpt.new $build/check/$mode.rpt
