kind = "block"
kit = "asap7"
# 1.0 GHz speed grade of the four-multiplier derivative with the FRAME change, in its outline
# and pins; the ceiling on synthesized cells is twice the estimate of about 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_128x64 = 1.2

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.066]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.066]

[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = ["inv_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_link_read_cycles"
max = 6

[[goal]]
figure = "bench_pivot_loop_cycles"
max = 17

[[goal]]
figure = "bench_multipliers"
min = 4
max = 4

# the planned throughput: about 2,500 core cycles a site
[[goal]]
figure = "bench_cycles_per_site"
max = 2500

# the grade's point: at most 2,500 ns a site at 1.000 ns
[[goal]]
figure = "site_time_ns"
value = "bench_cycles_per_site * period_ns"
max = 2500

[[goal]]
figure = "site_multiplier_cycles"
value = "bench_cycles_per_site * bench_multipliers"
max = 10200

# the derivative's fixed outline, 281.124 x 178.200 um: 52% starting utilization at 1.6:1
[[goal]]
figure = "die_area_um2"
max = 50096.3
