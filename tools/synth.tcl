set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# slow corner, the level's thresholds (all three unless it names fewer); the macros come last because
# the first file sets the units
set thresholds [expr {[info exists ::env(SYNTH_THRESHOLDS)] && $::env(SYNTH_THRESHOLDS) ne "" ? $::env(SYNTH_THRESHOLDS) : {R L SL}}]
foreach vt $thresholds {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef

# registers only as DFFHQN, whose SDFH twin the scan step swaps in; small cells crowd the routing
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# registers as written, stored uninverted, so that sign-off and equivalence can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# synchronizers stay modules, so that scan can leave them off the chains, and so do the clock gate
# wrappers, whose gates stay even where always open
set_keep_hierarchy -ports {*}$::env(SYNTH_KEEP_MODULES)

read_rtl -top $::env(TOP) -parameter NUM_MULT=$::env(NUM_MULT) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# inner stages guide the equivalence check and leave the netlist as it is
synthesize -effort medium -stages $out/stages
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/$::env(TOP).v
