# ps and fF, the units of the ASAP7 libraries

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period 2222 [get_ports fabric_clk]
set_clock_uncertainty -setup 66 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan and the reset bypass are off in functional mode
set_case_analysis 0 [get_ports test_mode]
# scan shift is off, and the clock gates follow their functional enables
set_case_analysis 0 [get_ports scan_en]

# variation; the SRAMs have a typical view only, so they get twice the margin
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# link stream, west edge
set link_in [get_ports {link_tdata[*] link_tvalid link_tlast link_tuser}]
set_input_delay {*}$core_outside -max 610 $link_in
set_input_delay {*}$core_outside -min 0 $link_in
set_output_delay {*}$core_outside -max 610 [get_ports link_tready]
set_output_delay {*}$core_outside -min 0 [get_ports link_tready]

# inverse stream, east edge
set inv_out [get_ports {inv_tdata[*] inv_tvalid inv_tlast}]
set_input_delay {*}$core_outside -max 445 [get_ports inv_tready]
set_input_delay {*}$core_outside -min 0 [get_ports inv_tready]
set_output_delay {*}$core_outside -max 445 $inv_out
set_output_delay {*}$core_outside -min 0 $inv_out

# AHB-Lite, fabric clock
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 1000 $ahb_in
set_input_delay {*}$fabric_outside -min 0 $ahb_in
set_output_delay {*}$fabric_outside -max 1000 $ahb_out
set_output_delay {*}$fabric_outside -min 0 $ahb_out

# scan chains 0 to 7 on the core clock, chain 8 on the fabric clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 300 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 300 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 666.6 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_outside -max 666.6 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[8]}]

# test controls, timed on the core clock that most of their loads share
set test_in [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -max 300 $test_in
set_input_delay {*}$core_outside -min 0 $test_in

# resets
set_input_delay {*}$core_outside -max 300 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside -max 666.6 [get_ports fabric_rst_n]
set_input_delay {*}$fabric_outside -min 0 [get_ports fabric_rst_n]

# a reset pin changes at any time and only feeds its two-stage synchronizer,
# so its path is bounded to one period of its clock and carries no hold check
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n]
# no hold check on the asynchronous core reset (see the bound above)
set_false_path -hold -from [get_ports core_rst_n]
# fabric reset: bounded like the core reset
set_max_delay -ignore_clock_latency 2222 -from [get_ports fabric_rst_n]
# no hold check on the asynchronous fabric reset (see the bound above)
set_false_path -hold -from [get_ports fabric_rst_n]

# crossings between core_clk and fabric_clk
# every crossing is a two-stage synchronizer or a word held stable by a
# four-phase handshake; one core period bounds the skew among its bits
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# the same bound from the fabric side
set_max_delay -ignore_clock_latency 1000 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# the clocks are asynchronous, so hold between them is meaningless
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# hold from fabric to core, as above
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
