source $::env(FLOW_DIR)/scripts/setup.tcl
# the top's functional hold is repaired first, in a session of its own (hold.tcl)
read_db $build/[expr {$level eq "drx_top" ? "4_2_hold" : "4_1_cts"}].odb

# shift paths get their hold delay in a session of their own, under the shift constraints. The shift enable
# is free there, so capture paths are timed too, and their hold is already met in the functional mode.
set ::clock_tree_built 1
read_sdc $::env(SDC_SCAN)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 30
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $build/4_cts.odb
