set db $::env(CHECK_DB)
set out_dir $::env(CHECK_OUT)
set partition_master drx_rx
set partition_count 4
set widest_channel 40.0
set margin 20.0
# the die is rounded up to the placement grid, so a margin may exceed 20 um by a fraction of a micron
set margin_slack 0.5

if {![file exists $db]} {
    puts "FAIL channels: no figure ($db does not exist)"
    exit 1
}
read_db $db
# an edit of the database in memory, for the check's own failing case
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc um {value} {
    return [format %.2f [expr {$value / $::dbu}]]
}
proc count_of {count noun} {
    return [expr {$count == 1 ? "1 $noun" : "$count ${noun}s"}]
}
proc overlaps {box rect} {
    lassign $rect x0 y0 x1 y1
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# partitions from west to east
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
}
set partitions [lmap pair [lsort -integer -index 0 $partitions] { lindex $pair 1 }]
if {[llength $partitions] != $partition_count} {
    puts "FAIL channels: no figure ([llength $partitions] instances of $partition_master, expected $partition_count)"
    exit 1
}

set problems {}

# channel widths
set channels {}
set widths {}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    set a [$west getBBox]
    set b [$east getBBox]
    set width [expr {[$b xMin] - [$a xMax]}]
    lappend widths [um $width]
    if {$width <= 0 || $width > $widest_channel * $dbu} {
        lappend problems "[$west getName] to [$east getName] is [um $width] um"
    }
    lappend channels [list [$west getName]/[$east getName] \
        [list [$a xMax] [expr {min([$a yMin], [$b yMin])}] [$b xMin] [expr {max([$a yMax], [$b yMax])}]]]
}

# margins
set west_margin [expr {[[[lindex $partitions 0] getBBox] xMin] - [$die xMin]}]
set east_margin [expr {[$die xMax] - [[[lindex $partitions end] getBBox] xMax]}]
set south_margins [lmap inst $partitions { expr {[[$inst getBBox] yMin] - [$die yMin]} }]
set margins [list west $west_margin east $east_margin south [tcl::mathfunc::min {*}$south_margins] \
    south [tcl::mathfunc::max {*}$south_margins]]
foreach {side value} $margins {
    if {$value < $margin * $dbu || $value > ($margin + $margin_slack) * $dbu} {
        lappend problems "$side margin [um $value] um"
    }
}
set south_text [um [lindex $margins 5]]
if {[lindex $margins 5] != [lindex $margins 7]} {
    set south_text "[um [lindex $margins 5]] to [um [lindex $margins 7]]"
}

# cells in the channels
set report [open $out_dir/channels.txt w]
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} continue
    foreach channel $channels {
        lassign $channel name rect
        if {[overlaps [$inst getBBox] $rect]} {
            incr cells
            puts $report "cell [$inst getName] ([[$inst getMaster] getName]) in $name"
        }
    }
}

# signal wires in the channels
set wires 0
set routed 0
set signal_nets 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr signal_nets
    set boxes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr routed
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                # a via counts by its outline (this OpenROAD's dbShape has no getViaBoxes)
                lappend boxes [$path_shape cget -shape]
            }
        }
    }
    foreach special [$net getSWires] {
        foreach box [$special getWires] { lappend boxes $box }
    }
    foreach box $boxes {
        foreach channel $channels {
            lassign $channel name rect
            if {[overlaps $box $rect]} {
                incr wires
                puts $report [format "wire %s in %s at %s %s %s %s" [$net getName] $name \
                    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
            }
        }
    }
}
close $report
if {$cells > 0} { lappend problems "[count_of $cells cell] in the channels" }
if {$wires > 0} { lappend problems "[count_of $wires {signal wire shape}] in the channels" }

set figure [format "widths %s um; margins west %s, east %s, south %s um; %s and %s in the channels, %d of %d signal nets routed" \
    [join $widths ", "] [um $west_margin] [um $east_margin] $south_text [count_of $cells cell] \
    [count_of $wires {signal wire shape}] $routed $signal_nets]
if {[llength $problems]} {
    puts "FAIL channels: $figure ([join $problems {; }])"
    exit 1
}
puts "PASS channels: $figure"
