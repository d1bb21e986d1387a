# threshold-voltage plan, sourced by the scan step when the settings give vt_fast_units: every cell of
# those units, registers included, takes its LVT twin; the rest keeps what synthesis mapped.
# A register belongs to the first pattern that its name matches; a gate belongs to the unit of the
# registers that most of its outputs' loads lead to, found backwards from the registers level by level.
proc fast_owners {block patterns} {
  set owner {}
  set frontier {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set unit rest
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set unit $pattern
        break
      }
    }
    dict set owner $name $unit
    lappend frontier $inst
  }
  while {[llength $frontier] > 0} {
    set votes {}
    foreach inst $frontier {
      set unit [dict get $owner [$inst getName]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE CLK}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set source [$driver getInst]
          set name [$source getName]
          if {[dict exists $owner $name] || [[$source getMaster] isBlock]} continue
          dict set votes $name $unit [expr {[dict exists $votes $name $unit] ? [dict get $votes $name $unit] + 1 : 1}]
        }
      }
    }
    set frontier {}
    foreach name [lsort [dict keys $votes]] {
      set counts [dict get $votes $name]
      dict set owner $name [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $counts]] 0]
      lappend frontier [$block findInst $name]
    }
  }
  return $owner
}

set vt_counts {}
set owners [fast_owners $block $vt_fast_units]
dict for {name unit} $owners {
  set inst [$block findInst $name]
  set master_name [[$inst getMaster] getName]
  if {$unit eq "rest" || ![regsub {_ASAP7_75t_R$} $master_name {_ASAP7_75t_L} twin_name]} {
    dict incr vt_counts "$unit kept"
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no LVT twin $twin_name of $name"
  }
  $inst swapMaster $twin
  dict incr vt_counts "$unit to LVT"
}
set report [open $build/scan/thresholds.rpt w]
foreach key [lsort [dict keys $vt_counts]] {
  puts $report "$key [dict get $vt_counts $key]"
}
close $report
puts "thresholds: [join [lmap key [lsort [dict keys $vt_counts]] { format "%s %d" $key [dict get $vt_counts $key] }] {, }]"
