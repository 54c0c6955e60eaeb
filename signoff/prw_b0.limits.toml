kind = "block"
kit = "asap7"

# B0 HOLD UNCERTAINTY
# B0 is timed with 10 ps of hold uncertainty. These entries come ahead of the A0 limits, so they bind.
# The 100 ps data transition limit is set in B0's SDC only, since the locked limits already set
# max_slew_ns and an included file can't set it again.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]
