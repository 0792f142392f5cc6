source $::env(FLOW_DIR)/scripts/setup.tcl
set stage $::env(EXTRACT_STAGE)
set out $::env(EXTRACT_DIR)
file mkdir $out
read_db $build/$stage.odb

# the final stage's metal fill couples into every net, so a database without it gets the same fill here
set fill 0
foreach inst [[ord::get_db_block] getFills] { incr fill; break }
if {$fill == 0} {
    density_fill -rules $platform_dir/fill.json
}

# contact and via resistance per cut as sign-off takes it
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/typ.spef

# sign-off scales the capacitance by 1.12 at the slow corner and by 0.88 at the fast one
foreach {corner unit} {slow 1.12 fast 0.88} {
    exec sed -e "s/^\\*C_UNIT 1 PF$/*C_UNIT $unit PF/" $out/typ.spef > $out/$corner.spef
    if {[exec grep -c "^\\*C_UNIT $unit PF$" $out/$corner.spef] != 1} { error "extract: no C_UNIT in $out/$corner.spef" }
}
puts "extract: $stage to $out"
