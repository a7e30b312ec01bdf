# svc block build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:
.DEFAULT_GOAL = synth

TOP = svc
BUILD = build/$(TOP)
THREADS = 8

include tools/tools.mk

# Process kit
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
KIT = $(PDK_ROOT)/sky130A/libs.ref
CELL_LIB_SLOW = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CELL_LIB_TYPICAL = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
CELL_LIB_FAST = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF = $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF = $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
CELL_MODELS = $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
CELL_BLACKBOXES = $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v
CLOCK_GATE_CELL = sky130_fd_sc_hd__sdlclkp_2

# SRAM macros
# Only a typical view exists, so that view serves every corner.
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS = $(foreach macro,$(SRAM_MACROS),$(KIT)/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib)
SRAM_LEFS = $(foreach macro,$(SRAM_MACROS),$(KIT)/sky130_sram_macros/lef/$(macro).lef)
SRAM_MODELS = $(foreach macro,$(SRAM_MACROS),$(KIT)/sky130_sram_macros/verilog/$(macro).v)

# Cells that no stage may use
DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

# Cells that synthesis leaves to later stages
# Scan flip-flops come in with the scan swap and delay cells with hold repair. Enable flip-flops are
# barred because their scan twins are slower than a plain scan flip-flop behind a mux.
SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) \
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* \
    sky130_fd_sc_hd__dly* sky130_fd_sc_hd__clkdly* \
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp* \
    sky130_fd_sc_hd__einv* sky130_fd_sc_hd__ebuf*

# Design sources
RTL = $(sort $(wildcard rtl/*.sv))
SDC_FUNC = constraints/svc_func.sdc
SDC_SHIFT = constraints/svc_shift.sdc
SDC_FILES = $(SDC_FUNC) $(SDC_SHIFT) constraints/svc_common.sdc
SIGNOFF_CONFIG = signoff/$(TOP).toml

# Stage outputs
STAMPS = $(BUILD)/stamps
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(BUILD)/synth.v
EQ_NETLIST = $(SYNTH_NETLIST)
EARLY_DESIGN = $(SYNTH_NETLIST)
EQ_CLOCKS = sample_clk fabric_clk

.PHONY: rtl lint sim synth equivalence early ci signoff handoff clean FORCE

# Content stamps
# A stamp is rewritten only when the contents of its files or settings change, so a file that is
# saved again unchanged starts no rebuild. The stamp goes to STAMPS unless a fourth argument names
# another folder. Its lines run under make -n and -q as well, because make would otherwise take
# every stamp as rewritten and list each stage after it as out of date.
# The new digest is written to a file named after the shell's process, since makes that run side
# by side can check the same stamp at once.
define content_stamp
$(or $(4),$(STAMPS))/$(1).sha256: FORCE
	@+mkdir -p $$(@D)
	@+new=$$@.new.$$$$$$$$; { sha256sum $(2); echo '$(3)'; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; fi
endef
$(eval $(call content_stamp,rtl,$(RTL),$(TOP)))
$(eval $(call content_stamp,sdc,$(SDC_FILES),))
$(eval $(call content_stamp,tools,tools/tools.mk,))
$(eval $(call content_stamp,synth,$(SYNTH_SCRIPT),$(SYNTH_DONT_USE_CELLS) $(CELL_LIB_SLOW) $(SRAM_LIBS) $(SRAM_LEFS) $(SYNTH_DERATE)))
$(eval $(call content_stamp,equivalence,$(EQ_JOB_SCRIPT),$(EQ_CLOCKS)))

# RTL lint
rtl lint: $(STAMPS)/lint.ok

$(STAMPS)/lint.ok: $(STAMPS)/rtl.sha256 $(STAMPS)/tools.sha256
	@echo "lint: $(words $(RTL)) files, top $(TOP)"
	$(LINT_RUN) $(RTL) 2>&1 | tee $(BUILD)/lint.log
	@touch $@

# Bench sources
# The bench and model stay as release 1.0 signed them off. Later tests are patches on a copy, and
# the restart tests after each reset are applied to every release's copy.
RESTART_BENCH_PATCH = eco/restart_bench.patch
BENCH_SOURCE_DIR = build/bench/src
BENCH_STAMP = $(BENCH_SOURCE_DIR)/patched.sha256

.PHONY: bench-sources

$(eval $(call content_stamp,bench_sources,model/svc_model.sv $(sort $(wildcard tb/*.sv tb/*.svh)) $(RESTART_BENCH_PATCH),))

# Copy the model and bench, and apply the restart tests
bench-sources: $(BENCH_STAMP)

$(BENCH_STAMP): $(STAMPS)/bench_sources.sha256
	rm -rf $(BENCH_SOURCE_DIR)
	mkdir -p $(BENCH_SOURCE_DIR)
	cp -r model tb $(BENCH_SOURCE_DIR)/
	echo "bench: applying $(RESTART_BENCH_PATCH)"
	patch -d $(BENCH_SOURCE_DIR) -p1 --no-backup-if-mismatch --forward --batch < $(RESTART_BENCH_PATCH)
	cp -f $< $@

# Bench in the simulator
# The bench's top, files and runs are those that design.json states for sign-off.
BENCH_TOP = $(shell jq -r '.bench.top // empty' design.json 2>/dev/null)
BENCH_FILES = $(shell jq -r '.bench.files[]? // empty' design.json 2>/dev/null)
BENCH_RUNS = $(shell jq -r '.bench.plusargs[]? // empty | gsub(" "; ",")' design.json 2>/dev/null)
BENCH_PERIOD = $(shell jq -r '.clocks[0].period_ns // empty' design.json 2>/dev/null)

sim: $(STAMPS)/lint.ok bench-sources
	@test -n "$(BENCH_TOP)" || { echo "sim: design.json names no bench"; exit 1; }
	@mkdir -p $(BUILD)/sim
	@for run in $(or $(BENCH_RUNS),default); do \
	    plusargs=$$(if [ $$run != default ]; then echo $$run | tr , ' '; fi); \
	    echo "sim: run $$run"; \
	    $(SIM_RUN) --top $(BENCH_TOP) $(RTL) $(BENCH_FILES) $$plusargs +period_ns=$(BENCH_PERIOD) \
	        2>&1 | tee $(BUILD)/sim/$$run.log; \
	    grep -qx 'BENCH PASS' $(BUILD)/sim/$$run.log && ! grep -q 'BENCH FAIL' $(BUILD)/sim/$$run.log \
	        || { echo "sim: run $$run failed"; exit 1; }; \
	done

# Synthesis
# Share by which synthesis builds paths longer than the constraints; empty takes the script's own
SYNTH_DERATE ?=
export TOP THREADS RTL SYNTH_DIR SYNTH_NETLIST SYNTH_EFFORT SYNTH_DERATE
export SYNTH_LIBS = $(CELL_LIB_SLOW) $(SRAM_LIBS)
export SYNTH_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
export SYNTH_SDC = $(SDC_FUNC)
export SYNTH_DONT_USE = $(SYNTH_DONT_USE_CELLS)

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMPS)/lint.ok $(STAMPS)/sdc.sha256 $(STAMPS)/tools.sha256 $(STAMPS)/synth.sha256
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@grep -E 'FLOW-040|^cells|^area|worst slack' $(SYNTH_DIR)/synth.log $(SYNTH_DIR)/results.txt || true

# Layout stages
# The layout flow times the functional mode and sets svc_scan_free itself.
LAYOUT_SDC = $(SDC_FUNC)
# Every revision repairs its routed design on the extracted wires (flow/reduced_route.tcl) and
# gives setup slack beyond its margin back for area (flow/downsize.tcl). Synthesis draws its cells
# anew at any change of the RTL, draws of one text differ by up to 2% of the cell area, and the
# placement and detailed routes of each draw differ as much.
ROUTED_REPAIR ?= 1
ROUTED_DOWNSIZE ?= 1
# The 90 MHz base and the revisions built from it read these settings after flow/settings.tcl
LAYOUT_SETTINGS ?= flow/base_settings.tcl
-include flow/layout.mk
include scripts/checks.mk
include scripts/eco_checks.mk
include scripts/refusal_checks.mk
include flow/reduced.mk
PLACED_DEF ?= $(BUILD)/placed.def
PLACED_NETLIST ?= $(BUILD)/placed.v

# Equivalence of a netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# build folder, with every input one folder or more below it.
EQ_ROOT = $(shell mkdir -p $(BUILD) && readlink -f $(BUILD))
EQ_WORK = $(EQ_ROOT)/equivalence/$(basename $(notdir $(EQ_NETLIST)))

$(BUILD)/equivalence/ref.v: $(STAMPS)/rtl.sha256 $(STAMPS)/tools.sha256
	@mkdir -p $(@D)
	$(EQ_REFERENCE) --findings $@.findings -o $@ $(RTL)

equivalence: $(EQ_NETLIST) $(BUILD)/equivalence/ref.v $(STAMPS)/equivalence.sha256
	$(EQ_JOB) $(EQ_NETLIST) $(EQ_WORK) root=$(EQ_ROOT) reference=$(EQ_ROOT)/equivalence/ref.v hints=$(EQ_ROOT)/$(notdir $(SYNTH_DIR))/stages \
	    libs="$(CELL_LIB_SLOW) $(SRAM_LIBS)" clocks="$(EQ_CLOCKS)" threads=$(THREADS)
	cd $(EQ_ROOT) && $(EQ_RUN) $(EQ_WORK)/job.yaml

# Early sign-off of the constraints
early: $(EARLY_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DESIGN)

# Continuous integration
# The layout flow runs through global placement, and early sign-off and equivalence take the
# design that it placed. The speed grade's base and the southwest derivative follow the same way.
CI_SIGNOFF_ONLY = lock,design,bench,coverage,mutants
CI_LAYOUT = place $(CI_CHECKS)

ci: bench-sources
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_ONLY)
	$(MAKE) $(CI_LAYOUT)
	$(MAKE) notch-check NOTCH_DEF=$(PLACED_DEF) NOTCH_LEF=
	$(MAKE) scan-sim reset-sim CHECK_NETLIST=$(PLACED_NETLIST)
	$(MAKE) early EARLY_DESIGN=$(PLACED_DEF)
	$(MAKE) equivalence EQ_NETLIST=$(PLACED_NETLIST)
	$(MAKE) fast-ci
	$(MAKE) southwest-ci

# Sign-off
# The layouts are built in one chain: the base, the reduced revision from its final database, the
# ECO revisions of release 1.1 from the routed databases of both, the spare-cell and metal-only ECO
# revisions of release 1.2 from those, then the speed grade of release 1.3 and the southwest
# derivative of release 1.4 from their own synthesis. The chain keeps that order, because its
# makes share the patched sources. Each sign-off run and each layout's own checks are a target of
# their own, which starts as soon as its layout is done, and make signoff runs SIGNOFF_JOBS of them
# side by side. It goes on past a failure, and any failure fails it. The hand-off comes last.
# Three runs side by side stay within the 47 GB of memory, where four whole runs used it up.
SIGNOFF_JOBS = 3
SIGNOFF_RUN_CORES = $(shell echo $$(( $$(nproc) / $(SIGNOFF_JOBS) > 0 ? $$(nproc) / $(SIGNOFF_JOBS) : 1 )))

SIGNOFF_LEVELS = svc svc_reduced svc_eco svc_reduced_eco svc_spare svc_reduced_spare svc_metal \
    svc_reduced_metal svc_fast svc_reduced_fast svc_southwest
SIGNOFF_RELEASES = svc_spare svc_reduced_spare svc_metal svc_reduced_metal svc_fast svc_reduced_fast \
    svc_southwest
SIGNOFF_CHECK_GROUPS = base reduced eco metal fast southwest

.PHONY: signoff-all signoff-handoff layout-chain-base layout-chain-reduced layout-chain-eco \
    layout-chain-metal layout-chain-fast layout-chain-southwest base-checks

signoff:
	$(MAKE) -k -j$(SIGNOFF_JOBS) signoff-all

signoff-all: $(addprefix signoff-run-,$(SIGNOFF_LEVELS)) $(addsuffix -release,$(addprefix signoff-run-,$(SIGNOFF_RELEASES))) \
    $(addsuffix -checks,$(SIGNOFF_CHECK_GROUPS)) signoff-handoff

# Layouts in order
layout-chain-base: $(LAYOUT_FINAL) bench-sources
layout-chain-reduced: layout-chain-base reduced
layout-chain-eco: layout-chain-reduced
	$(MAKE) eco
layout-chain-metal: layout-chain-eco
	$(MAKE) metal
layout-chain-fast: layout-chain-metal
	$(MAKE) fast
layout-chain-southwest: layout-chain-fast
	$(MAKE) southwest

# One sign-off run: signoff-run-NAME runs signoff/NAME.toml, and signoff-run-NAME-release its
# release bars. Each writes a log of its own, shown when the run ends.
signoff-run-%-release:
	@mkdir -p build/signoff
	signoff run signoff/$*.toml --release -j $(SIGNOFF_RUN_CORES) --out build/signoff/$*-release \
	    > build/signoff/$*-release.log 2>&1; status=$$?; cat build/signoff/$*-release.log; exit $$status

signoff-run-%:
	@mkdir -p build/signoff
	signoff run signoff/$*.toml -j $(SIGNOFF_RUN_CORES) --out build/signoff/$* \
	    > build/signoff/$*.log 2>&1; status=$$?; cat build/signoff/$*.log; exit $$status

signoff-run-svc signoff-run-svc-release: layout-chain-base
signoff-run-svc_reduced signoff-run-svc_reduced-release: layout-chain-reduced
$(foreach name,svc_eco svc_reduced_eco,signoff-run-$(name) signoff-run-$(name)-release): layout-chain-eco
$(foreach name,svc_spare svc_reduced_spare svc_metal svc_reduced_metal,signoff-run-$(name) signoff-run-$(name)-release): layout-chain-metal
$(foreach name,svc_fast svc_reduced_fast,signoff-run-$(name) signoff-run-$(name)-release): layout-chain-fast
signoff-run-svc_southwest signoff-run-svc_southwest-release: layout-chain-southwest

# The project's own checks on the base layout; every check runs even where one fails
base-checks: layout-chain-base
	status=0; \
	$(MAKE) layout-check LAYOUT_CHECK_DEF=$(BUILD)/final.def || status=1; \
	$(if $(SIGNOFF_CHECKS),$(MAKE) $(SIGNOFF_CHECKS) CHECK_NETLIST=$(BUILD)/final.v || status=1;) \
	exit $$status

signoff-handoff: layout-chain-southwest
	$(MAKE) handoff

# Hand-off views of both revisions
include flow/handoff.mk

# ECO revisions of both outlines
include flow/eco.mk

# Release 1.2: spare cells and the metal-only ECO
include flow/metal_eco.mk

# Release 1.3: the 100 MHz speed grade
include flow/fast.mk

clean:
	rm -rf $(BUILD)

# Release 1.4: the derivative with the notch at the southwest corner
include flow/southwest.mk
