# Every cell that a step changes keeps its paths at or above recover_setup_floor; where the design
# enters a step below the floor, its worst slack may not fall further.

proc recover_worst {min_max} {
  return [expr {[sta::worst_slack_cmd $min_max] * 1e12}]
}

proc recover_limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}

proc recover_pin_slack {iterm min_max} {
  set slack [get_property [sta::db_to_sta_pin $iterm] slack_$min_max]
  if {![string is double -strict $slack]} {
    return 1e9
  }
  return $slack
}

proc recover_area {} {
  with_output_to_variable text { report_design_area }
  if {![regexp {Design area ([\d.]+) um\^2 ([\d.]+)% utilization} $text -> area utilization]} {
    error "recover: no design area in: $text"
  }
  return [list $area $utilization]
}

proc recover_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc recover_elapsed {} {
  return "[expr {[clock seconds] - $::recover_start}] s"
}

# The whole design is checked after each trial against its state before it: the worst setup slack
# stays at the floor or where it was, and hold and the slew, capacitance and fanout limits gain no
# new miss. Each incremental route also moves a few other nets, so the state is taken anew.
proc recover_mark {} {
  set ::recover_mark [list [recover_worst max] [recover_worst min] [sta::endpoint_violation_count min]\
    [recover_limit_violations]]
}

proc recover_holds {} {
  lassign $::recover_mark setup hold hold_misses limit_misses
  return [expr {[recover_worst max] >= min($::recover_setup_floor, $setup) - 0.005
    && [recover_worst min] >= min($::recover_hold_floor, $hold) - 0.005
    && [sta::endpoint_violation_count min] <= $hold_misses
    && [recover_limit_violations] <= $limit_misses}]
}

proc recover_twin {master flavor} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_(SL|L|R)$} $name "_ASAP7_75t_$flavor" twin_name] || $twin_name eq $name} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin_name]
}

proc recover_flavor {flavor inst} {
  return [recover_twin [$inst getMaster] $flavor]
}

# the next smaller drive of the same function and flavor
proc recover_smaller {inst} {
  set master [$inst getMaster]
  if {[info exists ::recover_smaller_cache([$master getName])]} {
    return $::recover_smaller_cache([$master getName])
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
    return NULL
  }
  set smaller NULL
  foreach cell [sta::find_equiv_cells [lindex [get_lib_cells */[$master getName]] 0]] {
    set name [get_name $cell]
    if {![string match *_ASAP7_75t_$flavor $name] || [recover_dont_use $name]} continue
    set candidate [[ord::get_db] findMaster $name]
    if {$candidate eq "NULL" || [$candidate getWidth] >= [$master getWidth]} continue
    if {$smaller eq "NULL" || [$candidate getWidth] > [$smaller getWidth]} {
      set smaller $candidate
    }
  }
  set ::recover_smaller_cache([$master getName]) $smaller
  return $smaller
}

proc recover_dont_use {name} {
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# clock cells, hold and port buffers, spare cells and dont_touch cells stay as they are
proc recover_fixed {inst} {
  if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
    return 1
  }
  set name [$inst getName]
  foreach pattern {hold* input* output* *_port_buffer spare_* clkbuf* clkload*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return [regexp {^(HB|ICG|TAP|TIE|FILL|DECAP)} [[$inst getMaster] getName]]
}

proc recover_on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc recover_is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# setup slack that a swap must keep: the outputs of a gate, the data pins and outputs of a register
proc recover_swap_slack {inst} {
  set register [recover_is_register $inst]
  set slack 1e9
  foreach iterm [$inst getITerms] {
    set data_input [expr {$register && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"}]
    if {![$iterm isOutputSignal] && !$data_input} continue
    set slack [expr {min($slack, [recover_pin_slack $iterm max])}]
  }
  return $slack
}

proc recover_swap_hold {inst} {
  set slack 1e9
  if {![recover_is_register $inst]} {
    return $slack
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
    set slack [expr {min($slack, [recover_pin_slack $iterm min])}]
  }
  return $slack
}

proc recover_short {swapped} {
  set short {}
  dict for {inst old} $swapped {
    if {[recover_swap_slack $inst] < $::recover_setup_floor || [recover_swap_hold $inst] < $::recover_hold_floor} {
      lappend short $inst
    }
  }
  return $short
}

# Swaps a batch of {instance master} pairs, then takes back each swap whose own paths fell under the
# floor. A swap taken back frees the paths that it shares with others, so up to four rounds run. A
# batch that still breaks a limit, through paths that pass none of its cells, is taken back and its
# halves are tried alone. Returns the swaps kept, as a dict of instance and old master, and the
# instances taken back.
proc recover_swap_batch {batch} {
  recover_mark
  set swapped {}
  foreach pair $batch {
    lassign $pair inst master
    dict set swapped $inst [$inst getMaster]
    $inst swapMaster $master
  }
  set taken_back {}
  for {set round 0} {$round < 4} {incr round} {
    set short [recover_short $swapped]
    if {[llength $short] == 0} break
    foreach inst $short {
      $inst swapMaster [dict get $swapped $inst]
      dict unset swapped $inst
      lappend taken_back $inst
    }
  }
  if {[llength [recover_short $swapped]] == 0 && [recover_holds]} {
    return [list $swapped $taken_back]
  }
  set retry {}
  dict for {inst old} $swapped {
    lappend retry [list $inst [$inst getMaster]]
    $inst swapMaster $old
  }
  if {[llength $retry] < 16} {
    return [list {} [concat $taken_back [dict keys $swapped]]]
  }
  set half [expr {[llength $retry] / 2}]
  lassign [recover_swap_batch [lrange $retry 0 [expr {$half - 1}]]] first_kept first_taken_back
  lassign [recover_swap_batch [lrange $retry $half end]] second_kept second_taken_back
  return [list [dict merge $first_kept $second_kept] [concat $taken_back $first_taken_back $second_taken_back]]
}

# candidates best slack first, in batches, each to the master that the target command gives; a batch
# leaves out what earlier batches took the slack of
proc recover_swap {candidates target guard} {
  set ordered {}
  foreach inst $candidates {
    lappend ordered [list $inst [recover_swap_slack $inst]]
  }
  set ordered [lsort -real -decreasing -index 1 $ordered]
  set kept {}
  set taken_back {}
  for {set first 0} {$first < [llength $ordered]} {incr first $::recover_batch_size} {
    set batch {}
    foreach entry [lrange $ordered $first [expr {$first + $::recover_batch_size - 1}]] {
      set inst [lindex $entry 0]
      if {[recover_swap_slack $inst] < $::recover_setup_floor + $guard} continue
      lappend batch [list $inst [{*}$target $inst]]
    }
    if {[llength $batch] == 0} continue
    lassign [recover_swap_batch $batch] batch_kept batch_taken_back
    set kept [dict merge $kept $batch_kept]
    lappend taken_back {*}$batch_taken_back
  }
  return [list $kept $taken_back]
}

# gates in one of the flavors whose twin in the new flavor is allowed
proc recover_gates {flavors flavor} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[recover_fixed $inst] || [recover_is_register $inst] || [recover_on_clock $inst]} continue
    set master [$inst getMaster]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> current] || $current ni $flavors} continue
    set twin [recover_twin $master $flavor]
    if {$twin eq "NULL" || [recover_dont_use [$twin getName]]} continue
    lappend gates $inst
  }
  return $gates
}

proc recover_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc recover_capacitance {net} {
  return [sta::Net_capacitance [sta::db_net_to_sta $net] $::recover_scene max]
}

# A batch of buffers is kept if the design holds its limits without them, and split in two if not.
# remove_buffers takes every buffer of the design, the clock tree too, when its list is empty or a
# name matches nothing, so each name must match exactly one cell, and the count removed is checked.
# The removed buffers' nets are routed again before they are timed.
proc recover_remove {names} {
  if {[llength $names] == 0 || $::recover_buffer_trials_left <= 0} {
    return 0
  }
  foreach name $names {
    if {[llength [get_cells -quiet $name]] != 1} {
      error "recover: buffer $name matches no single cell"
    }
  }
  incr ::recover_buffer_trials_left -1
  recover_mark
  set block [ord::get_db_block]
  set count [llength [$block getInsts]]
  global_route -start_incremental
  odb::dbDatabase_beginEco $block
  remove_buffers {*}$names
  global_route -end_incremental
  estimate_parasitics -global_routing
  set removed [expr {$count - [llength [$block getInsts]]}]
  if {$removed == [llength $names] && [recover_holds]} {
    odb::dbDatabase_endEco $block
    return $removed
  }
  global_route -start_incremental
  odb::dbDatabase_undoEco $block
  global_route -end_incremental
  estimate_parasitics -global_routing
  if {$removed != [llength $names]} {
    error "recover: remove_buffers took $removed cells for [llength $names] buffers"
  }
  if {[llength $names] == 1} {
    return 0
  }
  set half [expr {[llength $names] / 2}]
  set kept [recover_remove [lrange $names 0 [expr {$half - 1}]]]
  incr kept [recover_remove [lrange $names $half end]]
  return $kept
}

set recover_start [clock seconds]
set recover_report $build/cts/recover.rpt
set recover_notes {}

# Timing on global routes: against them the placement estimate was up to 60 ps too kind on long
# paths, where slack given away here came back as failing paths on the routing stage's global routes.
# The route is for timing alone; the routing stage routes anew with the bus plan.
set recover_placed_start [list [recover_worst max] [recover_worst min]]
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing

# start
set recover_setup_start [recover_worst max]
set recover_hold_start [recover_worst min]
lassign [recover_area] recover_area_start recover_utilization_start
set recover_start_violations [recover_limit_violations]
set recover_start_hold_violations [sta::endpoint_violation_count min]
set recover_masters_start [recover_masters]
set recover_cells_start [llength [$block getInsts]]
set recover_hold_target [expr {[info exists hold_margins] ? [dict get $hold_margins cts] : $hold_margin}]
set recover_hold_floor [expr {min($recover_hold_target, $recover_hold_start)}]

# Sizing and thresholds by the resizer, with the floor as its setup margin. It also repairs hold on
# the global routes, with buffers, so its result is kept only if the area did not grow.
recover_mark
global_route -start_incremental
odb::dbDatabase_beginEco $block
repair_timing -recover_power 100 -setup_margin $recover_setup_floor
global_route -end_incremental
estimate_parasitics -global_routing
if {[recover_holds] && [lindex [recover_area] 0] <= $recover_area_start} {
  odb::dbDatabase_endEco $block
  lappend recover_notes "resizer recovery kept, setup [format %.2f [recover_worst max]] ps, [recover_elapsed]"
} else {
  set setup [recover_worst max]
  set area [lindex [recover_area] 0]
  global_route -start_incremental
  odb::dbDatabase_undoEco $block
  global_route -end_incremental
  estimate_parasitics -global_routing
  lappend recover_notes "resizer recovery taken back at setup [format %.2f $setup] ps, area $area um^2, [recover_elapsed]"
}

# repair buffers whose driver can take their loads: at most the fanout limit, and at most twice the
# load it drives now
set recover_batch_size 1000
set recover_gate_guard 5
set recover_register_guard 30
set recover_buffer_guard 20
set recover_buffer_fanout 12
set recover_buffer_trials 200
set recover_scene [sta::find_scene [lindex $modes 0]_[lindex [dict keys $timing_corners] 0]]
set recover_buffer_candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(rebuffer|load_slew|split|wire)[0-9]+$} $name]} continue
  if {![string match BUF* [[$inst getMaster] getName]] || [recover_fixed $inst]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL"} continue
  if {[$input getSigType] ne "SIGNAL" || [$output getSigType] ne "SIGNAL"} continue
  if {[llength [$input getBTerms]] || [llength [$output getBTerms]]} continue
  set driver [recover_driver $input]
  if {$driver eq "NULL" || [recover_fixed [$driver getInst]]} continue
  set slack [expr {min([recover_pin_slack [$inst findITerm Y] max], [recover_pin_slack $driver max])}]
  if {$slack < $recover_setup_floor + $recover_buffer_guard} continue
  if {[$input getITermCount] + [$output getITermCount] - 3 > $recover_buffer_fanout} continue
  if {[recover_capacitance $output] > [recover_capacitance $input]} continue
  lappend recover_buffer_candidates [list $name $slack [$input getName] [$output getName]]
}
set recover_buffer_candidates [lsort -real -decreasing -index 1 $recover_buffer_candidates]

# a batch holds no two buffers on one net, so that no chain loses two stages at once
set recover_buffer_trials_left $recover_buffer_trials
set recover_buffers_removed 0
set pending $recover_buffer_candidates
while {[llength $pending] > 0 && $recover_buffer_trials_left > 0} {
  set batch {}
  set nets {}
  set later {}
  foreach candidate $pending {
    lassign $candidate name slack input output
    if {[llength $batch] >= 32 || [dict exists $nets $input] || [dict exists $nets $output]} {
      lappend later $candidate
      continue
    }
    dict set nets $input 1
    dict set nets $output 1
    lappend batch $name
  }
  incr recover_buffers_removed [recover_remove $batch]
  set pending $later
}
lappend recover_notes "buffers: $recover_buffers_removed removed of [llength $recover_buffer_candidates] candidates\
  in [expr {$recover_buffer_trials - $recover_buffer_trials_left}] trials, [recover_elapsed]"

# threshold swaps in the order of leakage saved per cell: SLVT gates, registers, LVT gates; then
# smaller drives
set recover_steps {}
lassign [recover_swap [recover_gates SL R] {recover_flavor R} $recover_gate_guard] kept taken_back
lappend recover_steps [list "SLVT gates to RVT" $kept]
lappend recover_notes "SLVT gates to RVT: [dict size $kept] kept, [llength $taken_back] taken back, [recover_elapsed]"

# SLVT gates that RVT made too slow try LVT
set second {}
foreach inst $taken_back {
  set twin [recover_twin [$inst getMaster] L]
  if {$twin ne "NULL" && ![recover_dont_use [$twin getName]]} {
    lappend second $inst
  }
}
lassign [recover_swap $second {recover_flavor L} $recover_gate_guard] kept taken_back
lappend recover_steps [list "SLVT gates to LVT" $kept]
lappend recover_notes "SLVT gates to LVT: [dict size $kept] kept, [llength $taken_back] taken back, [recover_elapsed]"

# registers take their RVT twin here although the dont_use list bars them, which keeps repair off them
set registers {}
foreach inst [$block getInsts] {
  if {![recover_is_register $inst] || [recover_fixed $inst]} continue
  if {![regexp {_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName]]} continue
  if {[recover_twin [$inst getMaster] R] eq "NULL"} continue
  lappend registers $inst
}
lassign [recover_swap $registers {recover_flavor R} $recover_register_guard] kept taken_back
lappend recover_steps [list "registers to RVT" $kept]
lappend recover_notes "registers to RVT: [dict size $kept] kept of [llength $registers], [llength $taken_back] taken back,\
  [recover_elapsed]"

lassign [recover_swap [recover_gates L R] {recover_flavor R} $recover_gate_guard] kept taken_back
lappend recover_steps [list "LVT gates to RVT" $kept]
lappend recover_notes "LVT gates to RVT: [dict size $kept] kept, [llength $taken_back] taken back, [recover_elapsed]"

# smaller drives for area
set gates {}
foreach inst [$block getInsts] {
  if {[recover_fixed $inst] || [recover_is_register $inst] || [recover_on_clock $inst]} continue
  if {[recover_smaller $inst] ne "NULL"} {
    lappend gates $inst
  }
}
lassign [recover_swap $gates recover_smaller $recover_gate_guard] kept taken_back
lappend recover_steps [list "gates to a smaller drive" $kept]
lappend recover_notes "gates to a smaller drive: [dict size $kept] kept of [llength $gates], [llength $taken_back] taken back,\
  [recover_elapsed]"

# floor check; the last swap step is taken back while it fails
set recover_entry_floor [expr {min($recover_setup_floor, $recover_setup_start)}]
while {[recover_worst max] < $recover_entry_floor - 0.005 && [llength $recover_steps] > 0} {
  lassign [lindex $recover_steps end] step swaps
  dict for {inst old} $swaps {
    $inst swapMaster $old
  }
  set recover_steps [lrange $recover_steps 0 end-1]
  lappend recover_notes "$step taken back at the final check"
}

# counts by kind of cell and change of flavor or size
set changes {}
set masters_end [recover_masters]
dict for {name master} $recover_masters_start {
  if {![dict exists $masters_end $name]} {
    dict incr changes "removed"
    continue
  }
  set now [dict get $masters_end $name]
  if {$now eq $master} continue
  set kind [expr {[regexp {^(SDF|DFF)} $master] ? "register" : "gate"}]
  regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base_before flavor_before
  regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $now -> base_after flavor_after
  if {$base_before eq $base_after} {
    dict incr changes "$kind $flavor_before to $flavor_after"
  } else {
    dict incr changes "$kind resized, $flavor_before to $flavor_after"
  }
}
set recover_gates_changed 0
set recover_registers_swapped 0
dict for {change count} $changes {
  switch -glob $change {
    "register *" { incr recover_registers_swapped $count }
    "gate *" { incr recover_gates_changed $count }
  }
}

# report
set recover_setup_end [recover_worst max]
set recover_hold_end [recover_worst min]
lassign [recover_area] recover_area_end recover_utilization_end
set file [open $recover_report w]
puts $file "slacks on global routes, all modes and corners"
puts $file "setup floor $recover_setup_floor ps, kept at [format %.2f $recover_entry_floor] ps"
puts $file "hold floor [format %.2f $recover_hold_floor] ps, ends under 0 ps $recover_start_hold_violations ->\
  [sta::endpoint_violation_count min]"
puts $file "worst setup [format %.2f $recover_setup_start] -> [format %.2f $recover_setup_end] ps"
puts $file "worst hold [format %.2f $recover_hold_start] -> [format %.2f $recover_hold_end] ps"
puts $file "area $recover_area_start -> $recover_area_end um^2, utilization $recover_utilization_start -> $recover_utilization_end%"
puts $file "cells $recover_cells_start -> [llength [$block getInsts]]"
puts $file "slew, capacitance and fanout violations $recover_start_violations -> [recover_limit_violations]"
foreach note $recover_notes {
  puts $file $note
}
foreach change [lsort [dict keys $changes]] {
  puts $file "$change: [dict get $changes $change]"
}
estimate_parasitics -placement
lassign $recover_placed_start setup hold
puts $file "on the placement estimate: setup [format %.2f $setup] -> [format %.2f [recover_worst max]] ps,\
  hold [format %.2f $hold] -> [format %.2f [recover_worst min]] ps"
close $file
puts "recover: $recover_buffers_removed buffers removed, $recover_gates_changed gates and $recover_registers_swapped registers\
  changed, area $recover_area_start -> $recover_area_end um^2, setup [format %.2f $recover_setup_start] ->\
  [format %.2f $recover_setup_end] ps and hold [format %.2f $recover_hold_start] -> [format %.2f $recover_hold_end] ps on\
  global routes, [recover_elapsed]"
