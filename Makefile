# ------------------------------------------------------------------------------
# Makefile    Build targets of the Okehampton-CHE block
# ------------------------------------------------------------------------------

# ==============================================================================
# RTL checks
# ==============================================================================

TOP_BUILD     ?= build/top
TOP_THREADS   ?= 4
LINT_FILES    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CELL_VERILOG   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
MACRO_VERILOG  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
MACRO_MODELS   = $(MACRO_VERILOG)/sky130_sram_2kbyte_1rw1r_32x512_8.v \
                 $(MACRO_VERILOG)/sky130_sram_1kbyte_1rw1r_32x256_8.v
CELL_MODELS    = $(CELL_VERILOG)/primitives.v $(CELL_VERILOG)/sky130_fd_sc_hd.v
CELL_STUBS     = $(CELL_VERILOG)/sky130_fd_sc_hd__blackbox.v
VERILATOR_KIT  = -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps $(TOP_BUILD)/kit.vlt \
                 $(addprefix -v ,$(CELL_MODELS) $(MACRO_MODELS))

.PHONY: lint lint-verilator lint-yosys test-ring

lint: lint-verilator lint-yosys

# Kit models are read as libraries, and their own warnings are not the design's.
$(TOP_BUILD)/kit.vlt:
	@mkdir -p $(@D)
	printf '`verilator_config\nlint_off -file "*/sky130_fd_sc_hd*"\nlint_off -file "*/primitives.v"\nlint_off -file "*/sky130_sram_*"\n' > $@

# Lint reads the cells as stubs, which is quicker than their models by minutes.
lint-verilator: $(TOP_BUILD)/kit.vlt
	verilator --lint-only --timescale 1ns/1ps $(TOP_BUILD)/kit.vlt $(addprefix -v ,$(CELL_STUBS) $(MACRO_MODELS)) \
	    $(LINT_FILES) --top-module okehampton_che

lint-yosys:
	@mkdir -p $(TOP_BUILD)
	yosys -q -l $(TOP_BUILD)/elaborate.log -p "read_verilog -lib $(CELL_STUBS); \
	    read_verilog -lib $(MACRO_MODELS); read_slang $(LINT_FILES) --top okehampton_che; \
	    hierarchy -check -top okehampton_che"

# Unit test of the ring node and the apply crossing
RING_TEST_FILES = rtl/che_pkg.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/ring_node.sv \
                  rtl/config_sync.sv tests/ring_config_tb.sv

test-ring: $(TOP_BUILD)/kit.vlt
	verilator --binary --timing -j $(TOP_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY $(VERILATOR_KIT) \
	    --top-module ring_config_tb -Mdir $(TOP_BUILD)/ring_config -o ring_config_tb $(RING_TEST_FILES) \
	    > $(TOP_BUILD)/ring_config_build.log
	$(TOP_BUILD)/ring_config/ring_config_tb | tee $(TOP_BUILD)/ring_config.log
	@tail -n 20 $(TOP_BUILD)/ring_config.log | grep -q '^TEST PASS'
