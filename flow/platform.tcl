set platform_lef $platform/lef
set platform_lib $platform/lib/NLDM

read_lef $platform_lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_lef/fakeram_256x64.lef
read_lef $platform_lef/fakeram7_128x64.lef

# the SRAMs have a single view, which serves every corner
proc read_libraries {process} {
  set files {}
  foreach vt {R L SL} {
    lappend files $::platform_lib/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
    lappend files $::platform_lib/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
    lappend files $::platform_lib/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
    lappend files $::platform_lib/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
    lappend files $::platform_lib/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  foreach file $files {
    read_liberty $file
  }
  lappend files $::platform_lib/fakeram_256x64.lib $::platform_lib/fakeram7_128x64.lib
  return $files
}

# the slow corner alone up to placement; from the clock tree on, a stage names its corners
set library_files {}
if {[info exists timing_corners]} {
  foreach process [lsort -unique [dict values $timing_corners]] {
    dict set library_files $process [read_libraries $process]
  }
} else {
  dict set library_files SS [read_libraries SS]
}
read_liberty $platform_lib/fakeram_256x64.lib
read_liberty $platform_lib/fakeram7_128x64.lib

# one scene for each mode at each corner, named MODE_CORNER; the first mode is then the mode of commands
proc define_mode_scenes {modes} {
  foreach mode $modes {
    set_mode $mode
  }
  foreach mode $modes {
    dict for {corner process} $::timing_corners {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $::library_files $process]
    }
  }
  set_mode [lindex $modes 0]
}
