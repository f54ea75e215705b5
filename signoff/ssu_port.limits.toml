# Port partition of Mayfly-SSU, hardened once and placed eight times
kind = "block"
kit = "asap7"

# Estimate 23,000 cells; the ceiling is twice that
cells = 46000

[limits]
# Static drop: 3% per rail shared as 1.0% inside the partition and 2.0% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[timing]
# Longest crossing bound: one period of the slowest destination clock in the partition
max_delay_ns = 1.6667

[[timing.clock]]
name = ["clk_core"]
modes = ["func_full", "func_reduced"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_stk_full*"]
modes = ["func_full", "func_reduced", "scan_shift"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.0375]

[[timing.clock]]
name = ["clk_stk_red*"]
modes = ["func_full", "func_reduced", "scan_shift"]
period_ns = 1.6667
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = ["clk_scan"]
modes = ["func_full", "func_reduced", "scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]
