source $::env(FLOW_DIR)/scripts/setup.tcl
set mode $::env(MODE)
set stage $::env(REPORT_STAGE)
read_db $build/$stage.odb
read_sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SCAN)}]
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5
set reports $build/reports/$stage.$mode
file mkdir $reports
estimate_parasitics -placement

# constraints as read
check_setup -verbose > $reports/check_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# slack and the worst paths
report_worst_slack -max > $reports/summary.txt
report_tns -max >> $reports/summary.txt
report_worst_slack -min >> $reports/summary.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {fanout capacitance slew input_pin} -digits 3 > $reports/setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/hold_paths.txt

# logic depth of the worst endpoints
set out [open $reports/depth.txt w]
puts $out [format "%-9s %-6s %-60s %s" slack cells startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {$cell ni $cells} { lappend cells $cell }
    }
    puts $out [format "%-9.3f %-6d %-60s %s" [get_property $path_end slack] [expr {[llength $cells] - 1}] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $out

# congestion estimate, with the layer adjustments that later routing uses. With Metal5 as the top layer, the
# global router counts it as blocked over every SRAM, whose obstructions end on Metal4. TopMetal1 joins the
# range with no capacity, so that Metal5 over the SRAMs counts and no signal is put on TopMetal1.
if {$mode eq "func"} {
    set_routing_layers -signal Metal2-TopMetal1
    set_global_routing_layer_adjustment TopMetal1 1.0
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
    global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
}

puts [exec cat $reports/summary.txt]
report_design_area
