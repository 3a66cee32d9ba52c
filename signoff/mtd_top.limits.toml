# Siguniang-MTD, one flat level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size 33,000 cells; ceiling at twice that, since synthesis settings alone move the count by half
cells = 66000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode: functional, then scan shift at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.944
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# functional port budgets, both directions of each interface
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# drivers and loads of every port, clocks too
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# line rate: 16 tracks at 36 Mb/s on a 144 MHz clock
[[goal]]
figure = "bench_decided_bits_per_cycle"
min = 4.0

# outline at RTL freeze: 47% starting utilization of the frozen netlist with its
# 16 SRAMs, 1.6:1, long edge north (die 2751.84 x 1731.24 um)
[[goal]]
figure = "die_area_um2"
max = 4764100
