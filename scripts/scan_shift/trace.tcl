read_db $::env(SCAN_DB)
set out $::env(SCAN_OUT)

# a deliberate fault, for the self-test
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
    source $::env(SCAN_EDIT)
}

set block [ord::get_db_block]
set level [$block getName]
write_verilog $out/netlist.v

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbp* $master]} {
        lappend scan_flops $inst
    } elseif {[regexp {^sg13g2_(df|dlh|dll|sdfbbp)} $master]} {
        incr plain_flops
    }
}
puts "scan flops: [llength $scan_flops], other flops and latches: $plain_flops"

# the partition's chains, for a top that holds it as a block
set partition_chains {}
if {[info exists ::env(SCAN_PARTITION)] && $::env(SCAN_PARTITION) ne ""} {
    set file [open $::env(SCAN_PARTITION)]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^chain (\d+) length (\d+) inverters (\d+) last (\S+)} $line -> index length inverters last]} {
            dict set partition_chains $index [list $length $inverters $last]
        }
    }
    close $file
}

proc driver {net} {
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} { return [list port [$term getName]] }
    }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return [list pin $pin] }
    }
    return {none}
}

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

# each chain followed back from its output port: scan flops through SCD, repair buffers and inverters through A,
# a partition from its scan_out pin to its scan_in pin
set port_count [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_out\[*\]}]]
set chained [dict create]
set lengths [dict create]
set own {}
set step_limit [expr {4 * [llength [$block getInsts]]}]
set result [open $out/chains.txt w]
for {set index 0} {$index < $port_count} {incr index} {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set length 0
    set inverters 0
    set last ""
    set through_partition 0
    set broken ""
    set steps 0
    while {$broken eq ""} {
        if {[incr steps] > $step_limit} { set broken "loops"; break }
        if {$net eq "NULL"} { set broken "ends on an unconnected pin"; break }
        set from [driver $net]
        if {[lindex $from 0] eq "none"} { set broken "net [$net getName] has no driver"; break }
        if {[lindex $from 0] eq "port"} {
            if {[lindex $from 1] ne "scan_in\[$index\]"} { set broken "starts at port [lindex $from 1]" }
            break
        }
        set pin [lindex $from 1]
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        set pin_name [[$pin getMTerm] getName]
        if {[string match sg13g2_sdfrbp* $master] && $pin_name eq "Q"} {
            if {[dict exists $chained $inst]} { set broken "passes [$inst getName] twice"; break }
            dict set chained $inst $index
            if {$last eq ""} { set last [$inst getName] }
            incr length
            set net [[$inst findITerm SCD] getNet]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            incr inverters
            set net [[$inst findITerm A] getNet]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin_name -> partition_index]} {
            set partition "u_rx[expr {$index / 4}]"
            if {[$inst getName] ne $partition || $partition_index != $index % 4} {
                set broken "reaches [$inst getName]/$pin_name, not $partition/scan_out\[[expr {$index % 4}]\]"
                break
            }
            if {![dict exists $partition_chains $partition_index]} {
                set broken "reaches $partition/$pin_name, whose chain inside the partition was not traced"
                break
            }
            lassign [dict get $partition_chains $partition_index] partition_length partition_inverters partition_last
            incr length $partition_length
            incr inverters $partition_inverters
            if {$last eq ""} { set last "$partition/$partition_last" }
            set through_partition 1
            set net [[$inst findITerm "scan_in\[$partition_index\]"] getNet]
        } else {
            set broken "meets [$inst getName]/$pin_name ($master)"
        }
    }
    if {$broken ne ""} {
        fail "chain $index: after $length flops back from scan_out\[$index\], it $broken"
        puts $result "chain $index length 0 inverters 0 broken"
        continue
    }
    puts "chain $index: $length flops, inverters $inverters, ends at $last"
    puts $result "chain $index length $length inverters $inverters last $last"
    dict set lengths $index $length
    if {!$through_partition} { lappend own $length }
}
close $result

# every scan flop on exactly one chain. A register that can't shift, its scan enable tied low and its scan input
# on its own data (the axil_clk divider, a clock source), is named and left out.
set held 0
foreach inst $scan_flops {
    if {[dict exists $chained $inst]} continue
    set enable [[$inst findITerm SCE] getNet]
    set tied 0
    if {$enable ne "NULL"} {
        foreach pin [$enable getITerms] {
            if {[$pin isOutputSignal] && [[[$pin getInst] getMaster] getName] eq "sg13g2_tielo"} { set tied 1 }
        }
    }
    if {$tied && [[$inst findITerm SCD] getNet] eq [[$inst findITerm D] getNet]} {
        puts "held out of the chains: [$inst getName] (scan enable tied low, scan input on its data)"
        incr held
    }
}
set missing [expr {[llength $scan_flops] - [dict size $chained] - $held}]
if {$missing} { fail "coverage: $missing of [llength $scan_flops] scan flops are on no chain" }

# the level's own chains within 10% of each other
if {[llength $own]} {
    set longest [tcl::mathfunc::max {*}$own]
    set shortest [tcl::mathfunc::min {*}$own]
    set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
    puts [format "balance: own chains %s, spread %.1f%%" [join $own ", "] $spread]
    if {$spread > 10.0} { fail "balance: own chains differ by [format %.1f $spread]%, more than 10%" }
}

set file [open $out/lengths.hex w]
for {set index 0} {$index < $port_count} {incr index} {
    puts $file [format %x [expr {[dict exists $lengths $index] ? [dict get $lengths $index] : 0}]]
}
close $file

puts "trace $level: $failures failures"
