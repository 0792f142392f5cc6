source /opt/signoff/sdc.tcl

# clock
create_clock -name core_clk -period 40.0 [get_ports clk]
# in test mode the axil_clk port forwards clk through the test multiplexer. It is a clock there, as in the
# functional mode, and not a data output that the tester samples.
create_generated_clock -name axil_clk_out -source [get_ports clk] -combinational [get_ports axil_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# every domain runs on clk through the test multiplexers, and scan_en stays free so that shift and capture are
# both timed
set_case_analysis 1 [get_ports test_mode]
# the tester holds every reset inactive while it shifts, so no reset reaches a register's clear
set_case_analysis 1 [get_ports {rst_n s_axil_aresetn rx*_adc_rst_n}]
# the tester holds the sample clocks low while it shifts
set_case_analysis 0 [get_ports rx*_adc_clk]
# the timer's clock network ignores the case value on the test multiplexer's select. The divider leg is cut by
# hand to match test_mode = 1, so that the divider's output is no clock here.
set axil_mux [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1" *axil_clock_mux*]
set_disable_timing -from A0 -to X $axil_mux

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports -filter "direction == input && name != clk && name !~ *adc_clk"]
# the abstract's timing views are written without a driver on the clock ports, which write_timing_model
# would count into every arc
if {![info exists ::abstract_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk rx*_adc_clk}]
}
set_load 0.02 [all_outputs]

# tester ports, half the shift period outside the block
set outside [at_mean_arrival core_clk]
set tester_inputs [get_ports -filter "direction == input && name != clk && name !~ rx*_adc_clk && name != test_mode"]
set_input_delay {*}$outside -max 20.0 $tester_inputs
set_input_delay {*}$outside -min 0.0 $tester_inputs
set tester_outputs [get_ports -filter "direction == output && name != axil_clk"]
set_output_delay {*}$outside -max 20.0 $tester_outputs
set_output_delay {*}$outside -min 0.0 $tester_outputs
