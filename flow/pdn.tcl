source flow/settings.tcl
source flow/platform.tcl
set_thread_count $threads
set build $::env(BUILD_DIR)

read_db $build/floorplan/floorplan.odb

add_global_connection -net $supply_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power $supply_net -ground $ground_net

# rails on M1 and M2, sparse straps on M5 to M7 shared with signals, and an M8 and M9 mesh
# that carries power only; the block's supply pins are its M9 straps
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $strap_pitch_m7 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_width -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_width -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default V6 arrays stand 34 nm apart, under the deck's 45 nm spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# default V8 arrays break the deck's spacing as well
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# M5 straps cross the SRAMs' M4 supply pins; the grid's halo stays inside the rows' keep-out, so that
# the rails beside a macro keep their vias up to the core straps
set sram_grid_halo [expr {$macro_halo / 2}]
define_pdn_grid -name sram -voltage_domains Core -macro -cells {fakeram_256x64 fakeram7_128x64} \
  -halo [list $sram_grid_halo $sram_grid_halo $sram_grid_halo $sram_grid_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_strap_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

check_power_grid -net $supply_net
check_power_grid -net $ground_net

write_db $build/pdn/pdn.odb
write_def $build/pdn/pdn.def
