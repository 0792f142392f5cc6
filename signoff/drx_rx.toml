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
