read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# the first SRAM by name moved one placement site east
set srams [lsort [lmap inst [$block getInsts] {
    expr {[string match RM_IHPSG13_* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
set sram [$block findInst [lindex $srams 0]]
set site [[lindex [$block getRows] 0] getSite]
lassign [$sram getLocation] x y
$sram setPlacementStatus PLACED
$sram setLocation [expr {$x + [$site getWidth]}] $y
$sram setPlacementStatus FIRM

write_db $::env(MOVED_DB)
set file [open $::env(MOVED_DB).name w]
puts $file [$sram getName]
close $file
puts "moved [$sram getName] by [$site getWidth] dbu"
