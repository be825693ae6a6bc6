# Vector rename and register file block, top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "axi_clk"
modes = ["func", "capture"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "scan_phase*"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

# Port budgets by interface
[[timing.port]]
name = "wb_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = "disp_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "commit_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.645]

[[timing.port]]
name = "opnd_*"
modes = ["func", "capture"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "s_axi_*"
modes = ["func", "capture"]
input_ns = [0.0, 1.180]
output_ns = [0.0, 1.180]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Sustained throughput: cycles for two full-length operations per lane
[[goal]]
figure = "bench_pair_cycles"
max = 16.0

# Outline at RTL freeze: eight 54% lanes, 12 um channels, the south strip and the north band
[[goal]]
figure = "die_area_um2"
max = 164500
