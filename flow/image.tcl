source flow/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(IMAGE_DEF)

# the placed picture shows cells alone, the routed one its signal wires too
set show_signals [expr {[info exists ::env(IMAGE_SIGNALS)] && $::env(IMAGE_SIGNALS)}]
save_image -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal [expr {$show_signals ? "true" : "false"}]] \
  $::env(IMAGE_FILE)
