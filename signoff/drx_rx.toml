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

# Runs that test the top's matcher, weights and output buffer more than the partition, two base runs at
# threshold 3, and the short header-error runs, beside the design file's twelve. The top's RTL is listed
# again, since an extra bench takes only the design's files.
[[extra_bench]]
top = "drx_tb"
files = ["rtl/drx_sram_1p.v",
         "rtl/drx_clocking.v",
         "rtl/drx_time_base.v",
         "rtl/drx_matcher.v",
         "rtl/drx_dewhiten_crc.v",
         "rtl/drx_combiner.v",
         "rtl/drx_out_buffer.v",
         "rtl/drx_axil_slave.v",
         "rtl/drx_cfg_forward.v",
         "rtl/drx_top_regs.v",
         "rtl/drx_top.v",
         "tb/drx_tb.sv"]
inc = ["tb"]
defines = ["FUNCTIONAL"]
timescale = "1ns/1ps"
plusargs = ["+test=single", "+test=diversity", "+test=stall", "+test=back_to_back", "+test=single +threshold=3",
            "+test=phase_channels +threshold=3", "+test=header_window", "+test=header_table", "+test=header_stall", "+test=threshold_split",
            "+test=split_length", "+test=offset_recovery"]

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

# the configuration bus carries whole words, so the byte offset of its address is never read
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "word-aligned configuration bus; the specification's register map has no byte addresses"

# sample fifo, from the adc_clk domain into core_clk and back
[[crossing]]
scheme = "synchroniser"
from = ["u_adc_fifo.overflow_toggle", "u_adc_fifo.read_binary[3]", "u_adc_fifo.read_gray", "u_adc_fifo.write_binary[3]",
        "u_adc_fifo.write_gray"]
reason = "Gray write and read pointers and the overflow toggle, each through two stages; synthesis merges each pointer's top binary bit with its top Gray bit, which are equal"

[[crossing]]
scheme = "qualified"
from = ["u_adc_fifo.entry[*].stored_i", "u_adc_fifo.entry[*].stored_q"]
to = ["u_channelizer.u_pfb.raw_i", "u_channelizer.u_pfb.raw_q"]
reason = "fifo words are read only behind the synchronized write pointer"

# resets, asserted asynchronously and released through their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_adc_fifo.u_write_reset.stage1", "u_adc_fifo.u_write_reset.stage2", "u_core_reset.stage1", "u_core_reset.stage2"]
reason = "core reset, into the core's synchronizer, which also clears the fifo's read side, and the fifo write side's synchronizer"

[[crossing]]
scheme = "reset"
from = ["adc_rst_n"]
to = ["u_adc_reset_sync.stage1", "u_adc_fifo.u_write_reset.stage1", "u_adc_fifo.u_write_reset.stage2"]
reason = "ADC reset, into the receive clear's synchronizer and the fifo write side's synchronizer; the read side sees it only as the receive clear"

[[crossing]]
scheme = "reset"
from = ["u_adc_reset_sync.q"]
to = ["u_adc_fifo.u_write_reset.stage1", "u_adc_fifo.u_write_reset.stage2"]
reason = "the receive clear, a core_clk register, asserts the fifo write side's reset once the read side has stopped taking samples, so that the write pointer's clear never reaches the read side's decisions; the write side's synchronizer releases it on adc_clk"

# the kit's extra rules (sg13g2_maximal: filler widths and spaces among them): sign-off's default, written out;
# a run with --release of over 10,000 cells leaves them out
[decks]
extra_rules = true
