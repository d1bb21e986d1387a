source flow/settings.tcl
set timing_corners $late_corners
source flow/platform.tcl
set_thread_count $threads
set build $::env(BUILD_DIR)

read_db $build/place/placed.odb
define_mode_scenes $modes
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
source $platform/setRC.tcl
# the trunk runs on the upper layers, so the tree is planned with their resistance
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]
source flow/hold.tcl

# The fences served the global placement. The tree's buffers join no fence, so legalization would
# push every one that stands in a fence out of it, far from its registers (runs/, record 007); from
# here on detailed placement alone keeps the units in place.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Clock gates in the fast flavor and a stronger size, each moved to the middle of the registers that
# it clocks: the trunk then carries the clock to the unit on large buffers and each gated tree stays
# small, which shortens the insertion delay.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst swapMaster [$db findMaster $clock_gate_cell]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
detailed_placement

# The tree builder would put the SRAMs on a tree of their own, clocked well ahead of the registers.
# Their clock pins leave the tree while it is built and are hung on the register tree afterwards. An
# SRAM whose clock gate clocks nothing else stays on its gate, which the tree balances.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {[$net getITermCount] <= 2} continue
  dict set sram_clocks $pin $net
  $pin disconnect
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net ahead of the leaf of its
# clock's tree nearest to it. It then sits as deep in the tree as the registers, and no leaf takes
# the SRAM's pin and wire on top of its registers. Where the SRAM buffers already placed count as
# leaves, a row of SRAMs hangs on one feed net; sram_clock_register_leaves takes register leaves alone.
# sram_clock_buffer, where set, replaces the leaf's size for every SRAM buffer, and sram_feed_buffer
# is the least size of a feed's driver.
proc leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend leaves {*}[leaf_nets [$output getNet]]
        }
      }
    } else {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set sram_index 0
dict for {pin root} $sram_clocks {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach leaf [leaf_nets $root] {
    if {[info exists sram_clock_register_leaves] && $sram_clock_register_leaves && [string match clknet_sram_* [$leaf getName]]} continue
    lassign [[driver_of $leaf] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set leaf_buffer [driver_of $nearest]
  set feed [[$leaf_buffer findITerm A] getNet]
  set sram_master [expr {[info exists sram_clock_buffer] ? [$db findMaster $sram_clock_buffer] : [$leaf_buffer getMaster]}]
  set buffer [odb::dbInst_create $block $sram_master clkbuf_sram_$sram_index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts "clock of [[$pin getInst] getName] from [$feed getName], ahead of [$nearest getName]"
  incr sram_index
  # the feed's driver was sized for its leaves alone; with SRAM buffers on it, it can take a stronger size
  if {[info exists sram_feed_buffer]} {
    set feed_driver [driver_of $feed]
    set stronger [$db findMaster $sram_feed_buffer]
    if {$feed_driver ne "" && [[$feed_driver getMaster] getWidth] < [$stronger getWidth]} {
      puts "feed [$feed getName]: [$feed_driver getName] from [[$feed_driver getMaster] getName] to $sram_feed_buffer"
      $feed_driver swapMaster $stronger
    }
  }
}
global_connect
detailed_placement

# scan hops along the clock leaves, where the level asks for it
if {[info exists scan_restitch] && $scan_restitch} {
  source flow/restitch.tcl
}

# budgets follow the tree
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement

# setup and hold in both modes at both corners, then legal places for the new cells
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold cts
if {[info exists recover_setup_floor]} {
  source flow/recover.tcl
}
global_connect
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_clock_skew > $build/cts/skew.rpt
report_worst_slack -max > $build/cts/slack.rpt
report_tns -max >> $build/cts/slack.rpt
report_worst_slack -min >> $build/cts/slack.rpt
report_tns -min >> $build/cts/slack.rpt
report_design_area >> $build/cts/slack.rpt
set paths $build/cts/paths.rpt
file delete $paths
foreach mode $modes {
  foreach corner [dict keys $timing_corners] {
    report_checks -scenes ${mode}_$corner -path_delay max -group_path_count 3 -format full_clock_expanded >> $paths
    report_checks -scenes ${mode}_$corner -path_delay min -group_path_count 3 -format full_clock_expanded >> $paths
  }
}

write_db $build/cts/cts.odb
write_def $build/cts/cts.def
