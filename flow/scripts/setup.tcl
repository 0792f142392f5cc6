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

# corners, both unless the stage asks for one. With both loaded, the timer mixes the corners in the divided
# axil_clk's latency: at the top's clock tree it read -4.33 ns of hold where the fast corner alone reads
# -0.13 ns, and -1.02 ns of setup into the axil_clk registers where the slow corner alone reads +2.05 ns. The
# top therefore runs each session with one corner, as sign-off times it: the slow one, and the fast one for
# hold repair (flow.mk).
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
define_corners {*}$corners
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast}
}
foreach corner $corners {
    lassign [dict get $views $corner] cells sram block_view
    read_liberty -corner $corner $platform_dir/lib/${cells}.lib
    read_liberty -corner $corner $sram_dir/lib/${sram_master}_${sram}.lib
    foreach block $blocks {
        read_liberty -corner $corner $abstract_dir/${block}_${block_view}.lib
    }
}

# cells kept out of repair
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
