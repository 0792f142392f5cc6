source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $::env(ECO_FROZEN_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports/eco_insert
file mkdir $reports

# outline, pins and macros as frozen
proc frozen_shapes {block} {
    set shapes [list die [[$block getDieArea] ll] [[$block getDieArea] ur] core [[$block getCoreArea] ll] [[$block getCoreArea] ur]]
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes [$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        lappend shapes [$term getName] [expr {[$term getNet] eq "NULL" ? "" : [[$term getNet] getName]}]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend shapes [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
        }
    }
    return $shapes
}
set frozen [frozen_shapes $block]

# metal fill and filler cells out, so that the new cells and wires find room
set fills 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr fills
}
remove_fillers
puts "eco: $fills fill shapes removed"

set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental -allow_congestion

set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend placed [$inst getName]
    }
}

# the patch: new cells and nets, then every connection it names
set new_cells {}
set new_registers {}
set siblings {}
set connections {}
set file [open $::env(ECO_PATCH)]
while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
        cell {
            lassign $fields kind name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "eco: no master $master_name" }
            if {[$block findInst $name] ne "NULL"} { error "eco: $name exists in the frozen database" }
            lappend new_cells [odb::dbInst_create $block $master $name]
        }
        net {
            set name [lindex $fields 1]
            if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists in the frozen database" }
            odb::dbNet_create $block $name
        }
        pin { lappend connections [lrange $fields 1 end] }
        register {
            lappend new_registers [$block findInst [lindex $fields 1]]
            dict set siblings [lindex $fields 1] [lrange $fields 2 end]
        }
        default { error "eco: cannot read '$line'" }
    }
}
close $file
set is_new {}
foreach inst $new_cells { dict set is_new [$inst getName] 1 }

# an existing net is named by the pin that drives it. An input port's loads hang behind its port buffer.
proc existing_net {choices} {
    global block
    foreach choice $choices {
        lassign [split $choice " "] name pin
        if {$pin eq "@port"} {
            set term [$block findBTerm $name]
            if {$term eq "NULL"} continue
            set net [$term getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match *_port_buffer [[[lindex $loads 0] getInst] getName]]} {
                set net [[[lindex $loads 0] getInst] findITerm X]
                set net [$net getNet]
            }
            return $net
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set term [$inst findITerm $pin]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
        return [$term getNet]
    }
    error "eco: no net for [join $choices {, }]"
}

set loosened {}
set reconnected 0
foreach connection $connections {
    set name [lindex $connection 0]
    set pin [lindex $connection 1]
    set kind [lindex $connection 2]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} { error "eco: no pin $pin on $name" }
    set net [expr {$kind eq "new" ? [$block findNet [lindex $connection 3]] : [existing_net [lrange $connection 3 end]]}]
    if {$net eq "NULL"} { error "eco: no net [lindex $connection 3]" }
    set old [$term getNet]
    if {$old ne "NULL"} {
        if {$old eq $net} continue
        $term disconnect
        lappend loosened [$old getName]
        incr reconnected
    }
    $term connect $net
}
puts "eco: [llength $new_cells] cells added, [llength $connections] connections, $reconnected existing pins moved"

# dead gates: drivers of the nets that lost their loads, back to registers, macros and ports
proc sweep {nets} {
    global block
    set removed 0
    while {[llength $nets]} {
        set net [$block findNet [lindex $nets 0]]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set driver ""
        set loads 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] } else { incr loads }
        }
        if {$loads || $driver eq ""} continue
        set master [$driver getMaster]
        if {[$master isBlock] || [$driver findITerm CLK] ne "NULL" || [$driver findITerm GCLK] ne "NULL"} continue
        set live 0
        foreach term [$driver getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [$term getNet] ne $net} { set live 1 }
        }
        if {$live} continue
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend nets [[$term getNet] getName] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
    }
    return $removed
}
set loosened [lsort -unique $loosened]
set removed [sweep $loosened]
puts "eco: $removed dead cells removed"

# first places: the mean of the pins on each new cell's nets, existing cells fixed, over a few passes. Clock,
# reset and enable trees are left out of the mean. A cell starts at the centre of the cells of its instance,
# named by the first field before a '/' in a hierarchical netlist; in a flat one (the top) the first field before
# a '.', and a cell of the top module itself, whose name has neither, at the centre of every standard cell.
set centres {}
foreach other [$block getInsts] {
    set prefix [lindex [split [$other getName] /] 0]
    if {[dict exists $is_new [$other getName]] || [[$other getMaster] isBlock]} continue
    lassign [$other getLocation] x y
    set flat flat:[lindex [split [$other getName] .] 0]
    foreach key [list $prefix $flat flat:] {
        dict incr centres $key,count
        dict set centres $key,x [expr {[expr {[dict exists $centres $key,x] ? [dict get $centres $key,x] : 0}] + $x}]
        dict set centres $key,y [expr {[expr {[dict exists $centres $key,y] ? [dict get $centres $key,y] : 0}] + $y}]
    }
}
set home {}
foreach inst $new_cells {
    set prefix [lindex [split [$inst getName] /] 0]
    if {![dict exists $centres $prefix,count]} {
        set prefix flat:[lindex [split [$inst getName] .] 0]
        if {![dict exists $centres $prefix,count]} { set prefix flat: }
    }
    set count [dict get $centres $prefix,count]
    dict set home [$inst getName] [list [expr {[dict get $centres $prefix,x] / $count}] [expr {[dict get $centres $prefix,y] / $count}]]
}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK RESET} || [$net getITermCount] > 24} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set name [$neighbour getName]
                lassign [expr {[dict exists $home $name] ? [dict get $home $name] : [$neighbour getLocation]}] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} { dict set home [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
}
foreach inst $new_cells {
    lassign [dict get $home [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# global placement of the new cells alone, every other cell locked. Legalized straight from the mean places,
# cells that share nets fell together and were pushed up to 173 um apart into a region 75 to 100% full, which
# left the new nets at a median of 81 um and the comparator paths at -4.48 ns once routed (drx_rx_eco_01). The
# placer spreads them by density and keeps each tree's cells together (median 24 um).
# The top's new cells take a lower density (ECO_DENSITY): at 0.7 the matcher's new cones filled the middle of
# the strip to 0.81 of its 100 um tiles, against 0.62 at most in release 1.0's top, and the detailed route began
# with 66,883 violations, 52,930 after its first pass.
global_placement -density [expr {[info exists ::env(ECO_DENSITY)] ? $::env(ECO_DENSITY) : 0.7}]
foreach inst $new_cells {
    dict set home [$inst getName] [$inst getLocation]
}

# new registers join the clock leaf, reset and shift enable nets of the nearest register beside them on the same
# clock and reset, on a leaf that is below the Liberty fanout limit of 8 that the tree was built to. ECO_LEAF_REACH
# (um) bounds how far that register may stand, so that a leaf is not drawn across the design to a register.
set leaf_copies {}
set reach [expr {[info exists ::env(ECO_LEAF_REACH)] ? $::env(ECO_LEAF_REACH) * $dbu : -1}]
foreach inst $new_registers {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach name [dict get $siblings [$inst getName]] {
        set other [$block findInst $name]
        if {$other eq "NULL"} continue
        if {[llength [[[$other findITerm CLK] getNet] getITerms]] > 8} continue
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$reach >= 0 && $distance > $reach} continue
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    set clock ""
    if {$best ne ""} {
        set clock [[$best findITerm CLK] getNet]
    } else {
        # every leaf beside it is full (the top's 352 new registers filled them): the nearest register's leaf
        # driver is copied on the same inputs, and the copy starts a leaf at the register, which later registers
        # of that leaf join while it has room
        foreach name [dict get $siblings [$inst getName]] {
            set other [$block findInst $name]
            if {$other eq "NULL"} continue
            lassign [$other getLocation] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $other
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "eco: no register beside [$inst getName]" }
        set leaf [[$best findITerm CLK] getNet]
        set driver ""
        foreach term [$leaf getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || [[$driver getMaster] isBlock]} { error "eco: no leaf driver for [$inst getName]" }
        if {[dict exists $leaf_copies [$driver getName]]} {
            set clock [dict get $leaf_copies [$driver getName]]
            if {[llength [$clock getITerms]] > 8} { set clock "" }
        }
        if {$clock eq ""} {
            set name eco_clock_leaf_[llength $new_cells]
            set copy [odb::dbInst_create $block [$driver getMaster] $name]
            foreach term [$driver getITerms] {
                if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                    [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
                }
            }
            set clock [odb::dbNet_create $block ${name}_net]
            $clock setSigType CLOCK
            foreach term [$copy getITerms] {
                if {[$term isOutputSignal]} { $term connect $clock }
            }
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            lappend new_cells $copy
            dict set is_new $name 1
            dict set leaf_copies [$driver getName] $clock
            puts "eco: $name copies the clock leaf driver [$driver getName] for [$inst getName]"
        }
    }
    [$inst findITerm CLK] connect $clock
    [$inst findITerm RESET_B] connect [[$best findITerm RESET_B] getNet]
    # the shift enable nets stand at the fanout limit of 8, which a new register would break in the shift mode
    # (four buffers at 12 in drx_rx_eco_01). The register and its sibling then share a buffer of their own.
    set enable [[$best findITerm SCE] getNet]
    if {[llength [$enable getITerms]] > 8} {
        set name eco_shift_enable_[llength $new_cells]
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$best findITerm SCE] disconnect
        [$best findITerm SCE] connect $net
        [$buffer findITerm A] connect $enable
        [$buffer findITerm X] connect $net
        $buffer setLocation {*}[$best getLocation]
        $buffer setPlacementStatus PLACED
        lappend new_cells $buffer
        dict set is_new $name 1
        set enable $net
    }
    [$inst findITerm SCE] connect $enable
    puts "eco: [$inst getName] takes the clock, reset and shift enable of [$best getName]"
}

# scan: each new register goes into the chain after the nearest scan register, ahead of its successor, which is
# found through the hold buffers on the shift path
proc successor {inst} {
    set nets [list [[$inst findITerm Q] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[llength [$net getBTerms]]} { return "" }
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            if {[[$term getMTerm] getName] eq "SCD"} { return $term }
            set master [[$term getInst] getMaster]
            if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
                foreach output [[$term getInst] getITerms] {
                    if {[$output isOutputSignal]} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return ""
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && ![dict exists $is_new [$inst getName]]} { lappend scan_flops $inst }
}
foreach inst $new_registers {
    lassign [$inst getLocation] x y
    set ranked {}
    foreach other $scan_flops {
        lassign [$other getLocation] other_x other_y
        lappend ranked [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
    }
    set next ""
    foreach pair [lsort -integer -index 0 $ranked] {
        set next [successor [lindex $pair 1]]
        if {$next ne ""} {
            set previous [lindex $pair 1]
            break
        }
    }
    if {$next eq ""} { error "eco: no chain position for [$inst getName]" }
    set net [$next getNet]
    $next disconnect
    [$inst findITerm SCD] connect $net
    $next connect [[$inst findITerm Q] getNet]
    lappend scan_flops $inst
    puts "eco: [$inst getName] shifts after [$previous getName], ahead of [[$next getInst] getName]"
}
global_connect

# only the new cells are legalized, with a site kept free beside each for the repair's sizes and buffers
set padding [expr {[info exists ::env(ECO_PADDING)] ? $::env(ECO_PADDING) : 1}]
set gates {}
foreach inst $new_cells {
    if {$inst ni $new_registers} { lappend gates [$inst getName] }
}
set_placement_padding -instances $gates -left $padding -right $padding
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach name $placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
set displacement 0
foreach inst $new_cells {
    if {![dict exists $home [$inst getName]]} continue
    lassign [dict get $home [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    set displacement [expr {max($displacement, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts "eco: largest move in legalization [format %.1f [expr {$displacement / double($dbu)}]] um"

# the new cones come without synthesis' buffers, so they are sized and buffered on the placement estimate before
# their first route. Every other cell is kept as it is, and so is every net with a pin on one (the resizer stops
# with RSZ-3006 on a net whose loads it may not move), which the repair rounds take on the routed wires.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
estimate_parasitics -placement
set kept_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept_cells $inst
    }
}
set kept_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
    set old_pin [llength [$net getBTerms]]
    foreach term [$net getITerms] {
        if {![dict exists $is_new [[$term getInst] getName]]} { set old_pin 1; break }
    }
    if {$old_pin} {
        $net setDoNotTouch 1
        lappend kept_nets $net
    }
}
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
report_worst_slack -max
repair_design -slew_margin 20 -cap_margin 10
# the resizer's pin swap disconnects pins of nets that it was told not to touch (ODB-0372 on the top's first
# insertion, a known fault of the resizer), so the top's repair goes without it
if {$level eq "drx_top"} {
    repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_pin_swap
} else {
    repair_timing -setup -setup_margin 0.3 -repair_tns 100
}
report_worst_slack -max
foreach inst $kept_cells { $inst setDoNotTouch 0 }
foreach net $kept_nets { $net setDoNotTouch 0 }
set repaired 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend new_cells $inst
        dict set is_new $name 1
        incr repaired
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        incr repaired
    }
}
puts "eco: $repaired cells added or resized on the new cones before their route"

# The top's new cones hang on released logic across the whole strip (a decode of the combiner's state, sized
# for two loads, came to drive new gates beside each of the four partitions, 4 mm apart: -14.0 ns on the
# placement estimate after the first repair). Where the caller asks (ECO_REPAIR_NEIGHBOURS), a second repair
# may size and buffer every cell but the port cells, as the repair rounds do on the routed wires, with the
# released cells kept where they stand; a resized cell is legalized with the new ones and its nets are routed
# again.
set resized_old {}
if {[info exists ::env(ECO_REPAIR_NEIGHBOURS)]} {
    set port_nets {}
    set port_cells {}
    foreach term [$block getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
        $net setDoNotTouch 1
        lappend port_nets $net
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend port_cells $inst
            }
        }
    }
    set before {}
    foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
    estimate_parasitics -placement
    # the resizer stops (RSZ-3006) where it would buffer ahead of a port cell; the rounds take those nets
    if {[catch {repair_design -slew_margin 20 -cap_margin 10} message]} { puts "eco: design repair stopped: $message" }
    if {[catch {repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_pin_swap} message]} {
        puts "eco: timing repair stopped: $message"
    }
    report_worst_slack -max
    foreach net $port_nets { $net setDoNotTouch 0 }
    foreach inst $port_cells { $inst setDoNotTouch 0 }
    set added 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            lappend new_cells $inst
            dict set is_new $name 1
            incr added
        } elseif {![dict exists $is_new $name] && [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend resized_old $inst
        }
    }
    puts "eco: $added cells added and [llength $resized_old] released cells resized by the second repair"
}
foreach name $placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
foreach inst $resized_old { $inst setPlacementStatus PLACED }
detailed_placement
foreach name $placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
if {[info exists ::env(ECO_PLACE_ONLY)]} {
    write_db $build/eco_placed.odb
    exit
}

# wires of every net whose pins changed
set touched {}
foreach inst [concat $new_cells $resized_old] {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
foreach name $loosened {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
}
foreach inst $new_registers {
    foreach pin {SCD} {
        dict set touched [[[$inst findITerm $pin] getNet] getName] [[$inst findITerm $pin] getNet]
    }
}
set rerouted 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
puts "eco: $rerouted nets routed again"
set out [open $reports/figures.txt w]
puts $out "cells_added [llength $new_cells]"
puts $out "cells_removed $removed"
puts $out "nets_rerouted $rerouted"
close $out

# the congestion map of the new wires before the detailed route, where the caller asks for it
if {[info exists ::env(ECO_CONGESTION_REPORT)]} {
    global_route -end_incremental -allow_congestion -congestion_report_file $::env(ECO_CONGESTION_REPORT)
} else {
    global_route -end_incremental -allow_congestion
}
global_connect
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 20 -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_antennas -report_file $reports/antenna.txt

if {[frozen_shapes $block] ne $frozen} { error "eco: the outline, a pin or a macro differs from the frozen database" }
write_db $build/5_3_eco.odb
