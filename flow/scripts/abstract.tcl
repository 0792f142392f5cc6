set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set stage $::env(ABSTRACT_STAGE)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set abstract_dir [expr {[info exists ::env(ABSTRACT_OUT)] ? $::env(ABSTRACT_OUT) : $::env(ABSTRACT_DIR)}]
set_thread_count $::env(NUM_CORES)
file mkdir $abstract_dir

# one corner a session, or the view takes the slow corner's clock-to-output
set names {slow {stdcell slow_1p08V_125C sram slow_1p08V_125C} fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
           typ {stdcell typ_1p20V_25C sram typ_1p20V_25C}}
set sram_master [expr {$level eq "drx_rx" ? "RM_IHPSG13_2P_512x32_c2_bm_bist" : "RM_IHPSG13_1P_512x32_c2_bm_bist"}]
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $names $corner stdcell].lib
read_liberty $sram_dir/lib/${sram_master}_[dict get $names $corner sram].lib
if {$level eq "drx_top"} { read_liberty $::env(ABSTRACT_DIR)/drx_rx_$corner.lib }
read_db $build/$stage.odb

# the functional constraints have no driving cell on clock ports, which the model would count into every arc
set ::abstract_view 1
source $platform_dir/setRC.tcl
if {$stage eq "6_final"} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
    # the corner's capacitance scaling, as sign-off reads it: 1.12 slow, 0.88 fast
    set unit [dict get {slow 1.12 fast 0.88 typ 1} $corner]
    set scale [list -e "s/^\\*C_UNIT 1 PF$/*C_UNIT $unit PF/"]
    # the top's final database is read back from its DEF (final_lef.tcl), which drops the matcher's module: the
    # timer then finds no instance or net that the SPEF names u_matcher/NAME, and the matcher's 21,836 drivers were
    # left without parasitics, which moved the arcs of the scan ports whose chains pass through it by up to
    # 1.1 ns. In this session (it writes no database) such names take '__' for '/', in the SPEF's name map too.
    if {$level eq "drx_top"} {
        set renamed 0
        foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
            if {[string first / [$object getName]] >= 0} {
                $object rename [string map {/ __} [$object getName]]
                incr renamed
            }
        }
        puts "abstract: $renamed instance and net names with '/' renamed"
        lappend scale -e {:a} -e {s|^\(\*[0-9][0-9]* [^ /]*\)/|\1__|} -e {ta}
    }
    exec sed {*}$scale $build/6_final.spef > $abstract_dir/$corner.spef
    read_spef $abstract_dir/$corner.spef
    file delete $abstract_dir/$corner.spef
    # every driver with a load must have its parasitics, or the view is wrong without a word
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} { error "abstract: no annotation report" }
    set bare {}
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ partially} $line]} break
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} { error "abstract: unannotated driver $name not found" }
        set net [$pin net]
        if {$net ne "NULL" && $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend bare $name
        }
    }
    if {[llength $bare] || $partial} {
        error "abstract: [llength $bare] loaded drivers without parasitics ([lrange $bare 0 4]), $partial partially annotated"
    }
    puts "abstract: every driver with a load has parasitics"
} elseif {[string match {[45]_*} $stage]} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
} else {
    read_sdc $::env(SDC_FUNC)
    estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner $abstract_dir/${level}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
}
