source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 8.51 [get_ports clk]
foreach index {0 1 2 3} {
    create_clock -name adc_clk$index -period 62.5 [get_ports rx${index}_adc_clk]
}

# axil_clk is clk divided by 2, rising edges aligned, generated on the test multiplexer after the divider register
# and not on the register itself, where the tree builder fails. axil_clk_out is its copy forwarded on the port.
set axil_mux [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1" *axil_clock_mux*]
set axil_root [get_pins -of_objects $axil_mux -filter "direction == output"]
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 $axil_root
create_generated_clock -name axil_clk_out -source $axil_root -master_clock axil_clk -combinational [get_ports axil_clk]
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
# the timer's clock network ignores the case value on the test multiplexer's select, so clk itself would also
# reach the AXI4-Lite registers. The clk leg is cut by hand to match test_mode = 0.
set_disable_timing -from A1 -to X $axil_mux

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports -filter "direction == input && name != clk && name !~ *adc_clk"]
# the abstract's timing views are written without a driver on the clock ports, which write_timing_model
# would count into every arc
if {![info exists ::abstract_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk rx*_adc_clk}]
}
set_load 0.02 [all_outputs]

# AXI4-Lite, against the forwarded clock at its own port
set axil_inputs [get_ports -filter "direction == input && name =~ s_axil_*"]
set axil_outputs [get_ports -filter "direction == output && name =~ s_axil_*"]
set_input_delay -clock axil_clk_out -max 8.5 $axil_inputs
set_input_delay -clock axil_clk_out -min 0.0 $axil_inputs
set_output_delay -clock axil_clk_out -max 8.5 $axil_outputs
set_output_delay -clock axil_clk_out -min 0.0 $axil_outputs

# host stream and scan ports
set core_side [at_mean_arrival core_clk]
set core_inputs [get_ports {m_axis_tready scan_in[*]}]
set core_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast scan_out[*]}]
set_input_delay {*}$core_side -max 4.3 $core_inputs
set_input_delay {*}$core_side -min 0.0 $core_inputs
set_output_delay {*}$core_side -max 4.3 $core_outputs
set_output_delay {*}$core_side -min 0.0 $core_outputs

# adc samples
foreach index {0 1 2 3} {
    set adc_side [at_mean_arrival adc_clk$index]
    set samples [get_ports "rx${index}_adc_i[*] rx${index}_adc_q[*]"]
    set_input_delay {*}$adc_side -max 25.0 $samples
    set_input_delay {*}$adc_side -min 0.0 $samples
}

# asynchronous resets
# the core and sample resets assert asynchronously and reach only synchronizers, here and in the partitions, so
# they get a bound in place of an input delay, and no removal check against a clock that they don't belong to
set async_resets [get_ports {rst_n rx*_adc_rst_n}]
set_max_delay 8.51 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets
