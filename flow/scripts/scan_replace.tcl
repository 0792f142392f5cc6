source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $build/2_3_pins.odb
read_sdc $::env(SDC_SCAN)

# every flop takes its scan twin before the grid is built, since scan_replace fails once it exists
scan_replace

# scan enables join the port now, the chains are stitched after placement
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set count 0
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin eq "NULL" || ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    $pin connect $enable
    incr count
}
puts "scan flops: $count"

write_db $build/2_4_scan.odb
