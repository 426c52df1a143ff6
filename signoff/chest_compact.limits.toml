# Coalinga-CHEST block limits, compact derivative of the 1.25 GHz grade

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro power for the IR-drop analysis: 1.5 mW and 5 mW at 1.125 GHz,
# scaled with the access rate to 1.25 GHz
[power]
macro_mw = { fakeram7_256x32 = 1.67, fakeram7_256x256 = 5.56 }

# Functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Clock pins
[[timing.port]]
name = ["clk", "hclk"]
driver = "BUFx4_ASAP7_75t_R"

# Scan pins, at the tester's strobe in every mode
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Pilot stream
[[timing.port]]
name = ["pil_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Estimate stream
[[timing.port]]
name = ["est_*"]
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

# AHB-Lite
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Functional pins during shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every pin
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput: 65,000 cycles a slot at two lanes, scaling inversely with lanes
[[goal]]
figure = "bench_lanes"
min = 1
max = 3

[[goal]]
figure = "slot_lane_cycles"
value = "bench_slot_cycles * bench_lanes"
max = 130000

# Outline of the derivative: the L's bounding box at most 185 x 185 um,
# the notch its northeast quarter as before
[[goal]]
figure = "die_area_um2"
max = 34225

# Power on the sustained workload at 1.25 GHz: at most 50 mW at the
# sign-off's power corner, the budget of the 1.125 GHz grade
[[goal]]
figure = "power_mw"
max = 50.0
