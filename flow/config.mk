# ------------------------------------------------------------------------------
# config.mk    Synthesis settings for OpenROAD-flow-scripts
# ------------------------------------------------------------------------------

# Design
export DESIGN_NAME     = okehampton_che
export DESIGN_NICKNAME = okehampton_che
export PLATFORM        = sky130hd
export VERILOG_FILES   = $(RTL_FILES)
export SDC_FILE        = $(PROJECT_DIR)/constraints/flow.sdc

# Kit views
SC_LIB_DIR   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# The run-time copies drop the macros' 0.04 ns pin slew limit, which no cell meets.
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(KIT_DIR)/$(m).lib)
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(KIT_DIR)/$(m).lef)

# Corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Synthesis
# Full and half adders from the kit map the multipliers' partial-product
# sums, which took the netlist from 83,432 to 49,366 cells.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 1
export ADDER_MAP_FILE         = $(PLATFORM_DIR)/cells_adders_hd.v
export ABC_CLOCK_PERIOD_IN_PS = 12660
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_registers.tcl
export VERILOG_TOP_PARAMS     = $(if $(INTERP_TAPS),INTERP_TAPS $(INTERP_TAPS))

# Gate adders in the loop and canceller
ifeq ($(LOOP_ADDERS),fast)
export SYNTH_SCRIPT       = $(PROJECT_DIR)/flow/synth_adders.tcl
export FAST_ADDER_MODULES = correction_loop canceller
endif

# Machine
export NUM_CORES = 8
