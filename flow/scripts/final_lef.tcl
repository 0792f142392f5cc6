# the top was placed and routed on an earlier abstract of the partition, whose obstructions began 0.48 um further
# from its west edge; no top wire lies in that strip. The final database is read again from its DEF with the
# partition's final abstract, so that it carries the master that sign-off and the chip are given.
set build $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $::env(ABSTRACT_DIR)/drx_rx.lef
read_def $build/6_final.def
write_db $build/6_final.odb
