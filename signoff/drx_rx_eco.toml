include = "signoff/drx_rx.limits.toml"
design = "eco/drx_rx_eco.json"
patience = 4

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the top's output buffer, simulated only, since the partition is tested where it stands
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds the shift enable low"

# Runs that test the top's matcher, weights and output buffer more than the partition, and two base
# runs at threshold 3, beside the design file's eleven. The top's RTL is listed again, since an extra
# bench takes only the design's files.
[[extra_bench]]
top = "drx_tb"
files = ["build/eco/rtl/drx_sram_1p.v",
         "build/eco/rtl/drx_clocking.v",
         "build/eco/rtl/drx_time_base.v",
         "build/eco/rtl/drx_matcher.v",
         "build/eco/rtl/drx_dewhiten_crc.v",
         "build/eco/rtl/drx_combiner.v",
         "build/eco/rtl/drx_out_buffer.v",
         "build/eco/rtl/drx_axil_slave.v",
         "build/eco/rtl/drx_cfg_forward.v",
         "build/eco/rtl/drx_top_regs.v",
         "build/eco/rtl/drx_top.v",
         "build/eco/tb/drx_tb.sv"]
inc = ["build/eco/tb"]
defines = ["FUNCTIONAL"]
timescale = "1ns/1ps"
plusargs = ["+test=single", "+test=diversity", "+test=stall", "+test=back_to_back", "+test=single +threshold=3",
            "+test=phase_channels +threshold=3"]

# The layout part ([files], [frozen], modes, port budgets, crossings and scan insertion) joins with the
# ECO script on the frozen database.
