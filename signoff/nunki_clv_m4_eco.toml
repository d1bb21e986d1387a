include = "signoff/nunki_clv_m4_eco.limits.toml"
design = "designs/nunki_clv_m4_eco.json"

[files]
synth = "build/nunki_clv_m4_eco/synth/nunki_clv.v"
def = "build/nunki_clv_m4_eco/final/nunki_clv.def"
gds = "build/nunki_clv_m4_eco/final/nunki_clv.gds"

# the change in metal alone: the final DEF of nunki_clv_m4, whose digest the ECO checks
[frozen]
start = "build/nunki_clv_m4_eco/base/nunki_clv.def"
# The spare cells keep their masters, places and clock pins, so no kept item changes for them, and
# the check fails an except entry that matches no change; none is given.
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change: every cell keeps its master and place, fill included, the pins, outline and clock tree stay as they are, and the masks from V5 up are the derivative's"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the nets that the change connects: eight new nets, six that gain a spare input, the frame bit's
# net that loses the read multiplexer's input, and the spare group's two tie nets
[[goal]]
figure = "nets_rerouted"
max = 17

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into nine chains after global placement"

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_cdc.u_core_reset_sync.meta"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters through its two-stage synchronizer on the ungated core clock"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_cdc.u_fabric_reset_sync.meta"]
modes = ["func"]
reason = "the fabric reset pin is asynchronous and enters through its two-stage synchronizer on the ungated fabric clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so in shift the tester drives each reset as an input timed on its clock"

[[crossing]]
scheme = "reset"
from = ["u_cdc.core_reset", "u_cdc.fabric_reset", "u_cdc.start_half_reset"]
reason = "each domain's synchronized reset is synchronized into the other domain, where it clears only the handshake flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.start_req", "u_cdc.start_ack", "u_cdc.status_req", "u_cdc.status_ack"]
reason = "four-phase request and acknowledge of the start and status crossings, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.cfg_hold"]
to = ["u_cdc.cfg_coeff", "u_cdc.cfg_diag", "u_cdc.cfg_extents"]
reason = "the configuration holding register stays unchanged from the start request until the acknowledge returns, and the core copy loads on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_hold"]
to = ["u_cdc.status_fabric"]
reason = "the status holding register stays unchanged from the status request until the acknowledge returns, and the fabric copy loads on the synchronized request"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test inputs, held by the tester for a whole test and by case analysis in the functional mode"

# structure
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite's HTRANS[0] only tells SEQ from NONSEQ and BUSY from IDLE, and the slave treats both alike"

# equivalence with the RTL
[[retimed]]
registers = ["u_engine.accumulate_part*"]
reason = "with two lanes each lane's part flag is a constant that runs through a four-stage delay line without reset, which the reset flushes in four core cycles; the RTL reader folds the constant through the line while synthesis keeps its registers. The equivalence check of this level (make equivalence-eco), with registers not paired one to one, proves the final netlist with the change equal to the patched RTL. It reads a copy of that netlist in which the two spare flops of the change carry the names of their registers in the synthesis of the patched RTL, once the D cone of each has been proved to be its register's next state"
