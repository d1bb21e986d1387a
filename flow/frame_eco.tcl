source flow/settings.tcl
source flow/platform.tcl
set work $::env(FRAME_DIR)

read_def $::env(BASE_DEF)
set block [ord::get_db_block]

# lookups
proc plain {name} {
  return [string map [list "\\" ""] $name]
}

# registers by their RTL names; synthesis appends a dollar sign and the kind of flop
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    set name [plain [$inst getName]]
    set end [string first "\$" $name]
    dict set registers [expr {$end > 0 ? [string range $name 0 [expr {$end - 1}]] : $name}] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name"
  }
  return [dict get $::registers $name]
}

proc inverted_output {name} {
  return [[[register $name] findITerm QN] getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc location {iterm} {
  return [[$iterm getInst] getLocation]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# logic values of nets from the cells' Liberty functions; leaves are the nets in the dict
proc output_function {master pin} {
  set key $master/$pin
  if {![info exists ::functions($key)]} {
    set function [get_property [lindex [get_lib_pins */$key] 0] function]
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$inputs(&)} function
    set ::functions($key) [string map {* && + ||} $function]
  }
  return $::functions($key)
}

proc net_value {net leaves} {
  set name [$net getName]
  if {[dict exists $leaves $name]} {
    return [dict get $leaves $name]
  }
  set output [driver $net]
  if {$output eq "" || [[[$output getInst] getMaster] isSequential]} {
    error "net $name depends on more than the leaves given"
  }
  set inst [$output getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set inputs([[$iterm getMTerm] getName]) [net_value [$iterm getNet] $leaves]
    }
  }
  return [expr [output_function [[$inst getMaster] getName] [[$output getMTerm] getName]]]
}

# nets that carry a function of some leaf nets, found forward through up to four gates
proc nets_with_function {leaf_nets depth expected} {
  set reached [dict create]
  set front $leaf_nets
  for {set level 0} {$level <= $depth} {incr level} {
    set next {}
    foreach net $front {
      if {[dict exists $reached [$net getName]]} continue
      dict set reached [$net getName] $net
      foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  set count [llength $leaf_nets]
  set found {}
  dict for {name net} $reached {
    if {[driver $net] eq ""} continue
    set matches 1
    for {set code 0} {$code < (1 << $count)} {incr code} {
      set leaves [dict create]
      set values {}
      for {set bit 0} {$bit < $count} {incr bit} {
        set value [expr {($code >> $bit) & 1}]
        dict set leaves [[lindex $leaf_nets $bit] getName] $value
        lappend values $value
      }
      if {[catch {net_value $net $leaves} value] || $value != [apply $expected {*}$values]} {
        set matches 0
        break
      }
    }
    if {$matches} {
      lappend found $net
    }
  }
  return $found
}

# the one of several nets of equal function whose nearest pin is closest to a point; nets driven
# inside a synchronizer, whose cells keep their module's name after a slash, stay as they are
proc nearest_net {nets point} {
  set best ""
  foreach net $nets {
    set output [driver $net]
    if {$output ne "" && [string match */* [[$output getInst] getName]]} continue
    foreach iterm [$net getITerms] {
      set gap [distance [location $iterm] $point]
      if {$best eq "" || $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
  }
  if {$best eq ""} {
    error "no net to choose from"
  }
  return $best
}

# the clock port that a clock pin's tree starts from
proc clock_root {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set output [driver $net]
    if {$output eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set next ""
    foreach iterm [[$output getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} {
      error "no clock input on [[$output getInst] getName]"
    }
    set net $next
  }
}

# nets that the change connects to; the copies of the flops hold Q inverted
set centre_x 0
set centre_y 0
set count 0
dict for {name inst} $registers {
  if {[string match u_regs.* $name]} {
    lassign [$inst getLocation] x y
    incr centre_x $x
    incr centre_y $y
    incr count
  }
}
set regs_centre [list [expr {$centre_x / $count}] [expr {$centre_y / $count}]]
puts "u_regs: $count registers about [expr {[lindex $regs_centre 0] / 1000.0}] [expr {[lindex $regs_centre 1] / 1000.0}] um"

# status copy's frame bit, bit 2 of the fabric copy
set frame_copy_n [inverted_output u_cdc.status_fabric\[2\]]
set frame_nets [nets_with_function [list $frame_copy_n] 2 {{frame_n} {expr {!$frame_n}}}]

# START pending, from the request, the synchronized acknowledge and the wait count
set pending_leaves [lmap name {u_cdc.start_req u_cdc.u_start_ack_sync/q u_cdc.start_wait[0] u_cdc.start_wait[1]} {
  inverted_output $name
}]
set not_pending_nets [nets_with_function $pending_leaves 2 {{a b c d} {expr {$a && $b && $c && $d}}}]

# ERROR write strobe: a write in the data phase to index 3
set strobe_leaves [lmap name {u_regs.data_valid u_regs.data_write u_regs.data_index[0] u_regs.data_index[1] u_regs.data_index[2] u_regs.data_index[3]} {
  inverted_output $name
}]
set strobe_nets [nets_with_function $strobe_leaves 4 {{valid write i0 i1 i2 i3} {
  expr {!$valid && !$write && !$i0 && !$i1 && $i2 && $i3}
}}]

# write data bit 0 behind its port buffers
set data_port [$block findNet {ahb_hwdata[0]}]
set data_nets [nets_with_function [list $data_port] 3 {{data} {expr {$data}}}]

# synchronized fabric reset
set reset_n [inverted_output u_cdc.fabric_reset]
set reset_nets [nets_with_function [list $reset_n] 2 {{reset_n} {expr {!$reset_n}}}]

# accepted start: the select of the configuration holding register's load multiplexers, found at
# the root of its buffer tree, since the holding register loads on an accepted start alone
proc buffer_root {net} {
  while {1} {
    set output [driver $net]
    if {$output eq "" || ![string match BUF* [[[$output getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$output getInst] findITerm A] getNet]
  }
}

proc buffer_tree {root} {
  set tree [list $root]
  foreach iterm [loads $root] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend tree {*}[buffer_tree [[$inst findITerm Y] getNet]]
    }
  }
  return $tree
}

set select_roots {}
foreach bit {0 31 47 63 95} {
  set roots {}
  set mux [[[[register u_cdc.cfg_hold\[$bit\]] findITerm D] getNet] getName]
  set output [driver [[[register u_cdc.cfg_hold\[$bit\]] findITerm D] getNet]]
  foreach iterm [[$output getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend roots [[buffer_root [$iterm getNet]] getName]
    }
  }
  lappend select_roots [lsort -unique $roots]
}
set accept_root ""
foreach name [lindex $select_roots 0] {
  set everywhere 1
  foreach roots $select_roots {
    if {$name ni $roots} {
      set everywhere 0
    }
  }
  if {$everywhere} {
    lappend accept_root $name
  }
}

# the select must be an accepted start: a write of 1 to START with every extent byte nonzero and
# neither busy nor pending, tried at that point and with each input flipped alone
proc fanin_leaves {net} {
  set output [driver $net]
  if {$output eq "" || [[[$output getInst] getMaster] isSequential]} {
    return [list $net]
  }
  set leaves {}
  foreach iterm [[$output getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend leaves {*}[fanin_leaves [$iterm getNet]]
    }
  }
  return [lsort -unique $leaves]
}

proc accept_expected {values} {
  set index [expr {[dict get $values u_regs.data_index\[0\]] + 2 * [dict get $values u_regs.data_index\[1\]] \
    + 4 * [dict get $values u_regs.data_index\[2\]] + 8 * [dict get $values u_regs.data_index\[3\]]}]
  set extents_ok 1
  for {set byte 0} {$byte < 4} {incr byte} {
    set any 0
    for {set bit 0} {$bit < 8} {incr bit} {
      set any [expr {$any | [dict get $values u_regs.extents\[[expr {8 * $byte + $bit}]\]]}]
    }
    set extents_ok [expr {$extents_ok & $any}]
  }
  set pending [expr {[dict get $values u_cdc.start_req] | [dict get $values u_cdc.u_start_ack_sync/q] \
    | [dict get $values u_cdc.start_wait\[0\]] | [dict get $values u_cdc.start_wait\[1\]]}]
  return [expr {[dict get $values u_regs.data_valid] & [dict get $values u_regs.data_write] & ($index == 1) \
    & [dict get $values ahb_hwdata\[0\]] & $extents_ok & ![dict get $values u_cdc.status_fabric\[0\]] & !$pending}]
}

# synthesis may give the select in both polarities, a net and its inverted copy, so each shared
# select is tried and the one with the accepted start's function is kept
proc accepted_start_failure {root} {
  set accept_leaves [dict create]
  foreach net [fanin_leaves $root] {
    set output [driver $net]
    if {$output eq ""} {
      set name [[lindex [$net getBTerms] 0] getName]
    } else {
      set name [plain [[$output getInst] getName]]
      set name [string range $name 0 [expr {[string first "\$" $name] - 1}]]
    }
    dict set accept_leaves $name $net
  }
  set accept_point [dict create]
  dict for {name net} $accept_leaves {
    dict set accept_point $name 0
  }
  foreach name {u_regs.data_valid u_regs.data_write u_regs.data_index[0] ahb_hwdata[0] u_regs.extents[0] u_regs.extents[8] \
      u_regs.extents[16] u_regs.extents[24]} {
    if {![dict exists $accept_point $name]} {
      return "the accepted start does not depend on $name"
    }
    dict set accept_point $name 1
  }
  set accept_inputs [list u_regs.data_valid u_regs.data_write ahb_hwdata\[0\] u_cdc.status_fabric\[0\] \
    u_cdc.start_req u_cdc.u_start_ack_sync/q u_cdc.start_wait\[0\] u_cdc.start_wait\[1\]]
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend accept_inputs u_regs.data_index\[$bit\]
  }
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend accept_inputs u_regs.extents\[$bit\]
  }
  if {[lsort [dict keys $accept_point]] ne [lsort $accept_inputs]} {
    return "it depends on [lsort [dict keys $accept_point]]"
  }
  set trials [list $accept_point]
  dict for {name value} $accept_point {
    lappend trials [dict replace $accept_point $name [expr {!$value}]]
  }
  foreach trial $trials {
    set leaves [dict create]
    dict for {name value} $trial {
      # a register's leaf is its inverted output, a port's the port itself
      set net [dict get $accept_leaves $name]
      dict set leaves [$net getName] [expr {[llength [$net getBTerms]] ? $value : !$value}]
    }
    if {[net_value $root $leaves] != [accept_expected $trial]} {
      return "it is not the accepted start"
    }
  }
  return ""
}

set shared_selects $accept_root
set accept_root {}
foreach name $shared_selects {
  set failure [accepted_start_failure [$block findNet $name]]
  if {$failure eq ""} {
    lappend accept_root $name
  } else {
    puts "select $name: $failure"
  }
}
if {[llength $accept_root] != 1} {
  error "[llength $accept_root] of the select nets that the holding register's multiplexers share carry the accepted start: $shared_selects"
}
set accept_root [$block findNet $accept_root]
set accept_nets [buffer_tree $accept_root]

foreach {what nets} [list "frame bit" $frame_nets "START pending low" $not_pending_nets "ERROR write strobe" $strobe_nets \
    "write data bit 0" $data_nets "fabric reset" $reset_nets "accepted start" $accept_nets] {
  if {[llength $nets] == 0} {
    error "no net carries the $what"
  }
  puts "$what: [lmap net $nets {$net getName}]"
}

# the read multiplexer takes the frame bit inverted, at ERROR bit 0; its other loads are the
# inverter to the true bit and a scan input
set mux_pins {}
foreach iterm [loads $frame_copy_n] {
  if {[[$iterm getMTerm] getName] eq "SI"} continue
  set output [[$iterm getInst] findITerm Y]
  if {$output ne "NULL" && [lsearch $frame_nets [$output getNet]] >= 0} continue
  lappend mux_pins $iterm
}
set mux_cells [lsort -unique [lmap iterm $mux_pins {[$iterm getInst] getName}]]
if {[llength $mux_cells] != 1} {
  error "the inverted frame bit feeds [llength $mux_cells] cells besides its inverter: $mux_cells"
}

# spare groups whose flops hang on the fabric clock tree, nearest to the register block first
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_r[0-9]+c[0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
set fabric_groups {}
dict for {group cells} $groups {
  set flops 0
  set on_fabric 1
  set sum_x 0
  set sum_y 0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    if {[[$inst getMaster] isSequential]} {
      incr flops
      if {[clock_root [[$inst findITerm CLK] getNet]] ne "fabric_clk"} {
        set on_fabric 0
      }
    }
  }
  if {$flops > 0 && $on_fabric} {
    set centre [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
    lappend fabric_groups [list $group [distance $centre $regs_centre] $centre]
  }
}
if {[llength $fabric_groups] == 0} {
  error "no spare group on the fabric clock"
}

# of the groups near the register block, the one with the least new wire: the sum of its distances
# to the nearest pin of each net that it connects and to the read multiplexer
set mux_location [[lindex $mux_pins 0] getInst]
set mux_location [$mux_location getLocation]
set ranked {}
foreach entry $fabric_groups {
  lassign $entry group from_regs centre
  if {$from_regs > 2 * [lindex [lsort -integer -index 1 $fabric_groups] 0 1]} continue
  set wire [distance $centre $mux_location]
  foreach nets [list $frame_nets $not_pending_nets $strobe_nets $data_nets $reset_nets $accept_nets] {
    set net [nearest_net $nets $centre]
    set gap ""
    foreach iterm [$net getITerms] {
      set here [distance [location $iterm] $centre]
      if {$gap eq "" || $here < $gap} {
        set gap $here
      }
    }
    incr wire $gap
  }
  lappend ranked [list $group $from_regs $centre $wire]
  puts "fabric clock spare group $group, [expr {$from_regs / 1000.0}] um from u_regs, [expr {$wire / 1000.0}] um to its nets"
}
set fabric_groups [lsort -integer -index 3 $ranked]
set group_centre [lindex $fabric_groups 0 2]

proc take_spare {master function} {
  foreach entry $::fabric_groups {
    foreach inst [dict get $::groups [lindex $entry 0]] {
      if {[[$inst getMaster] getName] eq $master && [$inst getName] ni $::used} {
        lappend ::used [$inst getName]
        lappend ::used_list "[$inst getName] $function"
        return $inst
      }
    }
  }
  error "no spare $master left on the fabric clock"
}

# the nets of equal function nearest to the group
set frame [nearest_net $frame_nets $group_centre]
set not_pending [nearest_net $not_pending_nets $group_centre]
set strobe [nearest_net $strobe_nets $group_centre]
set data [nearest_net $data_nets $group_centre]
set reset [nearest_net $reset_nets $group_centre]
set accept [nearest_net $accept_nets $group_centre]

# the flag and its cells; the flops hold their values true and give them inverted
set used {}
set used_list {}
set changed [dict create]
set new_nets {}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists"
  }
  lappend ::new_nets $name
  return [odb::dbNet_create $::block $name]
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {![string match spare_*_low_* [$old getName]]} {
      error "[pin_name $iterm] is on [$old getName], not on a tie net"
    }
    dict lappend ::changed lose [list [$old getName] [$inst getName] $pin]
    $iterm disconnect
  }
  $iterm connect $net
  if {[$net getName] ni $::new_nets} {
    dict lappend ::changed gain [list [$net getName] [$inst getName] $pin]
  }
}

set qualified_n [new_net frame_qualified_n]
set qualified [new_net frame_qualified]
set qualified_last_n [new_net frame_qualified_last_n]
set clear [new_net frame_clear]
set flag_n [new_net frame_flag_n]
set hold [new_net frame_hold]
set next_n [new_net frame_next_n]
set next [new_net frame_next]

set cell [take_spare NAND2x1_ASAP7_75t_R "qualified frame bit, inverted: NAND of the frame bit and START pending low"]
attach $cell A $frame
attach $cell B $not_pending
attach $cell Y $qualified_n

set cell [take_spare INVx2_ASAP7_75t_R "qualified frame bit"]
attach $cell A $qualified_n
attach $cell Y $qualified

set cell [take_spare SDFHx1_ASAP7_75t_R "qualified frame bit one cycle late (frame_qualified_last)"]
attach $cell D $qualified
attach $cell QN $qualified_last_n

set cell [take_spare AO22x1_ASAP7_75t_R "clear: ERROR write strobe with write data bit 0, or accepted start"]
attach $cell A1 $strobe
attach $cell A2 $data
attach $cell B1 $accept
attach $cell B2 $accept
attach $cell Y $clear

set cell [take_spare NOR2x1_ASAP7_75t_R "flag held: set and not cleared"]
attach $cell A $flag_n
attach $cell B $clear
attach $cell Y $hold

set cell [take_spare AOI22x1_ASAP7_75t_R "next flag, inverted: rise of the qualified bit or flag held"]
attach $cell A1 $qualified
attach $cell A2 $qualified_last_n
attach $cell B1 $hold
attach $cell B2 $hold
attach $cell Y $next_n

set cell [take_spare NOR2x1_ASAP7_75t_R "next flag, low in the fabric reset"]
attach $cell A $next_n
attach $cell B $reset
attach $cell Y $next

set cell [take_spare SDFHx1_ASAP7_75t_R "FRAME flag (error_frame)"]
attach $cell D $next
attach $cell QN $flag_n

# the read multiplexer's input moves from the frame bit to the flag, both inverted
foreach iterm $mux_pins {
  set pin [[$iterm getMTerm] getName]
  puts "moved: [pin_name $iterm] ([[[$iterm getInst] getMaster] getName]) from [$frame_copy_n getName] to [$flag_n getName]"
  dict lappend changed lose [list [$frame_copy_n getName] [[$iterm getInst] getName] $pin]
  $iterm disconnect
  $iterm connect $flag_n
}

# the list of spares used, the changed connections, and the shapes of the pins that stay on nets
# which lost some
set file [open $work/spares_used.txt w]
foreach line $used_list {
  puts $file $line
}
close $file

set file [open $work/changes.txt w]
foreach name $new_nets {
  puts $file "new $name"
}
foreach entry [dict get $changed gain] {
  puts $file "gain $entry"
}
set losing {}
foreach entry [dict get $changed lose] {
  puts $file "lose $entry"
  lappend losing [lindex $entry 0]
  lassign $entry name inst pin
  foreach shape [[[$block findInst $inst] findITerm $pin] getGeometries] {
    lassign $shape layer box
    if {[$layer getName] in {M1 M2}} {
      puts $file "left $name $inst $pin [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
foreach name [lsort -unique $losing] {
  foreach iterm [[$block findNet $name] getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      if {[$layer getName] in {M1 M2}} {
        puts $file "keep $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
close $file

set gaining [lsort -unique [lmap entry [dict get $changed gain] {lindex $entry 0}]]
puts "spares used: [llength $used]; nets the change connects: [llength $new_nets] new, [llength $gaining] gaining pins, [llength [lsort -unique $losing]] losing pins"
write_def $work/connected.def
