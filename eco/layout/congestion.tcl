# congestion of a placed ECO database before its route (CONGESTION_DB): the densest 100 um tiles of cell area,
# then a full global route with the flow's layers and adjustments, whose congestion map goes to CONGESTION_REPORT
# (an incremental route writes none)
read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {100 * $dbu}]
set area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
    lassign [$inst getLocation] x y
    dict incr area "[expr {$x / $tile}] [expr {$y / $tile}]" [expr {[$master getWidth] * [$master getHeight]}]
}
set tiles {}
dict for {key value} $area { lappend tiles [list [expr {double($value) / ($tile * $tile)}] $key] }
foreach entry [lrange [lsort -real -decreasing -index 0 $tiles] 0 4] {
    lassign $entry density key
    lassign $key x y
    puts [format "congestion: tile at (%d, %d) um holds cells over %.2f of its area" [expr {$x * 100}] [expr {$y * 100}] $density]
}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 100 -congestion_report_file $::env(CONGESTION_REPORT) -allow_congestion -verbose
