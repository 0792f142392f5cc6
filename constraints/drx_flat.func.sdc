# read after the top's functional constraints, in flat timing only, where the partitions are open. Each line
# repeats an exception of the partition's own functional constraints for all four instances.

# sample fifo clock multiplexers
# the timer's clock network ignores the case value on the test multiplexer's select, so core_clk would also
# reach every sample register. The clk leg is cut by hand to match test_mode = 0.
set_disable_timing -from A1 -to X [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1" *write_clock_mux*]

# sample fifo crossings
# the gray pointers, the overflow toggle, the fifo words read behind the write pointer and the receive clear
# that asserts the write side's reset cross between unrelated clocks. One core period bounds the skew between
# pointer bits and brings that reset in before the read side clears its pointer, and hold has no meaning here.
foreach index {0 1 2 3} {
    set_max_delay 8.51 -ignore_clock_latency -from [get_clocks adc_clk$index] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks adc_clk$index] -to [get_clocks core_clk]
    set_max_delay 8.51 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk$index]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk$index]
}
