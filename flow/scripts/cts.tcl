source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $build/3_place.odb
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# the partitions' clock pins wait for a branch of their own
set partition_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "drx_rx"} continue
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend partition_pins $pin
}

# the axil_clk port's output buffer waits too: the tree builder takes it for a clock buffer already in place
# and builds no tree for the axil_clk registers (CTS-0105), whose 113 clock pins the test multiplexer then
# drove alone (run drx_top_route_02)
set axil_port_pin ""
if {$level eq "drx_top"} {
    foreach term [[[[ord::get_db_block] findBTerm axil_clk] getNet] getITerms] {
        if {[$term isOutputSignal]} { set axil_port_pin [[$term getInst] findITerm A] }
    }
    if {$axil_port_pin eq ""} { error "cts: no output buffer on the axil_clk port" }
    set axil_root_net [$axil_port_pin getNet]
    $axil_port_pin disconnect
}

# clock tree
# the kit's fanout limit of 8 also binds clock buffers, so leaves are clustered by eight at most
repair_clock_inverters
# the top's clock nets route without a non-default rule, since the global router otherwise dropped the rules one
# net at a time around the pin field and started over each time
set rules [expr {$level eq "drx_top" ? {-apply_ndr none} : {}}]
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -repair_clock_nets {*}$rules

# the forwarded clock leaves from the axil_clk tree's leaf net nearest the port's buffer, with room for one
# more load, so that the port sees the clock with the registers
if {$axil_port_pin ne ""} {
    lassign [[$axil_port_pin getInst] getLocation] port_x port_y
    set best ""
    set nets [list $axil_root_net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set loads 0
            set leaf 0
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} continue
                incr loads
                set inst [$term getInst]
                if {[regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
                    lappend next [[$inst findITerm X] getNet]
                } else {
                    set leaf 1
                }
            }
            if {!$leaf || $loads >= 8} continue
            foreach term [$net getITerms] {
                if {![$term isOutputSignal]} continue
                lassign [[$term getInst] getLocation] x y
                set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
            }
        }
        set nets $next
    }
    if {$best eq ""} { error "cts: no leaf of the axil_clk tree with room for the port's buffer" }
    $axil_port_pin connect [lindex $best 1]
    puts "axil_clk port: buffer on [[lindex $best 1] getName]"
}

# the tree builder balanced the sample fifo's test clock leg with a chain of delay buffers (26 in the last
# partition), which put the fifo's registers 2.95 ns after the mean arrival in the shift mode: under the
# functional case analysis its timer found no path through the mux. The chain goes, and the mux's test input
# takes the clock where the chain began.
foreach mux [[ord::get_db_block] getInsts] {
    if {![string match *u_write_clock_mux.u_mux [$mux getName]]} continue
    set pin [$mux findITerm A1]
    set net [$pin getNet]
    set chain {}
    while {[llength [$net getITerms]] == 2} {
        set driver ""
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
        if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} break
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    $pin disconnect
    $pin connect $net
    foreach inst $chain {
        set out [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
    }
    puts "clock mux [$mux getName]: [llength $chain] delay buffers removed, test clock from [$net getName]"
}
estimate_parasitics -placement
detailed_placement

# port budgets count from the built tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[llength $partition_pins]} {
    source $::env(FLOW_DIR)/scripts/partition_clock.tcl
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}
report_clock_skew -digits 3

# setup, then hold at both corners. The top runs with the slow corner alone, and its hold waits for a session
# with the fast corner alone (hold.tcl; setup.tcl gives the reason).
repair_timing -setup -setup_margin 0.05 -repair_tns 100
if {$level ne "drx_top"} {
    repair_timing -hold -hold_margin 0.05 -max_buffer_percent 30
}
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min

write_db $build/4_1_cts.odb
