# Operand network limits, compact outline

kind = "block"
kit = "asap7"

# The same RTL as the 1.0 GHz part, so the same planned size: about 30,000 cells, held at twice that
cells = 60000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Each SRAM at 2.0 mW for power and static IR drop
[power]
macro_mw = { fakeram7_256x34 = 2.0 }

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets in functional mode
[[timing.port]]
name = ["res_*", "seq_start"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["opd_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 0.650]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 0.650]
load_ff = 10.0

[[timing.port]]
name = ["ctl_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Port budgets in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput: 26 word moves a cycle, 832 Gb/s at 1.0 GHz
[[goal]]
figure = "bench_moves_per_cycle"
min = 26.0

[[goal]]
figure = "throughput_gbps"
value = "bench_moves_per_cycle * 32 / period_ns"
min = 832.0

# Compact outline: a 1.3:1 core of 157.626 x 121.230 um (about 60% starting utilization) with the
# die margin of the 1.0 GHz part, 19,716 um2, a fifth less than its 25,142.8 um2
[[goal]]
figure = "die_area_um2"
max = 19800.0
