source $::env(FLOW_DIR)/scripts/setup.tcl
# the top comes from its fast-corner hold session (eco_hold.tcl) and runs here with the slow corner alone, so its
# hold is not repaired here (setup.tcl gives the reason)
set top [expr {$level eq "drx_top"}]
read_db $build/[expr {$top ? "5_2_hold" : "5_route"}].odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5
set reports $build/reports/5_3_eco
file mkdir $reports

# parasitics of the routed wires. The extractor annotates nothing itself, so its file is read back, at both
# corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/routed.spef
set spef $reports/routed.spef
# the top's session has the slow corner alone, whose extraction is scaled by 1.12 as sign-off scales it: the
# partition's repair read +0.53 ns on a path into an SRAM where sign-off read -0.243 ns (run drx_rx_route_04)
if {$top} {
    adjust_rc -res_factor 1.12 -cc_factor 1.12 -gndc_factor 1.12
    write_spef $reports/routed_slow.spef
    set spef $reports/routed_slow.spef
}
foreach corner $corners { read_spef -corner $corner $spef }
report_worst_slack -max
report_worst_slack -min

# slew, capacitance, setup and hold on the routed wires, with only new, resized and moved cells moving
remove_fillers
# the global route's few overflows stay, so the reroute must allow them. With five extra passes it laid two
# nets of moved cells straight over an SRAM, where the detailed router shorted them to its supply
# pins on Metal4 (639 markers, run drx_rx_route_07). Fifty passes, as the stage had before.
if {!$top} { global_route -start_incremental -allow_congestion -congestion_iterations 50 }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# a tie cell that holds a macro pin stands beside it: the SRAMs' tie cells were made before the macros were
# placed, and one held B_BIST_CLK from 1,640 um away at a slew of 1.01 ns (run drx_rx_route_03)
set moved {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
    set loads {}
    foreach term [[[lindex [lmap t [$inst getITerms] {expr {[$t isOutputSignal] ? $t : [continue]}}] 0] getNet] getITerms] {
        if {![$term isOutputSignal]} { lappend loads $term }
    }
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
    lassign [[lindex $loads 0] getAvgXY] found x y
    if {!$found} continue
    lassign [$inst getLocation] tie_x tie_y
    if {abs($tie_x - $x) + abs($tie_y - $y) < 20 * $dbu} continue
    set macro [[[lindex $loads 0] getInst] getBBox]
    set y [expr {2 * $y < [$macro yMin] + [$macro yMax] ? $y - 8 * $dbu : $y + 4 * $dbu}]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    lappend moved [$inst getName]
}
puts "eco: [llength $moved] tie cells moved beside their macro pins"

# a buffer at every input port that drives logic. buffer_ports passes over the resets, which the shift mode
# holds by case analysis (adc_rst_n and rst_n met logic directly, run drx_rx_route_03).
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set port_buffers 0
foreach term [$block getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL" || [$term getName] in $clock_ports} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set bare 0
    foreach pin [$net getITerms] {
        if {![regexp {^sg13g2_(buf|dlygate|antenna)} [[[$pin getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    set box [[lindex [$term getBPins] 0] getBBox]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_4 -buffer_name [$term getName]_port_buffer \
        -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    incr port_buffers
}
puts "eco: $port_buffers port buffers"

# design repair on placement estimates, which give new nets their wire too: on the extraction alone they had
# none, and a buf_1 that this stage added drove 500 um into an SRAM's B_ADDR[5] at 1.51 ns (run drx_rx_route_03).
# Margins: sign-off extracts at the slow corner with 1.12 times this extraction's resistance and capacitance.
# the top repairs the extracted nets first: the placement estimate missed an output buffer's select driving
# 526 fF around the SRAMs (run drx_top_route_02)
if {$top} { repair_design -slew_margin 30 -cap_margin 20 }
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 10
# timing on the extraction: sign-off read 0.45 ns less setup slack than this stage (run drx_rx_route_02)
foreach corner $corners { read_spef -corner $corner $spef }
repair_timing -setup -setup_margin 0.45 -repair_tns 100
if {!$top} { repair_timing -hold -hold_margin 0.05 }
foreach name $moved { dict set before $name moved }
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# wires of every net whose pins changed or moved are routed again
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr touched }
    }
}
puts "eco: $touched nets to route again"
if {$top} {
    # the hold session's nets have no guides yet, and every wire is routed again below, so the top's global
    # route is made afresh with the settings of its global route stage
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
    set_global_routing_layer_adjustment TopMetal1 1.0
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
    global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -allow_congestion
    set_routing_layers -signal Metal2-Metal5
} else {
    global_route -end_incremental -allow_congestion -congestion_iterations 50
}

# vertical guides across an SRAM's inside, which the detailed router can only short to the SRAM's supply pins
set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set crossing {}
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] ni {Metal2 Metal4}} continue
        set box [$guide getBox]
        foreach sram $srams {
            if {[$box xMin] >= [$sram xMin] && [$box xMax] <= [$sram xMax] &&
                [$box yMin] < [$sram yMax] - 8 * $dbu && [$box yMax] > [$sram yMin] + 8 * $dbu} {
                dict set crossing [$net getName] 1
            }
        }
    }
}
puts "eco: [dict size $crossing] nets with vertical guides across an SRAM: [lrange [dict keys $crossing] 0 9]"

# the first detailed route left short diagonal pieces where it reached off-grid SRAM and port pins, which the
# router can't read back (DRT-1010). Every signal wire goes, and the router follows the kept guides again.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# antennas on the new global routes: hold buffers' long nets into the SRAMs broke the ratio (worst 351 against
# 200, run drx_rx_route_02) when this stage added no diodes. Not at the top, where each reroute after diodes
# runs the global router's extra passes single-threaded while a few overflows remain (groute.tcl).
if {!$top} {
    grt::set_congestion_iterations 5
    repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
    check_placement -verbose
}

# the detailed router on every net, then antennas on its wires: the global routes' diodes left 16 nets over the
# ratio (worst 446, run drx_rx_route_03). Fill goes in last, so that the diodes find room.
global_connect
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 20 -verbose 1
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    if {![string is integer -strict $violations]} { error "eco: check_antennas gave '$violations'" }
    puts "eco: antenna round $round: $violations nets"
    if {$violations == 0} break
    repair_antennas -ratio_margin 10 -allow_congestion
    check_placement -verbose
    detailed_route -output_drc $reports/drc.rpt -droute_end_iter 20 -verbose 1
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_antennas -report_file $reports/antenna.txt
write_db $build/5_3_eco.odb
