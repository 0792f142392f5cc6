source $::env(FLOW_DIR)/scripts/setup.tcl
# the top's output SRAMs hang on the tree builder's macro tree, which it balanced behind a chain of delay buffers.
# On the routed top their clock pins saw the clock 1.26 ns after the registers that take A_DOUT (5.02 against
# 3.76 ns at the slow corner), and the read path missed setup by 0.021 ns with an SRAM clock-to-output of 6.83 ns
# (run drx_top_route_06). The macro tree's root takes its clock as many delay buffers earlier as bring the SRAMs
# level with those registers.
set input $::env(CLOCK_ECO_INPUT)
set output $::env(CLOCK_ECO_OUTPUT)
read_db $build/$input.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set reports $build/reports/$output
file mkdir $reports
read_spef -corner slow $::env(EXTRACT_DIR)/slow.spef
report_worst_slack -max
report_tns -max
set block [ord::get_db_block]

proc arrival {pin} {
    set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
    return [dict get [::clock_arrival::at_vertex $vertex rise] core_clk slow]
}
proc driver {net} {
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { return [$term getInst] } }
    return ""
}

# the SRAMs, their clock arrival and that of the registers on their outputs
set srams {}
set late {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    lappend srams $inst
    set total 0.0
    set count 0
    foreach term [$inst getITerms] {
        if {![string match A_DOUT* [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} continue
        foreach load [[$term getNet] getITerms] {
            set clock [[$load getInst] findITerm CLK]
            if {$clock eq "NULL" || [$load isOutputSignal]} continue
            set total [expr {$total + [arrival [get_pins [[$load getInst] getName]/CLK]]}]
            incr count
        }
    }
    if {!$count} { error "clock eco: no registers on the outputs of [$inst getName]" }
    set sram_arrival [arrival [get_pins [$inst getName]/A_CLK]]
    lappend late [expr {$sram_arrival - $total / $count}]
    puts [format "clock eco: %s clock %.3f ns, its output registers %.3f ns" [$inst getName] \
        [expr {$sram_arrival * 1e9}] [expr {$total / $count * 1e9}]]
}
if {![llength $srams]} { error "clock eco: no SRAM of $sram_master" }

# the macro tree from the SRAMs' clock pins up to its root, and the delay chain ahead of it
set net [[[lindex $srams 0] findITerm A_CLK] getNet]
while {[set inst [driver $net]] ne "" && ![string match delaybuf_* [$inst getName]]} {
    set root $inst
    set net [[$inst findITerm A] getNet]
}
set chain {}
while {[set inst [driver $net]] ne "" && [string match delaybuf_* [$inst getName]] && [llength [$net getITerms]] == 2} {
    set chain [linsert $chain 0 $inst]
    set net [[$inst findITerm A] getNet]
}
if {![llength $chain]} { error "clock eco: no delay chain ahead of the macro tree" }

# every sink behind the root must be one of the SRAMs
set sinks {}
set nets [list [[$root findITerm X] getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            if {[string match clkbuf_* [$inst getName]]} { lappend next [[$inst findITerm X] getNet] } else { lappend sinks $inst }
        }
    }
    set nets $next
}
foreach sink $sinks {
    if {$sink ni $srams} { error "clock eco: the macro tree also clocks [$sink getName]" }
}

# delay of one buffer of the chain, then the buffers to take out
set first [arrival [get_pins [[lindex $chain 0] getName]/X]]
set last [arrival [get_pins [[lindex $chain end] getName]/X]]
set step [expr {($last - $first) / ([llength $chain] - 1)}]
set remove [expr {min([llength $chain], int(floor([tcl::mathfunc::min {*}$late] / $step)))}]
puts [format "clock eco: chain of %d buffers at %.3f ns each, %d taken out" [llength $chain] [expr {$step * 1e9}] $remove]

# the axil_clk divider, as stitched, took scan_in[18] on its scan input, which made it a register on a port path:
# its clock, taken at the port ahead of the core tree, stood 2.32 ns before the core_clk registers' mean at the
# slow corner, against 0.5 ns (drx_top_route_06, sign-off). It leaves its chain, whose next register takes the
# scan input instead, and its own scan input takes its data, so that it divides in every mode. The last pad
# ahead of its clock pin, a buf_2 on 0.135 pF, gave 254 ps of clock slew at the typical corner against 150 ps.
set divider [$block findInst {u_clocking.divide$_DFF_P_}]
if {$divider eq "NULL"} { error "clock eco: no axil_clk divider" }
set scan_in [[$divider findITerm SCD] getNet]
set data [[$divider findITerm D] getNet]
set unstitch [expr {$scan_in ne $data}]
set clock_driver [driver [[$divider findITerm CLK] getNet]]
set stronger_pad [expr {[[$clock_driver getMaster] getName] eq "sg13g2_buf_2"}]
puts "clock eco: divider leaves its scan chain $unstitch, its clock pad is sized up $stronger_pad"

# in the shift mode scan_en is timed, so the divider stood on a port path there through its scan enable, 2.48 ns
# before the mean (1.2 ns allowed); off the chain, its scan enable is tied low
set tie_enable [expr {[[[$divider findITerm SCE] getNet] getName] ne "divider_scan_enable_low"}]

# a register that the tree builder hung on a branching net far from its driver (crc_fail_count[8], 521 um from
# clkbuf_7_123_0, 246 ps of clock slew at the typical corner against 150 ps) moves to the nearest leaf below
# that net with room for it, or gets a leaf buffer of its own where every leaf is full
set dbu [$block getDbUnitsPerMicron]
set far_sinks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set source [$net getFirstOutput]
    if {$source eq "NULL" || ![string match clkbuf_* [[$source getInst] getName]]} continue
    set branches 0
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal] && [string match clkbuf_* [[$pin getInst] getName]]} { incr branches }
    }
    if {!$branches} continue
    lassign [[$source getInst] getLocation] x0 y0
    foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getName] ne "CLK"} continue
        lassign [[$pin getInst] getLocation] x y
        if {abs($x - $x0) + abs($y - $y0) > 100 * $dbu} { lappend far_sinks $pin }
    }
}

# the inputs that buffer_ports passed over, the resets held by case analysis in the shift mode, get a buffer at
# their pin, as the partition's repair stage gives them (rst_n and the four adc_rst_n met logic directly)
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set bare_ports {}
foreach term [$block getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL" || [$term getName] in $clock_ports} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    foreach pin [$net getITerms] {
        if {![regexp {^sg13g2_(buf|dlygate|antenna)} [[[$pin getInst] getMaster] getName]]} { lappend bare_ports $term; break }
    }
}
puts "clock eco: divider enable tied [expr {$tie_enable}], [llength $far_sinks] far clock sinks, [llength $bare_ports] bare input ports"
if {$remove <= 0 && !$unstitch && !$stronger_pad && !$tie_enable && ![llength $far_sinks] && ![llength $bare_ports]} {
    close [open $reports/unchanged w]
    write_db $build/$output.odb
    exit
}

remove_fillers
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental -allow_congestion
set rerouted {}

# the root takes the clock ahead of the last buffers, whose cells and nets go
if {$remove > 0} {
    set keep [expr {[llength $chain] - $remove}]
    set tap [expr {$keep ? [[[lindex $chain [expr {$keep - 1}]] findITerm X] getNet] : [[[lindex $chain 0] findITerm A] getNet]}]
    set root_pin [$root findITerm A]
    $root_pin disconnect
    foreach inst [lrange $chain $keep end] {
        set out [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {[$out getWire] ne "NULL"} { odb::dbWire_destroy [$out getWire] }
        odb::dbNet_destroy $out
    }
    $root_pin connect $tap
    lappend rerouted $tap
}

# the divider's scan path
if {$unstitch} {
    set scan_out [[$divider findITerm Q] getNet]
    set moved 0
    foreach pin [$scan_out getITerms] {
        set mterm [[$pin getMTerm] getName]
        set inst [$pin getInst]
        set next [expr {$mterm eq "SCD" || ([string match hold* [lindex [split [$inst getName] /] end]] && $mterm eq "A")}]
        if {!$next} continue
        $pin disconnect
        $pin connect $scan_in
        incr moved
    }
    if {$moved != 1} { error "clock eco: $moved scan loads on the divider's output, one expected" }
    [$divider findITerm SCD] disconnect
    [$divider findITerm SCD] connect $data
    lappend rerouted $scan_in $scan_out $data
}

# new and resized cells are legalized with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
}
set placed {}

# the divider's clock pad
if {$stronger_pad} {
    $clock_driver swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    lappend placed $clock_driver
    lappend rerouted [[$clock_driver findITerm A] getNet] [[$clock_driver findITerm X] getNet]
}

# the divider's scan enable
if {$tie_enable} {
    set enable [$divider findITerm SCE]
    lappend rerouted [$enable getNet]
    $enable disconnect
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] divider_scan_enable_tie]
    set low [odb::dbNet_create $block divider_scan_enable_low]
    [$tie findITerm L_LO] connect $low
    $enable connect $low
    $tie setLocation {*}[$divider getLocation]
    lappend placed $tie
    lappend rerouted $low
}

# far clock sinks
foreach pin $far_sinks {
    set trunk [$pin getNet]
    lassign [[$pin getInst] getLocation] x y
    set best ""
    foreach load [$trunk getITerms] {
        set inst [$load getInst]
        if {![string match clkbuf_* [$inst getName]] || [$load isOutputSignal]} continue
        set leaf [[$inst findITerm X] getNet]
        if {[llength [$leaf getITerms]] > 8} continue
        lassign [$inst getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf] }
    }
    if {$best eq ""} {
        set name clkbuf_far_[llength $placed]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins "[[$pin getInst] getName]/CLK"] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_clock
        set leaf [$pin getNet]
        $leaf setSigType CLOCK
        lappend placed [[$leaf getFirstOutput] getInst]
        lappend rerouted $trunk $leaf
        puts "clock eco: [[$pin getInst] getName] gets a leaf buffer of its own on [$trunk getName]"
        continue
    }
    $pin disconnect
    $pin connect [lindex $best 1]
    lappend rerouted $trunk [lindex $best 1]
    puts "clock eco: [[$pin getInst] getName] moves from [$trunk getName] to [[lindex $best 1] getName]"
}

# input port buffers
foreach term $bare_ports {
    set box [[lindex [$term getBPins] 0] getBBox]
    insert_buffer -net [get_nets [[$term getNet] getName]] -buffer_cell sg13g2_buf_4 -buffer_name [$term getName]_port_buffer \
        -net_name [$term getName]_port_net -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    set buffer ""
    foreach pin [[$term getNet] getITerms] {
        if {[string match [$term getName]_port_buffer* [[$pin getInst] getName]]} { set buffer [$pin getInst] }
    }
    if {$buffer eq ""} { error "clock eco: no port buffer on [$term getName]" }
    lappend placed $buffer
    foreach pin [$buffer getITerms] { if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} { lappend rerouted [$pin getNet] } }
}
foreach inst $placed { $inst setPlacementStatus PLACED }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion
global_connect
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 20 -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
write_db $build/$output.odb
