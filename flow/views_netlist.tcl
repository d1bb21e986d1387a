source flow/settings.tcl
set_thread_count $::env(VIEWS_THREADS)
source flow/platform.tcl
set views $::env(VIEWS_DIR)

read_db $::env(VIEWS_DB)

# the routed netlist as signed off, and a copy with the supply connections for the top's LVS;
# both keep the fill and tap cells
write_verilog $views/$top.v
write_verilog -include_pwr_gnd $views/${top}_pwr.v
