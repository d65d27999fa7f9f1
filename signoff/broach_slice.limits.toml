# Broach-SM partition broach_slice, placed eight times in broach_sm.
# Limits of the specification. Port budgets of this level are derived
# from the top's and stand in the project's own configuration.

kind = "block"
kit = "asap7"

# planned size: twice the estimate of about 30,000 cells
cells = 60000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[limits]
# 3% at 1.25 times the power-virus power is 2.4% at that power,
# of which 0.3% is this level's and 2.1% the top's
ir_drop_pct = 0.3

[routing]
top_layer = "M5"
top_supply_layer = "M5"

