# lengths in um

# every stage
set top nunki_clv
set threads 8
set platform /opt/orfs/flow/platforms/asap7
set site asap7sc7p5t
set supply_net VDD
set ground_net VSS
set signal_layers M2-M7
set clock_layers M4-M7
set power_only_layers {M8 M9}

# floorplan; the outline was fixed at RTL freeze from the starting utilization and aspect
set die_size {274.590 173.880}
set utilization 0.52
set aspect 1.6
set core_margin 2.16
set corner_width 36.0
set macro_channel 12.0
set macro_back_gap 0.0
set macro_halo 2.0
set buffer_places {
  u_field_buf 0.68
  u_block_buf 0.79
  u_out_buf 0.90
}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_pitch 0.192
set pin_size {0.084 0.024}
set clock_pin_gap 0.768
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set rail_pitch 0.54
set strap_pitch_m5 5.4
set strap_pitch_m6 10.8
set strap_pitch_m7 21.6
set mesh_pitch 21.6
set mesh_width 1.6
set sram_strap_pitch 2.16

# scan
set scan_chains_core 8
set scan_chains_fabric 1
set scan_skip_modules {nunki_reset_sync}
set scan_first_stage_modules {nunki_sync}

# placement; small cells crowd the routing, and registers keep the kinds that scan gave them
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set place_density 0.62
set case_ports {test_mode scan_en}
set port_buffer BUFx4_ASAP7_75t_R
set place_seed 1

# spare cells: a group at each point of the grid, each cell within the reach of its point
set spare_columns 11
set spare_band_rows 4
set spare_reach_um 6.0
set spare_flavor R
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_mix {INVx2 2 BUFx2 1 BUFx4 1 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 XOR2x1 1 AO22x1 1 SDFHx1 2}
set loader_height 26.0
set assembler_offset -20.0
set factor_reach 26.0

# clock tree and later stages; times in ps
set late_corners {slow SS fast FF}
set modes {func shift}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_gate_cell ICGx4_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 40
set setup_margin 0
set hold_margin 10
set eco_hold_target 8

# routing; the lower layers carry the pin access, so global routing leaves more of them free
set layer_adjustments {M2 0.5 M3 0.4 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set route_seed 0
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules $platform/rcx_patterns.rules

# a derivative level's settings follow and replace some of these
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}
