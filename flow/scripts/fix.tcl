source $::env(FLOW_DIR)/scripts/setup.tcl
# the last repair on the routed database. The repair stage's last antenna rounds add diodes after its timing
# repair, and their load broke slew, capacitance and setup into an SRAM (run drx_rx_route_04), so here the
# diodes go in first and the timing repair sees them.
read_db $build/5_3_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5
set reports $build/reports/5_4_fix
file mkdir $reports
set block [ord::get_db_block]

# the slow corner's extraction is scaled by 1.12, as sign-off scales it. Unscaled, this stage read +0.53 ns on a
# path into an SRAM's A_MEN where sign-off read -0.243 ns, its gates being small cells on long wires.
proc extract {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::reports/$name.spef
    if {"fast" in $::corners} { read_spef -corner fast $::reports/$name.spef }
    if {"slow" in $::corners} {
        adjust_rc -res_factor 1.12 -cc_factor 1.12 -gndc_factor 1.12
        write_spef $::reports/${name}_slow.spef
        read_spef -corner slow $::reports/${name}_slow.spef
    }
}

proc report {name} {
    puts "fix: $name"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_check_types -max_slew -max_capacitance -violators > $::reports/electrical_$name.txt
    puts "fix: [llength [regexp -all -inline {VIOLATED} [read [open $::reports/electrical_$name.txt]]]] electrical misses"
}

extract routed
report before

# diodes first, with every cell in place
remove_fillers
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
set violations [check_antennas]
if {![string is integer -strict $violations]} { error "fix: check_antennas gave '$violations'" }
puts "fix: $violations antenna nets"
if {$violations > 0} {
    repair_antennas -ratio_margin 10
    check_placement -verbose
}

# slew, capacitance, setup and hold on the extracted wires. New nets have no parasitics until routed, so the
# margins allow for them: sign-off extracts the slow corner with 1.12 times this resistance and capacitance.
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
# the full detailed route and the diodes after it cost SRAM inputs up to 0.16 ns of slew and 0.07 ns of hold
# against this stage's estimate (run drx_rx_route_05)
repair_design -slew_margin 50 -cap_margin 20
if {"slow" in $corners} { repair_timing -setup -setup_margin 0.3 -repair_tns 100 }
if {"fast" in $corners} { repair_timing -hold -hold_margin 0.1 }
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

# every signal wire goes, and the router follows the guides again. With the untouched nets' wires kept, the
# detailed route started at 262,808 markers (run drx_rx_route_05). The first detailed route also left short
# diagonal pieces at off-grid SRAM and port pins, which the router can't read back (DRT-1010).
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "fix: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added"
global_route -end_incremental
global_connect
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 20 -verbose 1

# antennas of the new routes
for {set round 1} {$round <= 2} {incr round} {
    set violations [check_antennas]
    if {![string is integer -strict $violations]} { error "fix: check_antennas gave '$violations'" }
    puts "fix: antenna round $round: $violations nets"
    if {$violations == 0} break
    repair_antennas -ratio_margin 10
    check_placement -verbose
    detailed_route -output_drc $reports/drc.rpt -droute_end_iter 20 -verbose 1
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_antennas -report_file $reports/antenna.txt
write_db $build/5_4_fix.odb

# the extraction drops the router's patches, so it follows the database: written after it, run drx_rx_route_05
# came to sign-off with 31,658 Metal2 minimum-area markers
extract fixed
report after
