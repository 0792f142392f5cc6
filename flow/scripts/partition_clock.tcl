# the partitions' clock pins get a branch of their own, so that each pin sees the clock earlier than the top's
# registers by the partition's own insertion delay. The tree builder balances a macro's pin against the
# registers and ignores latency inside the macro.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set repeater [[ord::get_db] findMaster sg13g2_buf_8]
set ::pad_cell [[ord::get_db] findMaster sg13g2_buf_2]
set spacing [expr {300 * $dbu}]

# insertion delay inside the partition, from its slow view, midway between early and late
set view [open $abstract_dir/drx_rx_slow.lib]
set text [read $view]
close $view
set clock_pin [string range $text [string first {pin("clk")} $text] end]
set found [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} \
    [string range $clock_pin 0 [string first {pin(} $clock_pin 1]]]
if {[llength $found] != 4} { error "partition clock: no clock tree paths for clk in $abstract_dir/drx_rx_slow.lib" }
set ::insertion [expr {([lindex $found 1] + [lindex $found 3]) / 2.0 * 1e-9}]

proc add_buffer {master name input_net x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $output
}

proc mean_arrival {pin} {
    set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
    return [dict get [::clock_arrival::at_vertex $vertex rise] core_clk slow]
}

# the tree builder's roots, which move behind any delay that the registers need
set roots [$clock_net getITerms]

# the axil_clk divider takes the clock at the port. Behind the core tree it put every axil_clk register about
# 5 ns after the core_clk registers, which no hold repair can bridge.
set divider [$block findInst {u_clocking.divide$_DFF_P_}]
if {$divider eq "NULL"} { error "partition clock: no axil_clk divider" }
[$divider findITerm CLK] disconnect
[$divider findITerm CLK] connect $clock_net

# one chain of repeaters from the clock port to each partition, down to the strip's south edge and along it
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [$port_box xCenter]
set root_y [expr {[$port_box yMin] - 20 * $dbu}]
set heads {}
foreach pin $partition_pins {
    set inst [$pin getInst]
    set name [$inst getName]
    set box [$pin getBBox]
    set pin_x [$box xCenter]
    set trunk_y [expr {[[$inst getBBox] yMax] + 10 * $dbu}]
    set points {}
    for {set y $root_y} {$y > $trunk_y + $spacing} {incr y -$spacing} { lappend points [list $root_x $y] }
    set step [expr {$pin_x > $root_x ? $spacing : -$spacing}]
    for {set x $root_x} {abs($pin_x - $x) > $spacing} {incr x $step} { lappend points [list $x $trunk_y] }
    lappend points [list $pin_x $trunk_y]
    set net $clock_net
    set index 0
    foreach point $points {
        set net [add_buffer $repeater ${name}_clock_[incr index] $net {*}$point]
    }
    dict set heads $name [$block findInst ${name}_clock_1]
    $pin connect $net
}
detailed_placement
estimate_parasitics -placement

# a chain of small buffers ahead of an input, placed beside its cell
proc pad_input {pins count prefix} {
    set first [lindex $pins 0]
    set net [$first getNet]
    lassign [[$first getInst] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set net [add_buffer $::pad_cell ${prefix}_$index $net $x $y]
    }
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
}

proc register_arrival {{clock core_clk}} {
    set total 0.0
    set count 0
    dict for {pin corners} [dict get [::clock_arrival::latencies drx_rx] $clock] {
        set total [expr {$total + [dict get $corners slow]}]
        incr count
    }
    return [expr {$total / $count}]
}

proc partition_early {pin target} {
    return [expr {$target - [mean_arrival [get_pins [[$pin getInst] getName]/clk]] - $::insertion}]
}

# the registers wait for the latest partition, then each partition waits for the registers
set pad_delay 0.1e-9
set target [register_arrival]
set latest [tcl::mathfunc::min {*}[lmap pin $partition_pins {partition_early $pin $target}]]
if {$latest < -0.05e-9} {
    pad_input $roots [expr {int(ceil(-$latest / $pad_delay))}] register_clock_pad
    detailed_placement
    estimate_parasitics -placement
}

# the axil_clk registers meet the core_clk registers' mean arrival, in rounds, since a pad's delay is only
# estimated
for {set round 1} {$round <= 3} {incr round} {
    set axil_late [expr {[register_arrival axil_clk] - [register_arrival]}]
    puts [format "axil_clk registers round %d: %.3f ns after the core_clk registers" $round [expr {$axil_late * 1e9}]]
    if {$axil_late < -0.05e-9} {
        pad_input [list [$divider findITerm CLK]] [expr {int(round(-$axil_late / $pad_delay))}] axil_clock_pad_$round
    } elseif {$axil_late > 0.05e-9 && $round == 1} {
        pad_input $roots [expr {int(round($axil_late / $pad_delay))}] core_clock_pad
    } else {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
# in test mode the axil_clk registers take clk through the test multiplexer's other input, which the tree
# builder hung on the core tree's second level behind the root's delay buffers: the shift mode then saw them
# 1.7 ns after the mean, and its hold repair added about 1,000 buffers (run drx_top_route_02). That input
# takes the divider's padded clock instead, one clock-to-output earlier than the functional leg.
set axil_mux [$block findInst u_clocking.u_axil_clock_mux.u_mux]
if {$axil_mux eq "NULL"} { error "partition clock: no axil_clk test multiplexer" }
[$axil_mux findITerm A1] disconnect
[$axil_mux findITerm A1] connect [[$divider findITerm CLK] getNet]
detailed_placement
estimate_parasitics -placement
puts [format "axil_clk registers: %.3f ns after the core_clk registers" \
    [expr {([register_arrival axil_clk] - [register_arrival]) * 1e9}]]

for {set round 1} {$round <= 4} {incr round} {
    set target [register_arrival]
    set padded 0
    foreach pin $partition_pins {
        set name [[$pin getInst] getName]
        set early [partition_early $pin $target]
        puts [format "partition clock round %d: %s %.3f ns early against %.3f ns" $round $name [expr {$early * 1e9}] [expr {$target * 1e9}]]
        if {$early > 0.05e-9} {
            pad_input [list [[dict get $heads $name] findITerm A]] [expr {int(round($early / $pad_delay))}] ${name}_clock_pad_$round
            incr padded
        }
    }
    if {!$padded} break
    detailed_placement
    estimate_parasitics -placement
}
