set frozen_path $::env(FROZEN_DB)
set eco_path $::env(ECO_DB)

# Pins, their order and the die and core areas are left to the sign-off command's frozen check. That check
# sees macros only as part of every cell's placement, which the ECO is free to change.

# macros of one database, each as master, location in um and orientation
proc read_macros {path} {
    if {![file readable $path]} {
        puts "FAIL frozen: no figure (cannot read $path)"
        exit 1
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
        puts "FAIL frozen: no figure (cannot read $path: $message)"
        exit 1
    }
    set block [[$db getChip] getBlock]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set macros [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        lassign [$inst getLocation] x y
        dict set macros [$inst getName] [list [$master getName] \
            [format "(%.3f, %.3f)" [expr {$x / $dbu}] [expr {$y / $dbu}]] [$inst getOrient]]
    }
    if {[dict size $macros] == 0} {
        puts "FAIL frozen: no figure (no macro in $path)"
        exit 1
    }
    odb::dbDatabase_destroy $db
    return $macros
}

set frozen [read_macros $frozen_path]
set eco [read_macros $eco_path]

set differences 0
proc differ {message} {
    global differences
    incr differences
    puts "FAIL frozen: $message"
}

foreach name [lsort [dict keys $frozen]] {
    if {![dict exists $eco $name]} {
        differ "macro $name is missing from the ECO database"
        continue
    }
    foreach field {master location orientation} was [dict get $frozen $name] is [dict get $eco $name] {
        if {$was ne $is} { differ "macro $name $field $was in the frozen database, $is in the ECO database" }
    }
}
foreach name [lsort [dict keys $eco]] {
    if {![dict exists $frozen $name]} {
        differ "macro $name is new in the ECO database"
    }
}

if {$differences} {
    puts "frozen check: [expr {$differences == 1 ? "1 difference" : "$differences differences"}]"
    exit 1
}
puts "PASS frozen: [dict size $frozen] macros with the same master, location and orientation in both databases"
