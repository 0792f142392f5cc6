set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set development [expr {[info exists ::env(FLAT_DEV)] && $::env(FLAT_DEV) eq "1"}]
file mkdir $out
file delete {*}[glob -nocomplain $out/*.rpt $out/check_setup.txt]
set summary [open $out/summary.txt w]
set failures 0

proc result {status key message} {
    global summary failures
    if {$status eq "FAIL"} { incr failures }
    set line [format "%-4s %s: %s" $status $key $message]
    puts $line
    puts $summary $line
}
proc note {text} {
    global summary
    puts $text
    puts $summary $text
}
proc verdict {} {
    global failures development summary
    if {$failures} {
        note "flat timing FAIL: $failures failed"
    } elseif {$development} {
        note "flat timing on development inputs: nothing failed, which is no result"
    } else {
        note "flat timing PASS"
    }
    close $summary
    exit [expr {$failures > 0}]
}
# whether a driver reaches any load, since an unused output (an SRAM's A_DOUT) has no parasitics
proc loaded {pin} {
    if {$pin eq "NULL"} { return 1 }
    set edges [[lindex [$pin vertices] end] out_edge_iterator]
    set found 0
    while {!$found && [$edges has_next]} {
        set found [expr {[[$edges next] role] eq "wire"}]
    }
    $edges finish
    return $found
}
proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

# the level of a pin: a partition instance, or the top with its ports
proc level {pin} {
    if {[$pin is_top_level_port]} { return top }
    if {[regexp {^(u_rx\d+)/} [get_full_name $pin] -> instance]} { return $instance }
    return top
}

# inputs
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
if {![dict exists $views $corner]} {
    result FAIL inputs "no corner $corner"
    verdict
}
lassign [dict get $views $corner] cell_corner sram_corner
set libs [list $platform_dir/sg13g2_stdcell_$cell_corner.lib \
    $sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib \
    $sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib]
set top_netlist [string trim $::env(FLAT_TOP_NETLIST)]
set rx_netlist [string trim $::env(FLAT_RX_NETLIST)]
set sdc_files $::env(FLAT_SDC)
set top_spef [string trim $::env(FLAT_TOP_SPEF)]
set instance_spefs {}
foreach entry $::env(FLAT_RX_SPEF) {
    lassign [split $entry =] instance file
    dict set instance_spefs $instance $file
}
set missing {}
foreach file [lsort -unique [concat $libs $top_netlist $rx_netlist $sdc_files $top_spef [dict values $instance_spefs]]] {
    if {![file readable $file]} { lappend missing $file }
}
if {![llength $sdc_files]} { lappend missing "SDC of mode $mode" }
if {[llength $missing]} {
    result FAIL inputs "missing [join $missing {, }]"
    verdict
}
note "mode $mode, corner $corner ($cell_corner)"
note "netlists $top_netlist $rx_netlist"
note "constraints $sdc_files"

# libraries and link
foreach lib $libs { read_liberty $lib }
sta::redirect_string_begin
set linked [expr {![catch {
    read_verilog $rx_netlist
    read_verilog $top_netlist
    link_design -no_black_boxes drx_top
} message]}]
set text [sta::redirect_string_end]
set warnings [regexp -all -line {^Warning} $text]
if {!$linked || $warnings} {
    puts $text
    result FAIL link "[expr {$linked ? "$warnings warnings" : $message}] while linking drx_top on drx_rx"
    verdict
}

# partition instances and their pins
set partitions [lsort [lmap cell [get_cells -filter "ref_name == drx_rx" *] { get_full_name $cell }]]
if {$partitions ne {u_rx0 u_rx1 u_rx2 u_rx3}} {
    result FAIL link "drx_rx instances are {$partitions}, not u_rx0 to u_rx3"
} else {
    set open {}
    foreach instance $partitions {
        foreach pin [get_pins $instance/*] {
            if {[get_nets -quiet -of_objects $pin] eq ""} { lappend open [get_full_name $pin] }
        }
    }
    set count [llength [get_pins u_rx0/*]]
    if {[llength $open]} {
        result FAIL link "[llength $open] partition pins open in the top: [lrange $open 0 9]"
    } else {
        result ok link "u_rx0 to u_rx3 linked, $count pins each, all connected"
    }
}

# parasitics, the top first, since each partition's port nets join the top's nets
set spefs {}
if {$top_spef ne ""} { lappend spefs {} $top_spef }
foreach instance $partitions {
    if {[dict exists $instance_spefs $instance]} {
        lappend spefs $instance [dict get $instance_spefs $instance]
    } elseif {!$development} {
        result FAIL inputs "no parasitics for $instance"
    }
}
foreach instance [dict keys $instance_spefs] {
    if {$instance ni $partitions} { result FAIL inputs "parasitics given for $instance, which is no drx_rx instance" }
}
if {$top_spef eq "" && !$development} { result FAIL inputs "no parasitics for the top" }
if {$failures} { verdict }
# the timer keeps '/' as its divider whatever a file gives, or names that hold a slash, which the extraction
# writes under the divider '|', are not found
set spef_warnings 0
foreach {instance file} $spefs {
    sta::redirect_string_begin
    if {$instance eq ""} {
        read_spef $file
    } else {
        read_spef -path $instance $file
    }
    set text [sta::redirect_string_end]
    set count [regexp -all -line {^Warning} $text]
    if {$count} {
        incr spef_warnings $count
        puts [join [lrange [split $text \n] 0 9] \n]
    }
    note "parasitics [expr {$instance eq "" ? "drx_top" : $instance}] $file"
}
if {$spef_warnings} { result FAIL parasitics "$spef_warnings warnings while reading SPEF" }

if {![llength $spefs]} {
    note "no parasitics read: development inputs"
} else {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        result FAIL parasitics "cannot read report_parasitic_annotation"
    } else {
        set bare {}
        set partial_names {}
        set unloaded 0
        set section {}
        foreach line [split $text \n] {
            if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} continue
            if {![regexp {^ (\S.*)$} $line -> name]} continue
            if {$section eq "partially"} {
                lappend partial_names $name
                continue
            }
            if {$section ne "unannotated"} continue
            if {[loaded [sta::find_pin $name]]} {
                lappend bare $name
            } else {
                incr unloaded
            }
        }
        if {[llength $bare] || $partial} {
            result FAIL parasitics "[llength $bare] drivers unannotated: [join [lrange $bare 0 9]];\
                $partial partially annotated: [join [lrange $partial_names 0 9]]"
        } else {
            result ok parasitics "every driver with a load annotated ($unloaded without a load)"
        }
    }
}

# constraints, as signoff reads them
if {!$development} {
    set ::clock_tree_built 1
}
foreach file $sdc_files {
    if {[catch { uplevel #0 [list source $file] } message]} {
        result FAIL constraints "$file: $message"
        verdict
    }
}
if {!$development} {
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
} else {
    note "clocks ideal: development inputs have no clock tree"
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# a register with two clocks or none, or a loop, means that the levels' constraints don't join up
sta::redirect_string_begin
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
set text [string trim [sta::redirect_string_end]]
if {$text ne ""} {
    result FAIL constraints "[lindex [split $text \n] 0] (check_setup.txt)"
} else {
    result ok constraints "every register has one clock, no loop"
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained ne ""} {
    note "[lindex [split $unconstrained \n] 0] (check_setup.txt)"
}
set file [open $out/check_setup.txt w]
puts $file $text\n$unconstrained
close $file

# every endpoint's worst path, by check
set boundary {}
foreach side {max min} {
    set worst($side) {}
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set role [$end check_role]
        set slack [$end slack]
        if {![dict exists $worst($side) $role]} {
            dict set worst($side) $role [list $slack 0.0 0 0]
        }
        lassign [dict get $worst($side) $role] least total violators count
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr violators
        }
        dict set worst($side) $role [list [expr {min($least, $slack)}] $total $violators [incr count]]

        # top register to partition register and back; port paths are the levels' own budgets
        set start [get_property $end startpoint]
        if {[$start is_top_level_port] || [[$end pin] is_top_level_port]} continue
        set from [level $start]
        set to [level [$end pin]]
        if {$from eq $to} continue
        set key [list $side [expr {$from eq "top" ? "$to in" : "$from out"}]]
        if {![dict exists $boundary $key] || $slack < [lindex [dict get $boundary $key] 0]} {
            dict set boundary $key [list $slack [get_full_name $start] [$end pin]]
        }
    }
}

note [format "%-6s %-24s %10s %10s %9s %9s" side check "WNS (ns)" "TNS (ns)" violators endpoints]
foreach side {max min} {
    dict for {role figures} $worst($side) {
        lassign $figures least total violators count
        note [format "%-6s %-24s %10s %10s %9d %9d" $side $role [ns $least] [ns $total] $violators $count]
        if {$least < 0} {
            result FAIL slack "$side $role WNS [ns $least] ns, TNS [ns $total] ns, $violators endpoints"
        }
    }
    if {![dict size $worst($side)]} { result FAIL slack "no $side path found" }
}

# paths across the partition boundary
note [format "%-6s %-10s %10s  %s" side crossing "slack (ns)" "startpoint -> endpoint"]
foreach instance $partitions {
    foreach side {max min} {
        foreach direction {in out} {
            set key [list $side "$instance $direction"]
            if {![dict exists $boundary $key]} {
                result FAIL boundary "no $side path $direction of $instance"
                continue
            }
            lassign [dict get $boundary $key] slack start pin
            set finish [get_full_name $pin]
            note [format "%-6s %-10s %10s  %s -> %s" $side "$instance $direction" [ns $slack] $start $finish]
            if {$slack < 0} { result FAIL boundary "$side $instance $direction [ns $slack] ns from $start to $finish" }
            report_checks -path_delay $side -to $pin -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
                >> $out/boundary_$side.rpt
        }
    }
}

# worst paths of each group
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/hold.rpt

# clock arrival at the partitions' registers against the top's
note [format "%-12s %-6s %9s %9s %9s %9s %12s" clock level registers "min (ns)" "mean" "max" "mean - top"]
dict for {clock pins} [::clock_arrival::latencies] {
    if {![[sta::find_clock $clock] is_propagated]} {
        note [format "%-12s ideal" $clock]
        continue
    }
    set times {}
    dict for {pin corners} $pins {
        dict lappend times [level $pin] [lindex [dict values $corners] 0]
    }
    set reference {}
    foreach group [concat top $partitions] {
        if {![dict exists $times $group]} continue
        set values [dict get $times $group]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        if {$group eq "top"} { set reference $mean }
        set offset [expr {$reference eq "" ? "-" : [ns [expr {$mean - $reference}]]}]
        note [format "%-12s %-6s %9d %9s %9s %9s %12s" $clock $group [llength $values] [ns [tcl::mathfunc::min {*}$values]] \
            [ns $mean] [ns [tcl::mathfunc::max {*}$values]] $offset]
    }
}

verdict
