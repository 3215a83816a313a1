# Port partition sign-off
include = "signoff/ll_port.limits.toml"
design = "designs/ll_port.json"
patience = 3

[files]
synth = "build/ll_port/synth/ll_port.v"
def = "build/ll_port/final/ll_port.def"
gds = "build/ll_port/final/ll_port.gds"

[[mode]]
name = "func"
sdc = ["constraints/ll_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ll_port.shift.sdc"]

# Partition budgets, derived from the top's floorplan
[[timing.port]]
name = ["pcs_rx_*"]
modes = ["func"]
input_ns = [0.0, 0.54]

[[timing.port]]
name = ["pcs_tx_*"]
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]

[[timing.port]]
name = ["buf_wr_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[crossing]]
scheme = "reset"
from = ["RX_RST_N"]
modes = ["func"]
reason = "the receive reset pin is asynchronous and feeds only reset synchronizers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
