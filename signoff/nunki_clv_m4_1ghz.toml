include = "signoff/nunki_clv_m4_1ghz.limits.toml"
design = "designs/nunki_clv_m4_1ghz.json"

[files]
synth = "build/nunki_clv_m4_1ghz/synth/nunki_clv.v"
def = "build/nunki_clv_m4_1ghz/final/nunki_clv.def"
gds = "build/nunki_clv_m4_1ghz/final/nunki_clv.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func_1ghz.sdc"]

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
reason = "with two lanes each lane's part flag is a constant that runs through a four-stage delay line without reset, which the reset flushes in four core cycles; the RTL reader folds the constant through the line while synthesis keeps its registers. The equivalence check of this level (make equivalence-1ghz), with registers not paired one to one, proves the final netlist equal to the patched RTL"
