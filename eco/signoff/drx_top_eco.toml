include = "signoff/drx_top.limits.toml"
design = "eco/drx_top_eco.json"
patience = 8

# the ECO partition's build; -D eco_rx=FOLDER times the top against views made elsewhere
[vars]
eco_rx = "build/eco_rx"

# the frozen top's final layout read again with the ECO partition's abstract (make eco-top-layout); the top's own
# netlist is its frozen synthesis, since the top's RTL does not change
[files]
synth = "build/eco_top/1_synth.v"
odb = "build/eco_top/6_final.odb"
gds = "build/eco_top/6_final.gds"

# The top's pins, order and outline stay as frozen, and with no repair its cells, connections and wiring too. The
# start is the frozen top's final DEF: its database, read from that DEF with an abstract that the ECO leaves
# unchanged, is the same file as the ECO top's, which the command refuses as a start.
[frozen]
start = "build/drx_top/6_final.def"
keep = ["ports", "netlist", "placement", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the ECO changes the partition only; the top forwards the partition's configuration window whole, so the new register needs no change in the top"

# Timed on its own wires against the ECO partition's views, the frozen top misses nothing, so no cell is added
# and no net is routed again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "drx_rx"
lef = "$eco_rx/abstract/drx_rx.lef"
gds = "$eco_rx/6_final.gds"
lib = { slow = "$eco_rx/abstract/drx_rx_slow.lib", typical = "$eco_rx/abstract/drx_rx_typ.lib", fast = "$eco_rx/abstract/drx_rx_fast.lib" }
report = "$eco_rx/signoff/report.json"

# The ECO partition's sign-off runs 17 runs, and a design file takes 12. The three base runs that test the
# partition's filter bank, demodulator and throughput alone go here, which the partition's own design file runs,
# with the two base runs at threshold 3.
[[extra_bench]]
top = "drx_tb"
files = ["build/eco/tb/drx_tb.sv"]
inc = ["build/eco/tb"]
defines = ["FUNCTIONAL"]
timescale = "1ns/1ps"
plusargs = ["+test=saturation", "+test=outer_channels", "+test=offsets", "+test=single +threshold=3",
            "+test=phase_channels +threshold=3"]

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
to = ["u_clocking.u_axil_core_reset.stage1", "u_clocking.u_axil_core_reset.stage2", "u_clocking.u_core_reset.stage1", "u_clocking.u_core_reset.stage2"]
reason = "core reset, into the core_clk and axil_clk reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_clocking.u_axil_core_up.stage1"]
reason = "the core reset's level, read in axil_clk through two stages, tells the AXI4-Lite slave that the core is out of reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "rx*_adc_rst_n"]
to = ["u_rx*.rst_n", "u_rx*.adc_rst_n"]
reason = "the partitions' reset pins: each partition releases them through its own synchronizers, which the partition's sign-off judges (crossings of drx_rx)"
