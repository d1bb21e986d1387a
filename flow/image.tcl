source flow/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(IMAGE_DEF)

# the die and a border of 1% of its width, 900 pixels across like the placed pictures
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set border [expr {0.01 * [$die dx] / $dbu}]
set area [list \
  [expr {[$die xMin] / double($dbu) - $border}] [expr {[$die yMin] / double($dbu) - $border}] \
  [expr {[$die xMax] / double($dbu) + $border}] [expr {[$die yMax] / double($dbu) + $border}]]

# signal wires in the default colour of each layer, with supply nets and instance names hidden
save_image -area $area -width 900 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE_FILE)
