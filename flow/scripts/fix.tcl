source $::env(FLOW_DIR)/scripts/setup.tcl
# one round of repair on the routed wires. Parasitics come from a session of their own (extract.tcl), which
# gives exactly sign-off's figures. Only new and resized cells move, and only their nets are routed again.
set input $::env(FIX_INPUT)
set output $::env(FIX_OUTPUT)
set spefs $::env(EXTRACT_DIR)
# the top's margin is the drift that a repaired path showed from the resizer's estimate to the next extraction:
# +0.113 ns after a pin swap read -0.008 ns (drx_top_route_06, round 4)
set setup_margin [expr {[info exists ::env(FIX_SETUP_MARGIN)] ? $::env(FIX_SETUP_MARGIN) : ($level eq "drx_top" ? 0.25 : 0.1)}]
set hold_margin [expr {[info exists ::env(FIX_HOLD_MARGIN)] ? $::env(FIX_HOLD_MARGIN) : 0.05}]
read_db $build/$input.odb
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(MODE)] && $::env(MODE) eq "scan_shift" ? $::env(SDC_SCAN) : $::env(SDC_FUNC)}]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set reports $build/reports/$output
file mkdir $reports
foreach corner $corners { read_spef -corner $corner $spefs/$corner.spef }
set block [ord::get_db_block]

set route [expr {![info exists ::env(FIX_ROUTE)] || $::env(FIX_ROUTE)}]

# setup is judged at the slow corner, hold at each corner loaded
proc report {name} {
    puts "fix: $name"
    set misses 0
    if {"slow" in $::corners} {
        report_worst_slack -max
        report_tns -max
        if {[sta::worst_slack_cmd max] < 0} { incr misses }
    }
    report_worst_slack -min
    report_tns -min
    if {[sta::worst_slack_cmd min] < 0} { incr misses }
    set ports [llength [find_timing_paths -path_delay min -to [all_outputs] -group_path_count 200 -endpoint_path_count 1 -slack_max 0.1]]
    puts "fix: $ports output ports under 0.1 ns of hold"
    if {$ports} { incr misses }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/electrical_$name.txt
    set ::electrical [regexp -all {VIOLATED} [exec cat $::reports/electrical_$name.txt]]
    puts "fix: $::electrical electrical misses"
    return [expr {$misses + $::electrical}]
}
set misses [report before]

# nets that the extraction found in pieces lose their wires, and are routed with the rest. The clock port's net
# keeps the tree's double spacing, which the pins 0.48 um apart can't give, so the rule is taken off.
set open_nets [expr {[info exists ::env(FIX_OPEN_NETS)] ? $::env(FIX_OPEN_NETS) : ""}]
foreach name $open_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "fix: open net $name not found" }
    if {[llength [$net getBTerms]] > 0} { $net setNonDefaultRule NULL }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts "fix: $name is open and is routed again"
}

# nets left without wires by a hold session of the top, and antennas on the routed wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
set antennas 0
if {$route} {
    set antennas [check_antennas]
    if {![string is integer -strict $antennas]} { error "fix: check_antennas gave '$antennas'" }
}
puts "fix: $unrouted nets without wires, $antennas antenna nets"
if {$misses == 0 && $unrouted == 0 && $antennas == 0} {
    close [open $reports/clean w]
    write_db $build/$output.odb
    exit
}

# repair with every placed cell locked
remove_fillers

# strings of the resizer's rebuffer cells, each driving the next, go before setup repair, which then buffers those
# nets again from their real wires. Round after round it added to such chains: the top's worst path after two
# rounds ran through ten buf_1 in a row behind a nand4_1 (run drx_top_route_07). The nets that the removal joins
# are routed again with the rest. The removal goes ahead of the incremental global route, which stops on a removed
# buffer's routed net (GRT-0703).
set chain_nets {}
if {"slow" in $corners && (![info exists ::env(FIX_SETUP)] || $::env(FIX_SETUP))} {
    set chain {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [lindex [split [$inst getName] /] end]]} continue
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match rebuffer* [lindex [split [[$driver getInst] getName] /] end]]} continue
        lappend chain [$inst getName] [[$driver getInst] getName]
    }
    set chain [lsort -unique $chain]
    foreach name $chain {
        foreach pin [[$block findInst $name] getITerms] {
            if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} { lappend chain_nets [[$pin getNet] getName] }
        }
    }
    if {[llength $chain]} { remove_buffers {*}$chain }
    # each joined net takes a new name, so that the extraction read below, which holds only its first piece,
    # leaves it to the placement estimate: under its old name the paths behind it read 0.3 ns faster than
    # extracted, and the round repaired the wrong ones (drx_top_route_07, trial round 6)
    set joined {}
    foreach name [lsort -unique $chain_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        set new_name chain_net_${output}_[llength $joined]
        $net rename $new_name
        lappend joined $new_name
    }
    set chain_nets $joined
    puts "fix: [llength $chain] rebuffer cells in chains removed"
}

if {$route} {
    set_routing_layers -signal Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
    global_route -start_incremental -allow_congestion -congestion_iterations 50

    # a net that a hold session left without wires still has the guides of its old pins, and the detailed route
    # of drx_top_route_05 tore through its neighbours to follow them (8,227 markers, 60 to 84 on each such net).
    # A pin taken off and put back marks the net for the incremental global route.
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
        set pins [$net getITerms]
        if {[llength $pins] == 0 || [llength $pins] + [llength [$net getBTerms]] < 2} continue
        set pin [lindex $pins 0]
        $pin disconnect
        $pin connect $net
    }
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# timing repair leaves the port nets and the cells on them as routed, since the pins stand 0.48 um apart in
# their field. Diodes may still go on them.
set port_nets {}
set port_cells {}
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend port_nets [$net getName]
    foreach pin [$net getITerms] {
        if {![[[$pin getInst] getMaster] isBlock]} { lappend port_cells [[$pin getInst] getName] }
    }
}
set port_cells [lsort -unique $port_cells]
unset_dont_touch [get_nets $port_nets]
unset_dont_touch [get_cells $port_cells]
if {$antennas > 0} { repair_antennas -ratio_margin 10 -allow_congestion }

# the placement estimate, then the extraction over it, so that the nets that repair makes or changes get wires
# of their own length. On the extraction alone the resizer read them as wire-load models (EST-0027), and a
# round's new buffers left A_DIN of an SRAM at a slew of 1.07 ns once routed.
estimate_parasitics -placement
foreach corner $corners { read_spef -corner $corner $spefs/$corner.spef }

# a net that the extraction finds over its slew or capacitance limit gets a buffer at its driver first. The
# resizer judges such nets on its own estimate of the wires, and left three of them over the limit through four
# rounds (a 491 um net from an a22oi_1 at 2.94 ns, drx_top_route_06).
set over {}
set section ""
foreach line [split [exec cat $reports/electrical_before.txt] \n] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} continue
    if {$section eq "fanout" || ![regexp {^(\S+)\s.*VIOLATED} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    set source [$net getFirstOutput]
    if {$source eq "NULL" || [[[$source getInst] getMaster] isBlock]} continue
    if {$net ni $over} { lappend over $net }
}
# Where an earlier round's buffer drives such a net, that buffer takes the largest size instead: each round's
# buffer at the driver of the lower east SRAM's write enable, 560 um from its pin through the channel, drove the
# same wire again, and the pin stayed at a slew of 0.74 ns against 0.6 through three rounds (drx_rx_route_08).
# Other drivers keep their size: with every driving buffer upsized, the first round's route lost the access to
# five of the upper east SRAM's north pins in turn (DRT-1231), where the same round without it had routed.
# The resizes go after every buffer insertion of the round, since insert_buffer after replace_cell stopped with
# EST-0104 (inconsistent parasitics state).
set buffered 0
set upsized 0
set resizes {}
set dbu [$block getDbUnitsPerMicron]
foreach net $over {
    set driver [[$net getFirstOutput] getInst]
    if {[string match electrical_* [lindex [split [$driver getName] /] end]] && [[$driver getMaster] getName] ne "sg13g2_buf_16"} {
        lappend resizes [$driver getName] sg13g2_buf_16
        incr upsized
        continue
    }
    lassign [$driver getLocation] x y
    incr buffered
    # without names of its own the command crashes here (signal 11 in makeNewName)
    if {[catch {insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name electrical_${output}_$buffered -net_name electrical_net_${output}_$buffered} message]} {
        puts "fix: no buffer on [$net getName]: $message"
    }
}
puts "fix: $buffered nets over a slew or capacitance limit buffered at their driver, $upsized drivers upsized"

set_dont_touch [get_nets $port_nets]
set_dont_touch [get_cells $port_cells]

# the top repairs hold in sessions of their own, the slow corner's too (FIX_HOLD=1), since its divided clock
# mixes the corners' latencies when both are loaded
set repair_setup [expr {"slow" in $corners && (![info exists ::env(FIX_SETUP)] || $::env(FIX_SETUP))}]
set repair_hold [expr {[info exists ::env(FIX_HOLD)] ? $::env(FIX_HOLD) : "fast" in $corners}]
# a path that misses setup on the extraction, or holds it by less than the margin, with a stage slewing over 0.8 ns,
# gets a stronger driver there:
# a buffer or inverter takes the next size, and a gate or register a buffer at its output. The resizer judges
# such wires on its own estimate and left u_matcher.current_timestamp[10] at -0.03 ns for three rounds behind a
# buf_2 on 0.37 pF and an o21ai_1 on 0.11 pF (drx_top_route_06). Paths within the margin count too: on slack
# under 0 alone, a nand3_1 at a slew of 0.98 ns on the worst path of a trial's extraction (-0.34 ns) was not
# found in three rounds, likely since the nets that a removed rebuffer chain joins keep the extraction of their
# first piece and read faster (drx_top_route_07, rounds 3 to 5 of the trial).
if {$repair_setup} {
    set slow_stages {}
    foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $setup_margin] {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < 0.8} continue
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
            if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [llength [$net getBTerms]]} continue
            if {$inst ni $slow_stages} { lappend slow_stages $inst $net }
        }
    }
    set stronger 0
    foreach {inst net} $slow_stages {
        incr stronger
        if {[regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind size] && $size < 16} {
            lappend resizes [$inst getName] sg13g2_${kind}_[expr {$size * 2}]
            continue
        }
        lassign [$inst getLocation] x y
        if {[catch {insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name stage_${output}_$stronger -net_name stage_net_${output}_$stronger} message]} {
            puts "fix: no buffer on [$net getName]: $message"
        }
    }
    puts "fix: [expr {[llength $slow_stages] / 2}] slow stages on failing paths given a stronger driver"
}
# a driver named twice keeps its first and larger size
set resized {}
foreach {name master} $resizes {
    if {[dict exists $resized $name]} continue
    dict set resized $name $master
    replace_cell $name $master
}
# the resizer stops on its next command after replace_cell (EST-0104) until the parasitics are read again
if {[dict size $resized]} {
    estimate_parasitics -placement
    foreach corner $corners { read_spef -corner $corner $spefs/$corner.spef }
}

# the port cells are dont_touch, so the resizer stops (RSZ-3006) where it would put a buffer ahead of a port
# buffer that shares its net with other loads: scan_out[16]'s flop drove its port buffer 1,240 um away and four
# gates beside itself, in the top rebuilt from a clean checkout. On that error each such port buffer gets a
# buffer of its own beside it, which the resizer may drive, and the command runs again.
set port_feeds 0
proc isolate_port_cells {} {
    set count 0
    foreach name $::port_cells {
        set inst [$::block findInst $name]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        foreach pin [$inst getITerms] {
            if {![$pin isInputSignal]} continue
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getName] in $::port_nets || [llength [$net getITerms]] < 3} continue
            incr count
            incr ::port_feeds
            lassign [$inst getLocation] x y
            set cell [get_cells [$inst getName]]
            unset_dont_touch $cell
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins -of_objects $cell -filter "direction == input"] \
                -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
                -buffer_name port_feed_${::output}_$::port_feeds -net_name port_feed_net_${::output}_$::port_feeds
            set_dont_touch $cell
        }
    }
    puts "fix: $count port cells given a buffer of their own ahead of the resizer"
    return $count
}
proc resize {args} {
    if {![catch {uplevel #0 $args} message]} return
    if {![string match *RSZ-3006* $message] || [isolate_port_cells] == 0} { error $message }
    uplevel #0 $args
}
# fanout that only the scan shift mode times (three buffers of 9 to 12 loads in drx_top_route_06) is repaired
# in that mode's session
if {$repair_setup || $electrical > 0} { resize repair_design -slew_margin 20 -cap_margin 10 }
if {$repair_setup} { resize repair_timing -setup -setup_margin $setup_margin -repair_tns 100 }
# the resizer can pick an endpoint that holds within the margin behind a port net that it may not buffer, and
# then stops with RSZ-3009 (s_axil_rdata[22] at +0.045 ns in scan shift). The round goes on, and the next one
# judges hold again on its own extraction.
# an output port that holds within the margin gets a delay cell ahead of its port buffer, whose nets the resizer
# may not touch (s_axil_rdata[22] at -0.032 ns in scan shift, drx_top_route_06). The ports are then left out of
# the resizer's hold repair, which stopped on the first of them (RSZ-3009).
# Their margin is 0.1 ns, since flat timing, whose mean clock arrival counts the partitions' registers too, read
# s_axil_rdata[25] 0.05 ns lower than the top alone (-0.009 ns in scan shift, drx_top_route_06).
if {$repair_hold} {
    set delayed 0
    foreach end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0.1] {
        set term [$block findBTerm [get_full_name [get_property $end endpoint]]]
        if {$term eq "NULL" || [$term getIoType] ne "OUTPUT"} continue
        set source [[$term getNet] getFirstOutput]
        if {$source eq "NULL" || ![string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} {
            puts "fix: no port buffer ahead of [$term getName]"
            continue
        }
        set inst [$source getInst]
        set buffer [get_cells [$inst getName]]
        incr delayed
        lassign [$inst getLocation] x y
        unset_dont_touch $buffer
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins -of_objects $buffer -filter "direction == input"] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name port_hold_${output}_$delayed -net_name port_hold_net_${output}_$delayed
        set_dont_touch $buffer
    }
    puts "fix: $delayed output ports given a delay cell for hold"
    set_false_path -hold -to [all_outputs]
}
if {$repair_hold && [catch {repair_timing -hold -hold_margin $hold_margin} message]} {
    puts "fix: hold repair stopped: $message"
}
unset_dont_touch [get_nets $port_nets]
unset_dont_touch [get_cells $port_cells]

# new and resized cells are legalized in the free sites
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# only the nets of those cells are routed again
set touched {}
foreach inst $changed {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getName] in $touched} continue
        lappend touched [$net getName]
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
foreach name $chain_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || $name in $touched} continue
    lappend touched $name
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
# names keep their escapes, so the list is split on spaces and not read as a Tcl list
foreach pin [split [expr {[info exists ::env(FIX_ACCESS_PINS)] ? [string trim $::env(FIX_ACCESS_PINS)] : ""}] " "] {
    if {$pin eq ""} continue
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { error "fix: no instance for $pin" }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend touched [$net getName]
}
puts "fix: [llength $changed] cells new or resized, [llength $touched] nets routed again"
# fillers go back in a session that doesn't route, or a round whose later sessions find nothing passes the
# database on without them (the final database of drx_top_route_06 had lost 182,000)
if {!$route} {
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    write_db $build/$output.odb
    exit
}
global_route -end_incremental -allow_congestion -congestion_iterations 50

# a net whose pins share a cell of the global grid can come out of the incremental global route without guides,
# and the detailed router then leaves it without wires and without a marker (three buffer nets of 4 to 9 um in
# drx_top_route_06). Such a net gets guides on Metal2 and Metal3 over its pins, 3 um around.
set tech [[ord::get_db] getTech]
set margin [expr {3 * [$block getDbUnitsPerMicron]}]
set guided 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [llength [$net getGuides]]} continue
    set boxes {}
    foreach pin [$net getITerms] { lappend boxes [$pin getBBox] }
    foreach pin [$net getBTerms] { lappend boxes [$pin getBBox] }
    if {[llength $boxes] < 2} continue
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set box [odb::new_Rect [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    foreach name {Metal2 Metal3} {
        set layer [$tech findLayer $name]
        odb::dbGuide_create $net $layer $layer $box 0
    }
    incr guided
}
puts "fix: $guided nets without guides given guides over their pins"
global_connect
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 20 -verbose 1

# antennas of the new wires are left to the next round, which finds them with the rest and routes once
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_antennas -report_file $reports/antenna.txt
write_db $build/$output.odb
