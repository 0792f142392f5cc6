include = "signoff/drx_top.limits.toml"
design = "design.json"
patience = 8

[files]
synth = "build/drx_top/1_synth.v"
odb = "build/drx_top/6_final.odb"
gds = "build/drx_top/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "drx_rx"
lef = "build/drx_rx/abstract/drx_rx.lef"
gds = "build/drx_rx/6_final.gds"
lib = { slow = "build/drx_rx/abstract/drx_rx_slow.lib", typical = "build/drx_rx/abstract/drx_rx_typ.lib", fast = "build/drx_rx/abstract/drx_rx_fast.lib" }
report = "build/signoff/drx_rx/report.json"

# A design file takes 12 runs. The three base runs that test the partition's filter bank, demodulator and
# throughput alone go here, which the partition's own design file runs, with the two base runs at threshold 3 and
# the header-error runs.
[[extra_bench]]
top = "drx_tb"
files = ["tb/drx_tb.sv"]
inc = ["tb"]
defines = ["FUNCTIONAL"]
timescale = "1ns/1ps"
plusargs = ["+test=saturation", "+test=outer_channels", "+test=offsets", "+test=single +threshold=3",
            "+test=phase_channels +threshold=3", "+test=header_one", "+test=header_one +threshold=3",
            "+test=header_frame", "+test=header_window", "+test=header_table", "+test=header_stall", "+test=threshold_split", "+test=header_pairs",
            "+test=header_pairs +threshold=3", "+test=split_length", "+test=table_full"]

[[mode]]
name = "func"
sdc = ["constraints/drx_top.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/drx_top.scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds the shift enable low"

# scan ports in the functional mode, held to the host stream's budget
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# scan shift at 25 MHz: half the period on each side of the tester
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# resets, asserted asynchronously and released through their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clocking.u_core_reset.stage1", "u_clocking.u_core_reset.stage2"]
reason = "core reset, into the core_clk reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_clocking.u_axil_core_up.stage1"]
reason = "the core reset's level, read in axil_clk through two stages that no reset clears, drops the AXI4-Lite readies and tells the slave that the core is out of reset, so that neither changes between axil_clk edges"

[[crossing]]
scheme = "other"
from = ["rst_n", "rx*_adc_rst_n"]
to = ["u_rx*.rst_n", "u_rx*.adc_rst_n"]
reason = "the partitions' reset pins: each partition releases them through its own synchronizers, which the partition's sign-off judges (crossings of drx_rx)"
