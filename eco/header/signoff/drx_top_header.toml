include = "signoff/drx_top.limits.toml"
design = "eco/header/drx_top_header.json"
patience = 8

# the 1.1 partition's build; -D header_rx=FOLDER times the top against views made elsewhere
[vars]
header_rx = "build/header_rx"

# release 1.1's layout change on release 1.0's ECO top database (make header-top-layout); the netlist is the
# released top's synthesis with the patch of make header-top-netlist applied
[files]
synth = "build/header_top/1_synth.v"
odb = "build/header_top/6_final.odb"
gds = "build/header_top/6_final.gds"

# the chip places the top by its outline and pins, which stay as released
[frozen]
start = "build/eco_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.1 keeps the top's outline, ports, pins and macros; the macros are compared by make header-top-frozen"

# The patch adds 5,161 cells: 4,809 gates of the changed cones of 534 registers of the matcher, the combiner's
# release and the top's registers, and 352 new registers, each of which may take a shift enable buffer of its own,
# and every eight of which may take a copy of a clock leaf driver (5,557). Half as much again is allowed for
# repair, since the top's new nets span the strip: on a trial insertion the two repairs before the route added
# or resized 1,459 cells, 29% of that patch.
[[goal]]
figure = "cells_added"
max = 8400

# The patch routes 9,283 nets again: the 5,161 nets of the new cells, 3,374 existing nets that gain or lose a pin,
# the new registers' shift input and shift enable nets and the copied clock leaves. Half as much again is allowed
# for the nets of repair, and half as many again for the neighbours that the detailed router moves, as for the
# partition.
[[goal]]
figure = "nets_rerouted"
max = 21000

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "drx_rx"
lef = "$header_rx/abstract/drx_rx.lef"
gds = "$header_rx/6_final.gds"
lib = { slow = "$header_rx/abstract/drx_rx_slow.lib", typical = "$header_rx/abstract/drx_rx_typ.lib", fast = "$header_rx/abstract/drx_rx_fast.lib" }
report = "$header_rx/signoff/report.json"

# A design file takes 12 runs. The three base runs that test the partition's filter bank, demodulator and
# throughput alone go here, which the partition's own design file runs, with the two base runs at threshold 3 and
# the header-error runs of release 1.1.
[[extra_bench]]
top = "drx_tb"
files = ["build/header/tb/drx_tb.sv"]
inc = ["build/header/tb"]
defines = ["FUNCTIONAL"]
timescale = "1ns/1ps"
plusargs = ["+test=saturation", "+test=outer_channels", "+test=offsets", "+test=single +threshold=3",
            "+test=phase_channels +threshold=3", "+test=header_one", "+test=header_one +threshold=3",
            "+test=header_frame", "+test=header_window", "+test=header_table", "+test=header_stall", "+test=threshold_split", "+test=header_pairs",
            "+test=header_pairs +threshold=3"]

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
