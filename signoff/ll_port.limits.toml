# Port partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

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
