source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set reports $build/reports/5_1_grt
file mkdir $reports

# a net with loads on both sides of the SRAM rows has no route but through the channel between the columns, and
# the global router laid such reset trees straight across an SRAM. The loads across the rows from the driver go
# to a buffer at the channel's mouth on their side.
if {$level eq "drx_rx"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows_south {}
    set rows_north {}
    set channel_west {}
    set channel_east {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend rows_south [$box yMin]
        lappend rows_north [$box yMax]
        if {[$box xMin] == [[$block getCoreArea] xMin]} { lappend channel_west [$box xMax] }
        if {[$box xMax] == [[$block getCoreArea] xMax]} { lappend channel_east [$box xMin] }
    }
    set rows_south [tcl::mathfunc::min {*}$rows_south]
    set rows_north [tcl::mathfunc::max {*}$rows_north]
    set channel_x [expr {([tcl::mathfunc::max {*}$channel_west] + [tcl::mathfunc::min {*}$channel_east]) / 2}]
    set buffer [[ord::get_db] findMaster sg13g2_buf_4]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set driver ""
        set loads {north {} south {}}
        foreach pin [$net getITerms] {
            if {[[$pin getInst] getMaster] eq "NULL" || [[[$pin getInst] getMaster] isBlock]} continue
            lassign [[$pin getInst] getLocation] x y
            set side [expr {$y >= $rows_north ? "north" : ($y < $rows_south ? "south" : "")}]
            if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
                set driver $side
            } elseif {$side ne ""} {
                dict lappend loads $side $pin
            }
        }
        if {$driver eq "" || [llength [dict get $loads north]] == 0 || [llength [dict get $loads south]] == 0} continue
        set far [expr {$driver eq "north" ? "south" : "north"}]
        set inst [odb::dbInst_create $block $buffer rows_buffer_[incr split]]
        set far_net [odb::dbNet_create $block rows_net_$split]
        foreach pin [dict get $loads $far] {
            $pin disconnect
            $pin connect $far_net
        }
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $far_net
        set y [expr {$far eq "north" ? $rows_north + 6 * $dbu : $rows_south - 6 * $dbu - [$buffer getHeight]}]
        $inst setLocation $channel_x $y
        $inst setPlacementStatus PLACED
    }
    puts "sram rows: $split nets split at the channel"
    global_connect
    detailed_placement
    check_placement -verbose
}

# the partitions' abstracts carry no antenna values, so the router can't see a long top wire into a partition
# input. A diode stands beside each partition input and beside each gate that a partition drives.
if {$level eq "drx_top"} {
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set diodes 0
    foreach partition [$block getInsts] {
        if {[[$partition getMaster] getName] ne "drx_rx"} continue
        foreach pin [$partition getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [[$pin getMTerm] getSigType] ne "SIGNAL"} continue
            if {[[$pin getMTerm] getIoType] eq "INPUT"} {
                set sinks [list $pin]
            } else {
                set sinks [lsearch -all -inline -not -exact [$net getITerms] $pin]
            }
            foreach sink $sinks {
                if {[[$sink getInst] getMaster] eq $diode} continue
                set inst [odb::dbInst_create $block $diode antenna_[incr diodes]]
                [$inst findITerm A] connect $net
                lassign [$sink getAvgXY] found x y
                if {!$found} { lassign [list [[$sink getBBox] xCenter] [[$sink getBBox] yCenter]] x y }
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
            }
        }
    }
    puts "partition boundary: $diodes diodes"
    global_connect
    detailed_placement
    check_placement -verbose
}

# the clock port's net keeps default rules: its pin stands one track from cfg_addr[0] and cfg_addr[1], where the
# tree's double spacing can't be met (four markers at the pin, run drx_rx_route_07)
foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { $net setNonDefaultRule NULL }
}

# routing resources
# with Metal5 as the top layer, the global router counts it as blocked over every SRAM, whose obstructions end
# on Metal4. TopMetal1 joins the range with no capacity, so that Metal5 over the SRAMs counts and no signal is
# put on TopMetal1.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
# a few overflows at the pin field are left to the detailed router
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

# timing on the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# the top repairs on its global routes, so that it reaches detailed routing once, with timing nearly met. The
# setup margin is the drift to sign-off's extraction after the detailed route: +0.05 ns here read -0.80 ns
# there (run drx_top_route_04).
if {$level eq "drx_top"} {
    global_route -start_incremental -allow_congestion
    repair_design -slew_margin 20 -cap_margin 10
    repair_timing -setup -setup_margin 0.85 -repair_tns 100
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repaired.rpt
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_tns -max
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# antennas. At the top, where a few overflows stay, each reroute after diodes ran the global router's extra
# passes again, single-threaded: 194 nets had not been rerouted after 30 minutes (run drx_top_route_02). The
# top's diodes are those beside the partitions' pins, placed above.
# The repair reroutes with the router's settings of its own: without -allow_congestion it marks the rerouted
# nets' guides congested wherever an old overflow stays, and the detailed router then refuses them (DRT-0352).
# Its reroutes ran 100 extra passes single-threaded, over 35 minutes for the first 614 nets; five bound them.
if {$level ne "drx_top"} {
    grt::set_congestion_iterations 5
    repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
    check_placement -verbose
}

# fill before detailed routing, so that the router sees it. No decap cells: they break Metal1 rules.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

write_db $build/5_1_grt.odb
