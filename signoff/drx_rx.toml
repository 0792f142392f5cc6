include = "signoff/drx_rx.limits.toml"
design = "designs/drx_rx.json"
patience = 4

[files]
synth = "build/drx_rx/1_synth.v"
odb = "build/drx_rx/6_final.odb"
gds = "build/drx_rx/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the top's output buffer, simulated only, since the partition is tested where it stands
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/drx_rx.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/drx_rx.scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds the shift enable low"

# partition port budgets: the boundary is register, wire, register, and the partition's share is 40% of the period
[[timing.port]]
name = ["cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata", "release_valid", "release_slot", "rd_en", "rd_addr", "time_count", "scan_in"]
modes = ["func"]
input_ns = [0.0, 5.106]

[[timing.port]]
name = ["cfg_ready", "cfg_rvalid", "cfg_rdata", "desc_valid", "desc_data", "rd_data", "scan_out"]
modes = ["func"]
output_ns = [0.0, 5.106]

# samples from the receiver's ADC
[[timing.port]]
name = ["adc_i", "adc_q"]
modes = ["func"]
input_ns = [0.0, 25.0]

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
