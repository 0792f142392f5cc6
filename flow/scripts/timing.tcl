source $::env(FLOW_DIR)/scripts/setup.tcl
set stage $::env(TIMING_STAGE)
set spefs $::env(EXTRACT_DIR)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SCAN)}]
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $spefs/$corner.spef
}

# the figures that sign-off reports, from the same extraction, one line each for the run record
set out [open $spefs/timing.$mode.[join $corners _].txt w]
foreach corner $corners {
    foreach side {max min} {
        set ends [sta::find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max 0.0 -scenes $corner -sort_by_slack]
        set worst [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "met"}]
        puts $out [format "%s %s %s worst %s endpoints %d" $mode $corner $side $worst [llength $ends]]
        report_checks -path_delay $side -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
            -fields {fanout capacitance slew input_pin} -digits 3 > $spefs/paths.$mode.$corner.$side.txt
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $spefs/electrical.$mode.[join $corners _].txt
set text [exec cat $spefs/electrical.$mode.[join $corners _].txt]
puts $out "$mode electrical misses [regexp -all {VIOLATED} $text]"
close $out
puts [exec cat $spefs/timing.$mode.[join $corners _].txt]
