# Swellfish-STE sign-off limits of the compact derivative at the 952 MHz grade, from the specification

kind = "block"
kit = "asap7"

# planned size ceiling: twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.050
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# port budgets, functional mode: the 850 MHz budgets at the same share of
# the clk period, 1.050 / 1.176 of each
[[timing.port]]
name = ["ch_*"]
modes = ["func"]
input_ns = [0.0, 0.473]
output_ns = [0.0, 0.473]

[[timing.port]]
name = ["ins_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["vd_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 0.527]
output_ns = [0.0, 0.527]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# port budgets, scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# throughput: engine cycles per decision, for any engine count
[[goal]]
figure = "engine_cycles_per_decision"
value = "bench_cycles_per_decision * bench_sha_engines"
max = 2200

# outline of the compact derivative: 200 x 320 um, 1.6 to 1, long side north-south
[[goal]]
figure = "die_area_um2"
max = 64000
