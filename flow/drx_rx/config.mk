export DESIGN_NAME = drx_rx
export DESIGN_NICKNAME = drx_rx
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(RX_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/drx_rx.func.sdc
export SYNTH_HDL_FRONTEND = slang

# partition buffer macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
SRAM_LIB = $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIB)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_LIB)_typ_1p20V_25C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_LIB)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# map at the slow corner, where the period is signed off
export LIB_FILES = $(SLOW_LIB_FILES)

# mapping
# the area script maps for delay here and met the period where the speed script missed by over a nanosecond
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/drx_rx/keep_row_registers.tcl
