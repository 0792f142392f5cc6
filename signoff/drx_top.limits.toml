# Latten-DRX top, the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned 13,000 cells of the top's own; synthesis settings alone move the count by half
cells = 26000

# 3% per rail across both levels: 1.0% in the top, 2.0% inside each partition
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# core clock, 117.5 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

# AXI4-Lite, core clock divided by 2, and its forwarded copy
[[timing.clock]]
name = ["axil_clk*"]
modes = ["func"]
period_ns = 17.02
uncertainty_ns = [0.05, 0.25]

# ADC sample clocks, 16 MHz, asynchronous
[[timing.clock]]
name = ["adc_clk*"]
modes = ["func"]
period_ns = 62.5
uncertainty_ns = [0.05, 0.25]

# scan shift, 25 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

# ADC data
[[timing.port]]
name = ["rx*_adc_i", "rx*_adc_q"]
modes = ["func"]
input_ns = [0.0, 25.0]

# host stream
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# AXI4-Lite
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 8.5]
output_ns = [0.0, 8.5]

# a 2,048-bit packet combined within 300 cycles, from FIGURE combine_cycles
[[goal]]
figure = "bench_combine_cycles"
max = 300

# die at RTL freeze: four partitions on the 52% outline, 30 um channels, 20 um margins and the top strip,
# 6,314.40 x 2,249.10 um
[[goal]]
figure = "die_area_um2"
max = 14202000
