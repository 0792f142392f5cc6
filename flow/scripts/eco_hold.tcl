# the top's hold repair on the routed database, at the fast corner alone (CORNERS=fast), ahead of the repair
# stage (eco.tcl), which then repairs setup at the slow corner alone and routes (setup.tcl gives the reason).
source $::env(FLOW_DIR)/scripts/setup.tcl
if {$corners ne "fast"} { error "eco_hold.tcl: run with CORNERS=fast, not '$corners'" }
read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5
set reports $build/reports/5_2_hold
file mkdir $reports

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/routed.spef
read_spef -corner fast $reports/routed.spef
report_worst_slack -min

# only new cells move
remove_fillers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
repair_timing -hold -hold_margin 0.05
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

# the wires of nets whose pins changed go; the repair stage routes every net again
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
puts "eco hold: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $touched wires removed"
write_db $build/5_2_hold.odb
