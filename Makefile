# ------------------------------------------------------------------------------
# Makefile    Build targets of the Okehampton-CHE block
# ------------------------------------------------------------------------------

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE

# ==============================================================================
# Physical flow: synthesis to placement
# ==============================================================================

# An empty INTERP_TAPS leaves the RTL's default.
BUILD       ?= build/flow
NUM_CORES   ?= 8
INTERP_TAPS ?=
OPENROAD    ?= openroad

# LOOP_ADDERS=fast leaves the correction loop's and the canceller's sums to
# ABC as gates instead of the kit's full adders (runs/loop_adders.rst).
LOOP_ADDERS ?=
ifneq ($(filter-out fast,$(LOOP_ADDERS)),)
$(error LOOP_ADDERS must be empty or fast, not $(LOOP_ADDERS))
endif

# The final stage takes the database of a second antenna stage
# (eco_antenna), run on the wires of the repair stage (flow/eco.tcl), which
# is made on the extracted wires of the antenna stage's database
# (ECO_INPUT=antenna), which repairs antennas on the detailed route's wires
# (ANTENNA_INPUT=droute). The repair stage plans its edits in sessions of its
# own (flow/eco_plan.tcl): clock-gate copies split, delay buffers ahead of
# clock sinks, tree cells sized, hold buffers, and cells sized for setup and
# for the limits; it routes again only the nets of the cells it changed or
# moved. ECO_SIZE_ONLY=0 runs its older repair with buffering instead
# (runs/routed_r4.rst, sections 7 to 9). FINAL_INPUT=eco takes the repair
# stage's database without the second antenna stage (run E16 left 7 nets
# over the rule there), and FINAL_INPUT=antenna the first antenna stage's,
# as run R8 did.
FINAL_INPUT   ?= eco_antenna
ANTENNA_INPUT ?= droute
ECO_INPUT     ?= antenna
ECO_SIZE_ONLY ?= 1
# The detailed route reads the global-route stage's database, or with
# DROUTE_INPUT=grepair that of the repair on a fresh global route
# (flow/grepair.tcl).
DROUTE_INPUT  ?= groute

# Empty study settings leave the scripts' own values.
PLACE_DENSITY ?=
STRIP_WIDTH   ?=
EAST_CHANNEL  ?=
NORTH_CHANNEL ?=
CORE_MARGIN   ?=
CHANNEL_OPEN  ?=
CANCEL_REGION ?=
GROUTE_MAX_WIRE ?=
FOOT_DENSITY  ?=

SRAM_VIEWS   = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
KIT_DIR      = $(BUILD)/kit
KIT_VIEWS    = $(foreach m,$(SRAM_MASTERS),$(KIT_DIR)/$(m).lib $(KIT_DIR)/$(m)_fast.lib $(KIT_DIR)/$(m).lef)

RTL_FILES ?= $(shell if [ -f design.json ]; then \
    python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
    else ls rtl/*.sv; fi)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(BUILD))/orfs \
    PROJECT_DIR=$(CURDIR) KIT_DIR=$(abspath $(KIT_DIR)) \
    RTL_FILES="$(abspath $(RTL_FILES))" INTERP_TAPS=$(INTERP_TAPS) LOOP_ADDERS=$(LOOP_ADDERS) \
    NUM_CORES=$(NUM_CORES)
ORFS_RESULTS = $(BUILD)/orfs/results/sky130hd/okehampton_che/base

STAGE_ENV = BUILD=$(BUILD) KIT_DIR=$(KIT_DIR) NUM_CORES=$(NUM_CORES) \
    PLACE_DENSITY=$(PLACE_DENSITY) STRIP_WIDTH=$(STRIP_WIDTH) \
    EAST_CHANNEL=$(EAST_CHANNEL) NORTH_CHANNEL=$(NORTH_CHANNEL) CORE_MARGIN="$(CORE_MARGIN)" CHANNEL_OPEN=$(CHANNEL_OPEN) FOOT_DENSITY=$(FOOT_DENSITY) \
    CANCEL_REGION=$(CANCEL_REGION) GROUTE_MAX_WIRE=$(GROUTE_MAX_WIRE) FINAL_INPUT=$(FINAL_INPUT) \
    ANTENNA_INPUT=$(ANTENNA_INPUT) ECO_INPUT=$(ECO_INPUT) ECO_SIZE_ONLY=$(ECO_SIZE_ONLY) DROUTE_INPUT=$(DROUTE_INPUT)
RUN_STAGE = mkdir -p $(BUILD)/logs $(BUILD)/reports && \
    $(STAGE_ENV) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) flow/$(1).tcl \
    > $(BUILD)/logs/$(1).log 2>&1 || { tail -n 5 $(BUILD)/logs/$(1).log; exit 1; }

.PHONY: synth floorplan grid scan global place ci-flow check-floorplan clean-flow
synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
grid:      $(BUILD)/grid.odb
scan:      $(BUILD)/scan.odb
global:    $(BUILD)/global.odb
place:     $(BUILD)/resize.odb $(BUILD)/logs/congestion.log

# Stage inputs
# A stage reruns when the content of its inputs changes. Each .hash file is
# rewritten only when the digest differs, so dates alone never start a stage.
COMMON_TCL       = flow/settings.tcl
HASH_synth       = $(RTL_FILES) flow/config.mk flow/synth_registers.tcl flow/synth_adders.tcl $(KIT_VIEWS)
HASH_floorplan   = $(BUILD)/synth.v $(COMMON_TCL) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(wildcard constraints/*.sdc)
HASH_grid        = $(BUILD)/floorplan.odb $(COMMON_TCL) flow/grid.tcl
HASH_scan        = $(BUILD)/grid.odb $(COMMON_TCL) flow/scan.tcl
HASH_global      = $(BUILD)/scan.odb $(COMMON_TCL) flow/global.tcl flow/scan_stitch.tcl
VARS_synth       = INTERP_TAPS=$(INTERP_TAPS) LOOP_ADDERS=$(LOOP_ADDERS)
VARS_floorplan   = STRIP_WIDTH=$(STRIP_WIDTH) EAST_CHANNEL=$(EAST_CHANNEL) NORTH_CHANNEL=$(NORTH_CHANNEL) CORE_MARGIN=$(CORE_MARGIN) CHANNEL_OPEN=$(CHANNEL_OPEN)
VARS_global      = PLACE_DENSITY=$(PLACE_DENSITY) FOOT_DENSITY=$(FOOT_DENSITY) CANCEL_REGION=$(CANCEL_REGION)

$(BUILD)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(HASH_$*) | cut -d' ' -f1; echo "$(VARS_$*)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(BUILD)/synth.hash:     $(KIT_VIEWS)
$(BUILD)/floorplan.hash: $(BUILD)/synth.v
$(BUILD)/grid.hash:      $(BUILD)/floorplan.odb
$(BUILD)/scan.hash:      $(BUILD)/grid.odb
$(BUILD)/global.hash:    $(BUILD)/scan.odb

# Run-time kit views
$(KIT_DIR)/%.lib: $(SRAM_VIEWS)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -E '/max_transition *: *0\.04 *;/d' $< > $@

# The fast corner needs a library of its own name, though its figures are the same.
$(KIT_DIR)/%_fast.lib: $(KIT_DIR)/%.lib
	sed -E '1,20s/^( *library *\( *)([^ )]+)/\1\2_fast/' $< > $@

# The kit's LEFs carry no antenna areas. Inputs get a gate area so that routing protects them. Each output is
# the drain of a sense amplifier's inverter (pfet 1.26 um, nfet 0.65 um wide in the kit's netlist), at least
# inv_1's, so it gets inv_1's diffusion area; without it every read net looks like a floating gate.
$(KIT_DIR)/%.lef: $(SRAM_VIEWS)/lef/%.lef
	@mkdir -p $(@D)
	sed -E -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' \
	    -e '/DIRECTION OUTPUT ;/a\      ANTENNADIFFAREA 0.429 ;' $< > $@

# Stages
$(BUILD)/synth.v: $(BUILD)/synth.hash $(KIT_VIEWS)
	$(ORFS) clean_synth > /dev/null
	$(ORFS) $(abspath $(ORFS_RESULTS))/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash
	$(call RUN_STAGE,floorplan)

$(BUILD)/grid.odb: $(BUILD)/grid.hash
	$(call RUN_STAGE,grid)

$(BUILD)/scan.odb: $(BUILD)/scan.hash
	$(call RUN_STAGE,scan)

$(BUILD)/global.odb: $(BUILD)/global.hash
	$(call RUN_STAGE,global)

# Placement ends with the repair stage below, which legalizes the cells and
# reports timing at ss. A trial global route of it measures congestion.
$(BUILD)/logs/congestion.log: $(BUILD)/resize.odb flow/congestion.tcl
	$(call RUN_STAGE,congestion)

# Picture of the placed layout for the run records
runs/placed.png: $(BUILD)/resize.odb flow/picture.tcl
	PICTURE=$@ PICTURE_STAGE=resize QT_QPA_PLATFORM=offscreen $(STAGE_ENV) \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1

# Checks
# ci-flow runs the flow through global placement and fails on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro, an unconnected
# supply or a miss of the floorplan and scan targets.
CHECK_STAGE ?= global
RUN_CHECK = $(STAGE_ENV) CHECK_STAGE=$(CHECK_STAGE) $(OPENROAD) -no_init -exit -threads $(NUM_CORES)

ci-flow: $(BUILD)/global.odb
	@for mode in flow func shift; do \
	    log=$(BUILD)/logs/check_$(CHECK_STAGE)_$$mode.log; \
	    CHECK_MODE=$$mode $(RUN_CHECK) flow/check_flow.tcl > $$log 2>&1 \
	        || { grep -E '^FAIL|^check_flow|Error' $$log; exit 1; }; \
	    tail -1 $$log; \
	done
	@$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=$(CHECK_STAGE)

check-floorplan: $(BUILD)/$(CHECK_STAGE).odb
	@log=$(BUILD)/logs/check_floorplan_$(CHECK_STAGE).log; \
	$(RUN_CHECK) scripts/check_floorplan.tcl > $$log 2>&1 \
	    || { grep -E '^FAIL|^check_floorplan|Error' $$log; exit 1; }; \
	grep -E '^ |^MISS' $$log; tail -1 $$log

clean-flow:
	rm -rf $(BUILD)

# ==============================================================================
# Physical flow: placement repair to hand-off views
# ==============================================================================

BACK_TCL = $(COMMON_TCL) flow/stages.tcl

.PHONY: resize cts balance groute grepair droute eco antenna eco-antenna final views clock-figures
resize: $(BUILD)/resize.odb
cts:    $(BUILD)/cts.odb
balance: $(BUILD)/balance.odb
groute: $(BUILD)/groute.odb
grepair: $(BUILD)/grepair.odb
droute: $(BUILD)/droute.odb
eco:    $(BUILD)/eco.odb
antenna: $(BUILD)/antenna.odb
eco-antenna: $(BUILD)/eco_antenna.odb
final:  $(BUILD)/final.gds
views:  $(BUILD)/views/okehampton_che_shift_ff_n40C_1v95.sdc

# Stage inputs
HASH_resize = $(BUILD)/global.odb $(BACK_TCL) flow/resize.tcl
HASH_cts    = $(BUILD)/resize.odb $(BACK_TCL) flow/cts.tcl flow/clock_procs.tcl $(wildcard constraints/*.sdc)
HASH_balance = $(BUILD)/cts.odb $(BACK_TCL) flow/balance.tcl flow/clock_procs.tcl flow/clock_balance.tcl flow/global_route.tcl
HASH_groute = $(BUILD)/balance.odb $(BACK_TCL) flow/groute.tcl flow/antennas.tcl flow/diodes.tcl flow/clock_procs.tcl flow/clock_balance.tcl flow/global_route.tcl
VARS_groute = GROUTE_MAX_WIRE=$(GROUTE_MAX_WIRE)
HASH_grepair = $(BUILD)/groute.odb $(BACK_TCL) flow/grepair.tcl flow/antennas.tcl flow/global_route.tcl
HASH_droute = $(BUILD)/$(DROUTE_INPUT).odb $(BACK_TCL) flow/droute.tcl flow/antennas.tcl
VARS_droute = DROUTE_INPUT=$(DROUTE_INPUT)
HASH_eco    = $(BUILD)/$(ECO_INPUT).odb $(BACK_TCL) flow/eco.tcl flow/eco_plan.tcl flow/eco_edits.tcl flow/extract.tcl flow/antennas.tcl flow/names.tcl flow/clock_procs.tcl flow/clock_repair.tcl flow/clock_slew.tcl flow/eco_start.tcl flow/eco_procs.tcl
HASH_antenna = $(BUILD)/$(ANTENNA_INPUT).odb $(BACK_TCL) flow/antenna.tcl flow/eco_procs.tcl flow/antennas.tcl flow/names.tcl
VARS_antenna = ANTENNA_INPUT=$(ANTENNA_INPUT)
VARS_eco    = ECO_INPUT=$(ECO_INPUT) ECO_SIZE_ONLY=$(ECO_SIZE_ONLY)
HASH_eco_antenna = $(BUILD)/eco.odb $(BACK_TCL) flow/antenna.tcl flow/eco_procs.tcl flow/antennas.tcl flow/names.tcl
HASH_final  = $(BUILD)/$(FINAL_INPUT).odb $(BACK_TCL) flow/final.tcl flow/names.tcl flow/pin_layers.py
VARS_final  = FINAL_INPUT=$(FINAL_INPUT)
HASH_views  = $(BUILD)/final.gds $(BACK_TCL) flow/views.tcl $(wildcard constraints/*.sdc)

$(BUILD)/resize.hash: $(BUILD)/global.odb
$(BUILD)/cts.hash:    $(BUILD)/resize.odb
$(BUILD)/balance.hash: $(BUILD)/cts.odb
$(BUILD)/groute.hash: $(BUILD)/balance.odb
$(BUILD)/grepair.hash: $(BUILD)/groute.odb
$(BUILD)/droute.hash: $(BUILD)/$(DROUTE_INPUT).odb
$(BUILD)/eco.hash:    $(BUILD)/$(ECO_INPUT).odb
$(BUILD)/eco_antenna.hash: $(BUILD)/eco.odb
$(BUILD)/antenna.hash: $(BUILD)/$(ANTENNA_INPUT).odb
$(BUILD)/final.hash:  $(BUILD)/$(FINAL_INPUT).odb
$(BUILD)/views.hash:  $(BUILD)/final.gds

# Stages
$(BUILD)/resize.odb: $(BUILD)/resize.hash
	$(call RUN_STAGE,resize)

$(BUILD)/cts.odb: $(BUILD)/cts.hash
	$(call RUN_STAGE,cts)

$(BUILD)/balance.odb: $(BUILD)/balance.hash
	$(call RUN_STAGE,balance)

$(BUILD)/groute.odb: $(BUILD)/groute.hash
	$(call RUN_STAGE,groute)

# The detailed route is most of the flow's time, and it repeats only at the
# thread count it ran at: it is pinned at fourteen threads (R5 on), one
# fewer than the machine's cores; R1 to R4 ran at eight.
DROUTE_THREADS ?= 14
$(BUILD)/grepair.odb: $(BUILD)/grepair.hash
	$(call RUN_STAGE,grepair)

$(BUILD)/droute.odb: $(BUILD)/droute.hash
	mkdir -p $(BUILD)/logs $(BUILD)/reports && \
	$(STAGE_ENV) NUM_CORES=$(DROUTE_THREADS) $(OPENROAD) -no_init -exit -threads $(DROUTE_THREADS) flow/droute.tcl \
	> $(BUILD)/logs/droute.log 2>&1 || { tail -n 5 $(BUILD)/logs/droute.log; exit 1; }

$(BUILD)/eco.odb: $(BUILD)/eco.hash
	mkdir -p $(BUILD)/logs $(BUILD)/reports && \
	$(STAGE_ENV) NUM_CORES=$(ECO_THREADS) $(OPENROAD) -no_init -exit -threads $(ECO_THREADS) flow/eco.tcl \
	> $(BUILD)/logs/eco.log 2>&1 || { tail -n 5 $(BUILD)/logs/eco.log; exit 1; }

# A detailed route repeats only at the thread count it ran at. Runs A2 and A4
# routed the diodes' nets at six threads; from R5 on the stage runs at the
# detailed route's fourteen.
ANTENNA_THREADS ?= $(DROUTE_THREADS)
# The repair stage routes at twelve threads, as run E9 did.
ECO_THREADS ?= 12
$(BUILD)/antenna.odb: $(BUILD)/antenna.hash
	mkdir -p $(BUILD)/logs $(BUILD)/reports && \
	$(STAGE_ENV) NUM_CORES=$(ANTENNA_THREADS) $(OPENROAD) -no_init -exit -threads $(ANTENNA_THREADS) flow/antenna.tcl \
	> $(BUILD)/logs/antenna.log 2>&1 || { tail -n 5 $(BUILD)/logs/antenna.log; exit 1; }

# The antenna stage again, on the repair stage's routed wires, with up to two
# rounds, at eight threads (run E16).
$(BUILD)/eco_antenna.odb: $(BUILD)/eco_antenna.hash
	mkdir -p $(BUILD)/logs $(BUILD)/reports && \
	$(STAGE_ENV) ANTENNA_INPUT=eco ANTENNA_OUTPUT=eco_antenna \
	$(OPENROAD) -no_init -exit -threads $(NUM_CORES) flow/antenna.tcl \
	> $(BUILD)/logs/eco_antenna.log 2>&1 || { tail -n 5 $(BUILD)/logs/eco_antenna.log; exit 1; }

$(BUILD)/final.gds: $(BUILD)/final.hash
	$(call RUN_STAGE,final)

# One session a corner and mode, so that no view mixes corners. The shift
# sessions read the SPEF of the functional ones, and the last writes the target.
VIEW_SESSIONS = func:slow func:typical func:fast shift:slow shift:typical shift:fast
$(BUILD)/views/okehampton_che_shift_ff_n40C_1v95.sdc: $(BUILD)/views.hash
	@mkdir -p $(BUILD)/logs; for session in $(VIEW_SESSIONS); do \
	    mode=$${session%:*}; corner=$${session#*:}; \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner $(STAGE_ENV) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) \
	        flow/views.tcl > $(BUILD)/logs/views_$${mode}_$$corner.log 2>&1 \
	        || { tail -n 3 $(BUILD)/logs/views_$${mode}_$$corner.log; exit 1; }; \
	done

# ==============================================================================
# Revision B
# ==============================================================================

# Revision B is an ECO on revision A's final database (flow/revision_b.tcl),
# built in a folder of its own with revision A's kit views. Its antenna
# stage, final stage and views are revision A's scripts, run on the ECO's
# database.
REVB      = $(BUILD)/revision_b
REVB_SDC  = constraints/revision_b/revision_b.sdc
REVB_ENV  = BUILD=$(REVB) KIT_DIR=$(KIT_DIR) NUM_CORES=$(NUM_CORES) REVISION_A=$(BUILD) REVISION=B ANTENNA_INPUT=revision_b
RUN_REVB  = mkdir -p $(REVB)/logs $(REVB)/reports && \
    $(REVB_ENV) FINAL_INPUT=antenna $(OPENROAD) -no_init -exit -threads $(NUM_CORES) flow/$(1).tcl \
    > $(REVB)/logs/$(1).log 2>&1 || { tail -n 5 $(REVB)/logs/$(1).log; exit 1; }

HASH_revision_b = $(BUILD)/final.gds $(BACK_TCL) flow/revision_b.tcl flow/extract.tcl flow/antennas.tcl $(REVB_SDC)
HASH_antenna_b  = $(REVB)/revision_b.odb $(BACK_TCL) flow/antenna.tcl flow/eco_procs.tcl flow/antennas.tcl flow/names.tcl
HASH_final_b    = $(REVB)/antenna.odb $(BACK_TCL) flow/final.tcl flow/names.tcl flow/pin_layers.py
HASH_views_b    = $(REVB)/final.gds $(BACK_TCL) flow/views.tcl $(wildcard constraints/*.sdc) $(REVB_SDC)

$(BUILD)/revision_b.hash: $(BUILD)/final.gds
$(BUILD)/antenna_b.hash:  $(REVB)/revision_b.odb
$(BUILD)/final_b.hash:    $(REVB)/antenna.odb
$(BUILD)/views_b.hash:    $(REVB)/final.gds

$(REVB)/revision_b.odb: $(BUILD)/revision_b.hash
	$(call RUN_REVB,revision_b)

$(REVB)/antenna.odb: $(BUILD)/antenna_b.hash
	$(call RUN_REVB,antenna)

$(REVB)/final.gds: $(BUILD)/final_b.hash
	$(call RUN_REVB,final)

$(REVB)/views/okehampton_che_shift_ff_n40C_1v95.sdc: $(BUILD)/views_b.hash
	@mkdir -p $(REVB)/logs; for session in $(VIEW_SESSIONS); do \
	    mode=$${session%:*}; corner=$${session#*:}; \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner $(REVB_ENV) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) \
	        flow/views.tcl > $(REVB)/logs/views_$${mode}_$$corner.log 2>&1 \
	        || { tail -n 3 $(REVB)/logs/views_$${mode}_$$corner.log; exit 1; }; \
	done

# Instances changed between the two final databases, the antenna stage's
# diodes among them. The ECO script's own list in $(REVB)/reports stops
# before that stage.
$(REVB)/revision_b_changes.txt: $(REVB)/final.gds scripts/revision_b_changes.tcl
	REVISION_A_DB=$(BUILD)/final.odb REVISION_B_DB=$(REVB)/final.odb CHANGES_FILE=$@ \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) scripts/revision_b_changes.tcl

.PHONY: revision-b revision-b-changes check-floorplan-b check-revision-b-sdc
revision-b: $(REVB)/final.gds $(REVB)/views/okehampton_che_shift_ff_n40C_1v95.sdc $(REVB)/revision_b_changes.txt
revision-b-changes: $(REVB)/revision_b_changes.txt

# Revision B's port budgets as the timer applies them in mode func, on the
# synthesized netlist. Sign-off's sdc check binds the first matching port
# entry of the limits, revision A's, so it cannot tell the two budgets apart.
# REVB_SDC selects the SDC read last.
check-revision-b-sdc:
	@REVISION_B_SDC=$(REVB_SDC) BUILD=$(BUILD) KIT_DIR=$(KIT_DIR) \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) scripts/check_revision_b_sdc.tcl

# ==============================================================================
# Hand-off views read back
# ==============================================================================

# A plain OpenROAD session and KLayout read each revision's views with the kit
# alone. Both read what the views stage wrote and never start a stage, so a
# missing view fails the check.
.PHONY: views-readback views-readback-b
views-readback:
	scripts/views_readback -views $(BUILD)/views -kit $(KIT_DIR) -reports $(BUILD)/reports \
	    -build $(BUILD)/readback

views-readback-b:
	scripts/views_readback -views $(REVB)/views -kit $(KIT_DIR) -reports $(REVB)/reports \
	    -build $(REVB)/readback

# The floorplan check with the enhanced-layer pins on the east edge, on
# revision B's final database, so at the final stage
check-floorplan-b: $(REVB)/final.gds
	@log=$(REVB)/logs/check_floorplan.log; \
	REVISION=B CHECK_DB=$(REVB)/final.odb $(STAGE_ENV) CHECK_STAGE=final $(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl > $$log 2>&1 \
	    || { grep -E '^FAIL|^check_floorplan|Error' $$log; exit 1; }; \
	grep -E '^ |^MISS' $$log; tail -1 $$log

# Clock figures at ss and ff on the clock tree and on the routed database
CLOCK_STAGES ?= cts final
clock-figures:
	@failed=0; for stage in $(CLOCK_STAGES); do for corner in slow fast; do \
	    log=$(BUILD)/logs/clock_figures_$${stage}_$$corner.log; \
	    echo "$$stage, $$corner"; \
	    CLOCK_STAGE=$$stage CLOCK_CORNER=$$corner $(STAGE_ENV) $(OPENROAD) -no_init -exit \
	        -threads $(NUM_CORES) -log $$log scripts/clock_figures.tcl > /dev/null \
	        || failed=$$((failed + 1)); \
	    grep -E '^(PASS|FAIL|[0-9]+ passed)' $$log || failed=$$((failed + 1)); \
	done; done; [ $$failed -eq 0 ]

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

.PHONY: lint lint-verilator lint-yosys test-ring test-grid-order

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

# Directed test of the grid port order: no window read of a weighted cell
# finds a column that a later symbol has written, for every INTERP_TAPS
GRID_TEST_TAPS  ?= 4 5 6 7 8
GRID_TEST_FILES  = $(LINT_FILES) tests/grid_order_tb.sv

test-grid-order: $(TOP_BUILD)/kit.vlt
	@for taps in $(GRID_TEST_TAPS); do \
	    verilator --binary --timing -j $(TOP_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	        -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps $(TOP_BUILD)/kit.vlt \
	        $(addprefix -v ,$(CELL_MODELS)) $(addprefix -v ,$(wildcard tb/models/*.v)) \
	        --top-module grid_order_tb -GINTERP_TAPS=$$taps -Mdir $(TOP_BUILD)/grid_order_$$taps \
	        -o grid_order_tb $(GRID_TEST_FILES) > $(TOP_BUILD)/grid_order_$$taps.build.log || exit 1; \
	    $(TOP_BUILD)/grid_order_$$taps/grid_order_tb > $(TOP_BUILD)/grid_order_$$taps.log; \
	    grep -v '^- ' $(TOP_BUILD)/grid_order_$$taps.log | tail -n 6; \
	    grep -v '^- ' $(TOP_BUILD)/grid_order_$$taps.log | tail -n 1 | grep -q '^TEST PASS' || exit 1; \
	done

# ==============================================================================
# Gate-level simulations
# ==============================================================================

OWN_BUILD        ?= build/own
FOURSTATE_CASE   ?= first_cycle
FOURSTATE_CYCLES ?= 7000
SCAN_DB          ?= $(BUILD)/resize.odb

.PHONY: fourstate scan-sim

# Both read what the flow has built and never start a stage, so a missing
# netlist or database fails the check.
fourstate:
	scripts/fourstate_sim -netlist $(BUILD)/synth.v -case $(FOURSTATE_CASE) -cycles $(FOURSTATE_CYCLES) \
	    -build $(OWN_BUILD)/fourstate

scan-sim:
	scripts/scan_shift_sim -database $(SCAN_DB) -build $(OWN_BUILD)/scan

# ==============================================================================
# Continuous integration
# ==============================================================================

CI_BUILD ?= build/ci

# Each step runs even when an earlier one fails, so one landing shows every miss.
CI_STEPS = ci-function ci-directed ci-flow ci-early ci-scan ci-fourstate ci-revision-b-sdc

.PHONY: ci $(CI_STEPS)

ci:
	@mkdir -p $(CI_BUILD); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "PASS $$step"; \
	    else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The function group checks the bench, coverage and mutants on the RTL.
ci-function:
	signoff run signoff/okehampton_che.toml --only lock,design,bench,coverage,mutants \
	    --out $(CI_BUILD)/function | tee $(CI_BUILD)/function.log
	@grep -q '^SIGNOFF PARTIAL' $(CI_BUILD)/function.log
	@! grep -q '^FAIL' $(CI_BUILD)/function.log

# Directed unit tests: the ring node's register and apply rules, and the grid's write and read order
ci-directed:
	$(MAKE) --no-print-directory test-ring
	$(MAKE) --no-print-directory test-grid-order

ci-early: $(BUILD)/global.odb
	signoff run signoff/okehampton_che.toml --early $(BUILD)/global.odb \
	    --out $(CI_BUILD)/early | tee $(CI_BUILD)/early.log
	@grep -q '^SIGNOFF PARTIAL' $(CI_BUILD)/early.log
	@! grep -q '^FAIL' $(CI_BUILD)/early.log

ci-scan: $(BUILD)/global.odb
	$(MAKE) --no-print-directory scan-sim SCAN_DB=$(BUILD)/global.odb

ci-fourstate: $(BUILD)/synth.v
	$(MAKE) --no-print-directory fourstate

ci-revision-b-sdc: $(BUILD)/synth.v
	$(MAKE) --no-print-directory check-revision-b-sdc

# ==============================================================================
# Sign-off
# ==============================================================================

# The sign-off configuration reads the back end's folder, so every stage is
# rebuilt there before the whole run and the project's own scripts.
SIGNOFF_BUILD ?= build/pnr

# Global routing leaves a few dozen edges over by one or two tracks, which the
# detailed router clears, so the sign-off build allows up to 100.
SIGNOFF_FLOW ?= OVERFLOW_LIMIT=100

.PHONY: signoff

signoff:
	@passed=0; failed=0; \
	run() { if "$$@"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; }; \
	run $(MAKE) --no-print-directory final views BUILD=$(SIGNOFF_BUILD) $(SIGNOFF_FLOW); \
	run signoff run signoff/okehampton_che.toml; \
	run $(MAKE) --no-print-directory check-floorplan BUILD=$(SIGNOFF_BUILD) CHECK_STAGE=final; \
	run $(MAKE) --no-print-directory views-readback BUILD=$(SIGNOFF_BUILD); \
	run $(MAKE) --no-print-directory revision-b BUILD=$(SIGNOFF_BUILD); \
	run signoff run signoff/okehampton_che_b.toml; \
	run $(MAKE) --no-print-directory views-readback-b BUILD=$(SIGNOFF_BUILD); \
	run $(MAKE) --no-print-directory check-floorplan-b BUILD=$(SIGNOFF_BUILD); \
	run $(MAKE) --no-print-directory fourstate BUILD=$(SIGNOFF_BUILD); \
	run $(MAKE) --no-print-directory scan-sim BUILD=$(SIGNOFF_BUILD) SCAN_DB=$(SIGNOFF_BUILD)/final.odb; \
	run $(MAKE) --no-print-directory clock-figures BUILD=$(SIGNOFF_BUILD); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
