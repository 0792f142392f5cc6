# the top's useful skew, after its clock tree and before hold repair, at the slow corner alone (CORNERS=slow).
# A register that misses setup at its D pin, while every path that it launches has over 1.5 ns to spare, takes
# its clock through a delay cell on its own leaf net, about 0.6 ns at the slow corner (0.35 ns typical).
# The matcher's distance stage registers capture its longest path (u_matcher/current_slot to stage_distance),
# whose leaf clocks arrived 0.25 to 0.45 ns before the launching register's, and launch paths with 2.9 ns or
# more to spare: in run drx_top_route_07 they missed setup by 0.30 to 0.34 ns after five rounds of repair on the
# routed wires, with no other endpoint failing. On that run's clock-tree database this stage delayed 9 of them
# on 6 leaf nets, and the placement estimate went from -1.12 to -0.57 ns. Hold repair follows in its own
# session; sign-off's clock check holds the delay cells' output slew to the clock-pin limit.
source $::env(FLOW_DIR)/scripts/setup.tcl
if {$corners ne "slow"} { error "skew.tcl: run with CORNERS=slow, not '$corners'" }
read_db $build/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_cell sg13g2_dlygate4sd3_1
# launched paths need this much slack before their register's clock is delayed
set launch_spare 1.5
set most 64

# registers whose D pin misses setup, by leaf clock net
set leaves {}
set chosen 0
# the endpoints are read into a list first, since a later search frees the path ends of an earlier one
set misses {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    set pin [get_property $end endpoint]
    if {[catch {get_property $pin lib_pin_name} name] || $name ne "D"} continue
    lappend misses [get_cells -of_objects $pin] [get_property $end slack]
}
foreach {cell slack} $misses {
    set launched [find_timing_paths -from $cell -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $launched] && [get_property [lindex $launched 0] slack] < $launch_spare} {
        puts "skew: [get_full_name $cell] launches a path with [format %.3f [get_property [lindex $launched 0] slack]] ns, left"
        continue
    }
    set clock_pin [[sta::sta_to_db_inst $cell] findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    if {[incr chosen] > $most} { error "skew: over $most registers would take a delay cell" }
    foreach sta_pin [get_pins -of_objects $cell] {
        if {[get_property $sta_pin lib_pin_name] eq "CLK"} break
    }
    dict lappend leaves [[$clock_pin getNet] getName] [list $clock_pin $sta_pin]
    puts [format "skew: %s misses setup by %.3f ns" [get_full_name $cell] [expr {-$slack}]]
}

# one delay cell for each leaf net's chosen clock pins, at their mean position
set inserted 0
dict for {net pins} $leaves {
    set xs {}
    set ys {}
    foreach entry $pins {
        set box [[lindex $entry 0] getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
    incr inserted
    set load_pins [lmap entry $pins {lindex $entry 1}]
    insert_buffer -buffer_cell $delay_cell -load_pins $load_pins -location [list $x $y] \
        -buffer_name skew_delay_$inserted -net_name skew_net_$inserted
}
puts "skew: $chosen registers on $inserted leaf nets given a delay cell"

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
write_db $build/4_1_skew.odb
