set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(NUM_CORES)

# views by level
if {$level eq "drx_rx"} {
    set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
    set blocks {}
} else {
    set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist
    set blocks {drx_rx}
}
set abstract_dir $::env(ABSTRACT_DIR)

# corners
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner slow $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib
read_liberty -corner fast $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib
foreach block $blocks {
    read_liberty -corner slow $abstract_dir/${block}_slow.lib
    read_liberty -corner fast $abstract_dir/${block}_fast.lib
}

# cells kept out of repair
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
