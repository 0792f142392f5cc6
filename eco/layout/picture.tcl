# picture of an ECO layout (PICTURE_DB) against its frozen database (PICTURE_FROZEN): the cells that the frozen
# database does not hold in red, the released cells grey, macros light grey, pins red; written to PICTURE_SVG
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(PICTURE_FROZEN)
set released {}
foreach inst [[[$frozen_db getChip] getBlock] getInsts] { dict set released [$inst getName] 1 }
odb::dbDatabase_destroy $frozen_db
read_db $::env(PICTURE_DB)

set block [ord::get_db_block]
set die [$block getDieArea]
set width_px [expr {[info exists ::env(PICTURE_WIDTH)] ? double($::env(PICTURE_WIDTH)) : 900.0}]
set scale [expr {$width_px / [$die dx]}]
set height_px [expr {round([$die dy] * $scale)}]
proc rect {box fill {stroke none}} {
    global scale die height_px
    set x [expr {([$box xMin] - [$die xMin]) * $scale}]
    set y [expr {$height_px - ([$box yMax] - [$die yMin]) * $scale}]
    set w [expr {max(([$box xMax] - [$box xMin]) * $scale, 0.6)}]
    set h [expr {max(([$box yMax] - [$box yMin]) * $scale, 0.6)}]
    return [format {<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s" stroke="%s"/>} $x $y $w $h $fill $stroke]
}
set out [open $::env(PICTURE_SVG) w]
puts $out [format {<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">} [expr {int($width_px)}] $height_px]
puts $out [rect $die white black]
set new {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} continue
    if {[dict exists $released [$inst getName]]} {
        puts $out [rect [$inst getBBox] #b0b0b0]
    } else {
        lappend new $inst
    }
}
foreach inst $new { puts $out [rect [$inst getBBox] #d62728] }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { puts $out [rect [$inst getBBox] #e8e8e8 black] }
}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] { puts $out [rect [$pin getBBox] red] }
}
puts $out "</svg>"
close $out
puts "picture: [llength $new] cells not in the frozen database"
