# The placement stitches the chains before the tree exists, so consecutive flops often hang on
# different leaves, and hold repair buffers each such hop for the skew between them.

set chain_count [expr {$scan_chains_core + $scan_chains_fabric}]
set restitch_report $build/cts/restitch.rpt

# scan loads behind a net, through buffers and inverter pairs that repair put on it: the SI pins and
# scan_out ports reached with the inverters passed, the buffers and inverters that lead to them, each
# flagged when it drives scan pins alone, and the count of functional loads
proc scan_cone {net {inversions 0}} {
  set sinks {}
  set buffers {}
  set functional 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    if {[string match scan_out* [$bterm getName]]} {
      lappend sinks [list port $bterm $inversions]
    } else {
      incr functional
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend sinks [list pin $iterm $inversions]
    } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lassign [scan_cone $output [expr {$inversions + ($kind eq "INV")}]] inner_sinks inner_buffers inner_functional
      if {[llength $inner_sinks] > 0} {
        lappend sinks {*}$inner_sinks
        lappend buffers [list $inst [expr {$inner_functional == 0}]] {*}$inner_buffers
      }
      incr functional $inner_functional
    } else {
      incr functional
    }
  }
  return [list $sinks $buffers $functional]
}

# flops of a chain from scan_in to scan_out, with the buffers in front of each
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    error "restitch: chain $chain has no scan_in or scan_out port"
  }
  set net [$port getNet]
  set flops {}
  set hops {}
  set seen {}
  while {true} {
    if {$net eq "NULL"} {
      error "restitch: chain $chain stops after [llength $flops] flops at an unconnected pin"
    }
    lassign [scan_cone $net] sinks buffers
    if {[llength $sinks] != 1} {
      error "restitch: chain $chain has [llength $sinks] scan loads on [$net getName]"
    }
    lassign [lindex $sinks 0] kind sink inversions
    if {$inversions % 2} {
      error "restitch: chain $chain passes an odd number of inverters on [$net getName]"
    }
    if {$kind eq "port"} {
      if {[$sink getName] ne "scan_out\[$chain\]"} {
        error "restitch: chain $chain ends at [$sink getName]"
      }
      break
    }
    set inst [$sink getInst]
    set name [$inst getName]
    if {[string match spare_* $name]} {
      error "restitch: chain $chain passes spare flop $name"
    }
    if {[dict exists $seen $name]} {
      error "restitch: chain $chain loops at $name"
    }
    dict set seen $name 1
    lappend flops $inst
    lappend hops $buffers
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $flops] < 2} {
    error "restitch: chain $chain has [llength $flops] flops"
  }
  return [list $flops $hops]
}

proc leaf_of {inst} {
  return [[$inst findITerm CLK] getNet]
}

# leaf changes and Manhattan length of the hops between the flops of a chain
proc chain_figures {flops} {
  set changes 0
  set length 0
  lassign [[lindex $flops 0] getLocation] previous_x previous_y
  set previous_leaf [leaf_of [lindex $flops 0]]
  foreach inst [lrange $flops 1 end] {
    lassign [$inst getLocation] x y
    set leaf [leaf_of $inst]
    if {$leaf ne $previous_leaf} {
      incr changes
    }
    incr length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
    set previous_x $x
    set previous_y $y
    set previous_leaf $leaf
  }
  return [list $changes $length]
}

# nearest flop of a list to a point
proc nearest_flop {flops x y} {
  set best ""
  foreach inst $flops {
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# The flops between the ends are grouped by leaf. The group of the first flop's leaf comes first and
# the group of the last flop's leaf last, and in between the next group is the one that holds the flop
# nearest to the end of the path so far. Each group is walked nearest flop first.
proc leaf_order {flops} {
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set groups {}
  foreach inst [lrange $flops 1 end-1] {
    dict lappend groups [leaf_of $inst] $inst
  }
  set start_leaf [leaf_of $first]
  set end_leaf [leaf_of $last]
  set order [list $first]
  lassign [$first getLocation] x y
  while {[dict size $groups] > 0} {
    if {[dict exists $groups $start_leaf]} {
      set leaf $start_leaf
    } else {
      set candidates [dict keys $groups]
      if {[llength $candidates] > 1} {
        set candidates [lsearch -all -inline -not -exact $candidates $end_leaf]
      }
      set leaf ""
      foreach candidate $candidates {
        set distance [lindex [nearest_flop [dict get $groups $candidate] $x $y] 1]
        if {$leaf eq "" || $distance < $leaf_distance} {
          set leaf $candidate
          set leaf_distance $distance
        }
      }
    }
    set members [dict get $groups $leaf]
    dict unset groups $leaf
    while {[llength $members] > 0} {
      set inst [lindex [nearest_flop $members $x $y] 0]
      lappend order $inst
      set members [lsearch -all -inline -not -exact $members $inst]
      lassign [$inst getLocation] x y
    }
  }
  lappend order $last
  return $order
}

# chains as stitched
set scan_in_ports [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] { $bterm getName }] {^scan_in\[\d+\]$}]]
if {$scan_in_ports != $chain_count} {
  error "restitch: $scan_in_ports scan_in ports for $chain_count chains"
}
set chain_flops {}
set chain_hops {}
set chain_of {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_chain $chain] flops hops
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $chain_of $name]} {
      error "restitch: $name is on chains [dict get $chain_of $name] and $chain"
    }
    dict set chain_of $name $chain
  }
  dict set chain_flops $chain $flops
  dict set chain_hops $chain $hops
}
set unchained 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* $name] && ![dict exists $chain_of $name]} {
    incr unchained
  }
}

# new order and reconnection; a scan input moves only where its predecessor changes, and the buffers
# that fed it alone are removed with their nets
set dbu [$block getDbUnitsPerMicron]
set report [open $restitch_report w]
set columns "%-5s %-10s %6s %6s %14s %13s %17s %16s %6s %8s"
puts $report [format $columns chain clock flops leaves changes_before changes_after length_before_um length_after_um \
  moved removed]
set columns "%-5s %-10s %6s %6s %14s %13s %17.0f %16.0f %6s %8s"
set chain_order {}
set totals {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [dict get $chain_flops $chain]
  set hops [dict get $chain_hops $chain]
  set order [leaf_order $flops]
  if {[lsort [lmap inst $order { $inst getName }]] ne [lsort [lmap inst $flops { $inst getName }]]} {
    error "restitch: the new order of chain $chain holds other flops"
  }
  dict set chain_order $chain $order

  set old_predecessor {}
  set old_hop {}
  foreach inst [lrange $flops 1 end] predecessor [lrange $flops 0 end-1] hop [lrange $hops 1 end] {
    dict set old_predecessor $inst $predecessor
    dict set old_hop $inst $hop
  }
  set moved 0
  set removed 0
  foreach inst [lrange $order 1 end] predecessor [lrange $order 0 end-1] {
    if {[dict get $old_predecessor $inst] eq $predecessor} continue
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect [[$predecessor findITerm QN] getNet]
    incr moved
    foreach item [lreverse [dict get $old_hop $inst]] {
      lassign $item buffer scan_only
      set output [[$buffer findITerm Y] getNet]
      if {!$scan_only || [llength [$output getBTerms]] > 0} continue
      if {[llength [lsearch -all -inline -not -exact [$output getITerms] [$buffer findITerm Y]]] > 0} continue
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
  }

  set clock [expr {$chain < $scan_chains_core ? "core_clk" : "fabric_clk"}]
  set leaves [llength [lsort -unique [lmap inst $flops { leaf_of $inst }]]]
  lassign [chain_figures $flops] changes_before length_before
  lassign [chain_figures $order] changes_after length_after
  set figures [list [llength $flops] $changes_before $changes_after $length_before $length_after $moved $removed]
  foreach key {flops changes_before changes_after length_before length_after moved removed} value $figures {
    dict incr totals $key $value
  }
  set before_um [expr {double($length_before) / $dbu}]
  set after_um [expr {double($length_after) / $dbu}]
  puts [format "restitch chain %d on %s: %d flops on %d leaves, leaf changes %d before and %d after,\
    hops %.0f um before and %.0f um after, %d scan inputs moved, %d buffers removed" $chain $clock [llength $flops] \
    $leaves $changes_before $changes_after $before_um $after_um $moved $removed]
  puts $report [format $columns $chain $clock [llength $flops] $leaves $changes_before $changes_after $before_um \
    $after_um $moved $removed]
}
dict with totals {
  puts $report [format $columns all "" $flops "" $changes_before $changes_after [expr {double($length_before) / $dbu}] \
    [expr {double($length_after) / $dbu}] $moved $removed]
}
puts $report "scan flops on no chain: $unchained"
close $report

# the chains traced again have to be the new orders, with the same ends and lengths
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set traced [lmap inst [lindex [trace_chain $chain] 0] { $inst getName }]
  set planned [lmap inst [dict get $chain_order $chain] { $inst getName }]
  if {[llength $traced] != [llength [dict get $chain_flops $chain]]} {
    error "restitch: chain $chain has [llength $traced] flops, [llength [dict get $chain_flops $chain]] before"
  }
  if {$traced ne $planned} {
    error "restitch: chain $chain does not trace in its new order"
  }
}
puts "restitch: $chain_count chains traced again in their new order"
