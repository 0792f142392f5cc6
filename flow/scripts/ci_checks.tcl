source $::env(FLOW_DIR)/scripts/setup.tcl
set mode $::env(MODE)
read_db $build/3_place.odb
read_sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SCAN)}]
set failures 0

# every endpoint constrained
# check_setup also lists a synchronizer input fed only by an asynchronous port, which its set_max_delay bounds,
# so a listed endpoint with a timed path counts as constrained.
with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}
set open_endpoints {}
set block_pins 0
foreach line [lrange [split [string trim $text] "\n"] 1 end] {
    set name [string trim $line]
    # a forwarded clock's port is the clock's own source, not an endpoint
    if {$name eq "" || $name in $clock_sources} continue
    # the partition's views are written in the functional mode only, so in scan shift their sample inputs
    # have no clock. Those paths are left to flat timing.
    if {$mode eq "scan_shift" && [regexp {^u_rx[0-3]/} $name]} { incr block_pins; continue }
    set object [expr {[llength [get_pins -quiet $name]] ? [get_pins $name] : [get_ports $name]}]
    set bounded 0
    foreach path_end [find_timing_paths -to $object -path_delay max] {
        if {[get_property $path_end slack] < 1e10} { set bounded 1 }
    }
    if {!$bounded} { lappend open_endpoints $name }
}
if {$block_pins} {
    puts "note $mode: $block_pins partition pins left to flat timing"
}
if {[llength $open_endpoints]} {
    puts "FAIL $mode: [llength $open_endpoints] unconstrained endpoints: [lrange $open_endpoints 0 9]"
    incr failures
}

if {$mode eq "func"} {
    # macros fixed, inside the core, on the grid and apart
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    foreach inst $macros {
        set box [$inst getBBox]
        set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
        if {!$inside || [$inst getPlacementStatus] ni {FIRM LOCKED} || [$box xMin] % 5 || [$box yMin] % 5} {
            puts "FAIL macro [$inst getName] is not fixed on the grid inside the core"
            incr failures
        }
        foreach other $macros {
            set obox [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                puts "FAIL macro [$inst getName] overlaps [$other getName]"
                incr failures
            }
        }
    }
    if {[catch {check_placement -verbose} message]} {
        puts "FAIL placement: $message"
        incr failures
    }

    # every supply pin on its grid
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            puts "FAIL grid $net: $message"
            incr failures
        }
    }
}

if {$failures} {
    puts "ci checks ($mode): $failures failures"
    exit 1
}
puts "ci checks ($mode): passed"
