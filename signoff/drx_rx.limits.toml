# Latten-DRX receive partition, the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned 17,000 cells; synthesis settings alone move the count by half
cells = 34000

# 3% per rail across both levels: 2.0% inside the partition, 1.0% in the top
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 117.5 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

# ADC sample clock, 16 MHz, asynchronous
[[timing.clock]]
name = ["adc_clk"]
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

# one complex sample per 7 core cycles, from FIGURE sample_cycles
[[goal]]
figure = "bench_sample_cycles"
max = 7

# outline fixed at RTL freeze: 52% utilization gives 1,546.08 x 1,738.80 um
[[goal]]
figure = "die_area_um2"
min = 2687000
max = 2690000
