# Top: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 3.5

[[timing.clock]]
name = ["CORE_CLK"]
modes = ["func"]
period_ns = 0.88888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["RX_CLK*"]
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["RING_CLK"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["SCAN_CLK"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["pcs*_rx_*"]
modes = ["func"]
input_ns = [0.0, 0.51]

[[timing.port]]
name = ["pcs*_tx_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["xbar*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[goal]]
figure = "bench_port_gbps_min"
min = 200.0

[[goal]]
figure = "bench_latency_max_ns"
max = 12.34
