kind = "block"
kit = "asap7"
cells = 100000                      # the size check allows 1.5 times this, 150,000 synthesized cells

[timing]
max_slew_ns = 0.150                 # data nets; clock nets are held to 80 ps by the SDC and the project's own measurement

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = ["cmd_*", "commit_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["pb_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_id*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["core_clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram7_64x28 = 1.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_mpps"
min = 200.0

[[goal]]
figure = "bench_first_word_cycles"
max = 16

# OUTLINE
# Fixed at RTL freeze: a die of 358.344 x 224.100 um, 1.6:1, sized for 56% utilization.
[[goal]]
figure = "die_area_um2"
min = 80300.0
max = 80310.0

[[goal]]
figure = "die_width_um"
min = 358.34
max = 358.35

[[goal]]
figure = "die_height_um"
min = 224.09
max = 224.11
