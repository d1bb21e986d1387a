source flow/settings.tcl
source flow/platform.tcl
set_thread_count $threads
set build $::env(BUILD_DIR)

read_db $build/pdn/pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# synchronizer instances, from the modules that synthesis kept
set netlist [open $build/synth/$top.v]
set text [read $netlist]
close $netlist
set skip_prefixes {}
set first_stage_prefixes {}
foreach {line module name} [regexp -all -inline -line {^\s*(\S+)\s+\\?(\S+)\s*\($} $text] {
  # a kept module with parameters is written as a variant, such as nunki_sync__53134dfe
  regsub {(\$|__).*$} $module {} module
  if {$module in $scan_skip_modules} {
    lappend skip_prefixes "$name/"
  } elseif {$module in $scan_first_stage_modules} {
    lappend first_stage_prefixes "$name/"
  }
}

proc has_prefix {name prefixes} {
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} {
      return $prefix
    }
  }
  return ""
}

# the first stage of a synchronizer is the flop whose data cone inside its instance holds no other flop
proc first_stage {inst prefix} {
  set frontier [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[string first $prefix [$driver getName]] != 0} continue
      if {[regexp {^(DFF|SDF)} [[$driver getMaster] getName]]} {
        return 0
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend frontier [$input getNet]
        }
      }
    }
  }
  return 1
}

# swap every flop for its scan twin, but the reset synchronizers and the first synchronizer stages
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "the netlist has no scan_en net"
}
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
  set name [$inst getName]
  if {[has_prefix $name $skip_prefixes] ne ""} {
    lappend kept $name
    continue
  }
  set prefix [has_prefix $name $first_stage_prefixes]
  if {$prefix ne "" && [first_stage $inst $prefix]} {
    lappend kept $name
    continue
  }
  # the twin has two more pins, so the flop is made anew under its own name
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
if {[info exists vt_fast_units]} {
  source flow/thresholds.tcl
}
global_connect

set report [open $build/scan/scan.rpt w]
puts $report "swapped $swapped"
foreach name [lsort $kept] {
  puts $report "kept $name"
}
close $report
puts "scan: $swapped flops swapped, [llength $kept] kept off the chains"

write_db $build/scan/scan.odb
write_def $build/scan/scan.def
