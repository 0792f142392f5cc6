include = "signoff/drx_rx.limits.toml"
design = "eco/drx_rx_eco.json"
patience = 4

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the top's output buffer, simulated only, since the partition is tested where it stands
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The design file allows twelve runs. The three base runs that test the top's matcher, weights and
# output buffer more than the partition stand here, with two base runs at threshold 3.
[[extra_bench]]
top = "drx_tb"
files = ["build/eco/tb/drx_tb.sv"]
inc = ["build/eco/tb"]
defines = ["FUNCTIONAL"]
timescale = "1ns/1ps"
plusargs = ["+test=single", "+test=diversity", "+test=stall", "+test=single +threshold=3", "+test=phase_channels +threshold=3"]

# The layout part ([files], [frozen], modes, port budgets, crossings and scan insertion) joins with the
# ECO script on the frozen database.
