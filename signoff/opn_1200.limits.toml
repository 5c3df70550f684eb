# Operand network limits, 1.2 GHz speed grade

kind = "block"
kit = "asap7"

# The same RTL as the 1.0 GHz part, so the same planned size: about 30,000 cells, held at twice that
cells = 60000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Each SRAM at 2.0 mW at 1.0 GHz, scaled with the clock to 2.4 mW at 1.2 GHz, for power and static IR drop
[power]
macro_mw = { fakeram7_256x34 = 2.4 }

# Clocks by mode: the core clock at 1.2 GHz; the control clock and scan shift as in the 1.0 GHz part
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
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

# Port budgets in functional mode. The clusters and the sequencer move to the grade's clock, so
# results, strobe and operands keep the share of the cycle that the 1.0 GHz budgets give them
[[timing.port]]
name = ["res_*", "seq_start"]
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["opd_*"]
modes = ["func"]
output_pct = [0.0, 45.0]

# The link between arrays keeps the 300 ps that it takes at 1.0 GHz (650 ps less the neighbour's 350 ps
# beside its station register), so each side of the station register gets (833 - 300) / 2 = 266.5 ps
# and each ring port 566.5 ps, 68% of the cycle
[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_pct = [0.0, 68.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_pct = [0.0, 68.0]
load_ff = 10.0

# The control port keeps its 100 MHz clock and its 4 ns budgets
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

# Throughput: 26 word moves a cycle, 998.4 Gb/s at 1.2 GHz
[[goal]]
figure = "bench_moves_per_cycle"
min = 26.0

[[goal]]
figure = "throughput_gbps"
value = "bench_moves_per_cycle * 32 / period_ns"
min = 998.4

# The outline of the 1.0 GHz part, so the grade takes the same place in the chip
[[goal]]
figure = "die_area_um2"
max = 25200.0
