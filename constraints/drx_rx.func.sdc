source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 8.51 [get_ports clk]
create_clock -name adc_clk -period 62.5 [get_ports adc_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls held off in the functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# the timer's clock network ignores the case value on the test multiplexer's select, so core_clk would also
# reach every sample register. The clk leg is cut by hand to match test_mode = 0.
set clock_muxes [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1" *clock_mux*]
set_disable_timing -from A1 -to X $clock_muxes

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports -filter "direction == input && name != clk && name !~ *adc_clk"]
# the abstract's timing views are written without a driver on the clock ports, which write_timing_model
# would count into every arc
if {![info exists ::abstract_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk adc_clk}]
}
set_load 0.02 [all_outputs]

# adc samples
set adc_side [at_mean_arrival adc_clk]
set_input_delay {*}$adc_side -max 25.0 [get_ports {adc_i[*] adc_q[*]}]
set_input_delay {*}$adc_side -min 0.0 [get_ports {adc_i[*] adc_q[*]}]

# top-facing ports, 60% of the period outside the partition
set outside [at_mean_arrival core_clk]
set top_inputs [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] release_valid release_slot[*] rd_en rd_addr[*] time_count[*] scan_in[*]}]
set top_outputs [get_ports {cfg_ready cfg_rvalid cfg_rdata[*] desc_valid desc_data[*] rd_data[*] scan_out[*]}]
set_input_delay {*}$outside -max 5.106 $top_inputs
set_input_delay {*}$outside -min 0.0 $top_inputs
set_output_delay {*}$outside -max 5.106 $top_outputs
set_output_delay {*}$outside -min 0.0 $top_outputs

# sample fifo crossings
# the gray pointers, the overflow toggle and the fifo words read behind the write pointer cross between
# unrelated clocks. One core period bounds the skew between pointer bits, and hold has no meaning here.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
# the read pointer changes at most once a core cycle, so the same bound keeps it gray at the adc side. It also
# brings the receive clear to the write side's reset synchronizer within one core cycle, before the read side
# clears its own pointer.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]

# asynchronous resets
# both resets assert asynchronously and reach only their synchronizers here, so they get a bound in place of
# an input delay, and no removal check against a clock that they don't belong to
set_max_delay 8.51 -ignore_clock_latency -from [get_ports {rst_n adc_rst_n}]
set_false_path -hold -from [get_ports {rst_n adc_rst_n}]
