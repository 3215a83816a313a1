# Top sign-off
include = "signoff/stadel_ll.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/stadel_ll/synth/stadel_ll.v"
def = "build/stadel_ll/final/stadel_ll.def"
gds = "build/stadel_ll/final/stadel_ll.gds"

[[mode]]
name = "func"
sdc = ["constraints/stadel_ll.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stadel_ll.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "ll_port"
lef = "build/ll_port/views/ll_port.lef"
gds = "build/ll_port/final/ll_port.gds"
lib = { slow = "build/ll_port/views/ll_port_slow.lib", typical = "build/ll_port/views/ll_port_typical.lib", fast = "build/ll_port/views/ll_port_fast.lib" }

# Resets
# Each receive reset pin runs straight into its partition, whose own
# sign-off run checks the receive reset synchronizer behind it.
[[crossing]]
scheme = "other"
from = ["RX_RST_N*"]
to = ["u_port*.RX_RST_N"]
modes = ["func"]
reason = "each receive reset pin feeds only its partition's RX_RST_N pin, behind which the partition's checked reset synchronizer lies"

[[crossing]]
scheme = "reset"
from = ["CORE_RST_N", "RING_RST_N"]
modes = ["func"]
reason = "the core and ring reset pins are asynchronous and feed only reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_reset"]
to = ["u_ring_hub.u_core_reset_sync.stage"]
modes = ["func"]
reason = "the synchronized core reset enters the ring domain only through the ring hub's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_reset"]
to = ["u_port*.core_rst_n"]
modes = ["func"]
reason = "each partition's core reset pin enters its ring and receive domains only through reset synchronizers, which the partition's own sign-off run checks"

# Ring hub handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_hub.acknowledge", "u_ring_hub.request"]
reason = "the ring hub's handshake request and acknowledge toggles"

[[crossing]]
scheme = "qualified"
from = ["u_ring_hub.core_read_data", "u_ring_hub.access_write", "u_ring_hub.access_data", "u_ring_hub.access_address"]
reason = "the ring handshake holds each access word stable from before its request toggles until the synchronized acknowledge returns"

# Scan chains in functional mode
[[crossing]]
scheme = "static"
from = ["scan_in", "u_port*.scan_out"]
to = ["u_port*.scan_in", "scan_out"]
modes = ["func"]
reason = "the chains carry no data in functional mode, where scan_en is 0 and no SI pin is read, as the equivalence runs prove"

# The partitions' chain inputs are rewired to the top's lockup latches by the
# stitching, so they are held like the level's own chain inputs. With scan_en
# at 0 no partition reads them, which the partition's own equivalence run
# proves.
[[inserted]]
hold = { scan_en = 0, "u_port*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, through the partitions' chain inputs"

# Port drivers and loads
# The constraints drive every input with the budget's BUFx4 and load every
# output with 3 fF, in both modes.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# Scan shift budgets
# In shift mode the chip's test setup drives the chain inputs and captures
# every output on SCAN_CLK, with the project's scan budget of 3 ns each way.
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out*", "pcs*_tx_*", "xbar*", "ring_out_*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["pcs*_rx_*", "pcs*_tx_ready", "xbar*", "ring_in_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]

# Crossbar capture registers
# The registers behind the crossbar transmit inputs and read requests are
# scheduled 50 ps early (the clock tree's skew schedule), so that their hold
# needs less padding while their setup keeps its window.
[[timing.offset]]
name = ["port_t*", "u_rbuf*.request_*"]
reason = "the capture registers of the crossbar transmit inputs and read requests are clocked 50 ps ahead of the mean at SS by the skew schedule, to open the window between setup at SS and hold at FF that the early and late derates on the clock paths of the budgets' reference register and of the capturing register close"

# Chain inputs in functional mode
# The chains carry no data in this mode, but their inputs keep the scan budget.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.0]

# Scan lockup latches end each chain part on a clock tree
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain's lockup latch holds its last flop's bit through the high phase, as the scan plan asks"
