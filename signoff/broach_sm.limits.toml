# Broach-SM top broach_sm, with eight placements of broach_slice.
# Limits of the specification.

kind = "block"
kit = "asap7"

# planned size of this level's own logic: twice the estimate of about 15,000 cells
cells = 30000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# west, decoded ops in and fetch requests out: 65% of the period
[[timing.port]]
name = ["inst_*", "fetch_*"]
modes = ["func"]
input_ns = [0.0, 0.720]
output_ns = [0.0, 0.720]

# north and south, one math-pipe port per slice
[[timing.port]]
name = ["mp*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# east, load return
[[timing.port]]
name = ["ld_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# west, AXI4-Lite on cfg_clk
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

# drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
# 3% at 1.25 times the power-virus power is 2.4% at that power,
# of which 2.1% is this level's and 0.3% each partition's
ir_drop_pct = 2.1

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained warp instructions per cycle on the mixed workload
[[goal]]
figure = "bench_mixed_warp_ipc"
min = 1.6
