source flow/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(IMAGE_DEF)

# the corner of the change with the wiring of the nets that it connects alone
set file [open $::env(FRAME_DIR)/nets_changed.txt]
set changed [split [string trim [read $file]] \n]
close $file
foreach net [[ord::get_db_block] getNets] {
  if {[$net getName] ni $changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
save_image -area $::env(IMAGE_AREA) -resolution 0.02 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
