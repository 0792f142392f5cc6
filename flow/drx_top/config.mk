export DESIGN_NAME = drx_top
export DESIGN_NICKNAME = drx_top
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/drx_top.func.sdc
export SYNTH_HDL_FRONTEND = slang

# the partition is a hardened block at this level, and the output buffer macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SYNTH_BLACKBOXES = drx_rx
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
SRAM_LIB = $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIB)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_LIB)_typ_1p20V_25C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_LIB)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# map at the slow corner, where the period is signed off. The partition's SRAM view is read only so that the
# partition's own files parse while the partition itself is a black box.
export LIB_FILES = $(SLOW_LIB_FILES) $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# mapping
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
# flat, since the size-based hierarchy pass stops on the partition, a black box without an area
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/drx_top/keep_matcher.tcl
