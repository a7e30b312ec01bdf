# Speed grade of svc at 100 MHz: the release 1.2 RTL synthesized and laid out at a 10 ns sample
# clock, in the base outline (svc_fast) and in the reduced outline (svc_reduced_fast)

FAST = $(TOP)_fast
FAST_DIR = build/$(FAST)
REDUCED_FAST = $(TOP)_reduced_fast
REDUCED_FAST_DIR = build/$(REDUCED_FAST)
FAST_SDC = constraints/svc_fast_func.sdc
FAST_SETTINGS = flow/fast_settings.tcl
FAST_CONFIG = signoff/$(FAST).toml

# The speed grade runs the base's stages on its own folder, with its own constraints and settings.
# It places the spare cells between the power grid and global placement, and repairs slew and load
# on the routed base's extracted wires as the reduced revisions do. Both revisions even out their
# clock trees on the detailed routes (flow/clock_balance.tcl). The base does so after its routed
# repair, and the reduced revision starts from the base's routed design before that balance and
# balances its own trees before its routed repair. Without the balance the base's sample registers
# spread 0.269 ns at ss, against the target of 0.20 ns, where the tree builder had them within
# 0.052 ns (runs/restart.rst).
FAST_MAKE = $(MAKE) BUILD=$(FAST_DIR) RTL="$(METAL_RTL)" SDC_FUNC=$(FAST_SDC) CLOCK_BALANCE=1 \
    LAYOUT_SETTINGS=$(FAST_SETTINGS) PLACE_START=spared ROUTED_REPAIR=1 REDUCED=$(REDUCED_FAST) \
    REDUCED_PLACE_DENSITY=$(REDUCED_FAST_PLACE_DENSITY) REDUCED_DOWNSIZE=1 \
    REDUCED_CLOCK_BALANCE=1

# The reduced revision's placement density. At 0.65, the 90 MHz revision's, and at 0.60 global
# routing ended 0.83 and 0.85 ns short of setup, on long detours round the crowded passage; at 0.70
# it ended 0.27 ns short (runs/fast.rst).
REDUCED_FAST_PLACE_DENSITY = 0.70

.PHONY: fast fast-synth fast-place fast-layout fast-reduced fast-ci fast-check fast-signoff fast-checks fast-release \
    fast-handoff fast-handoff-files fast-check-bad-inputs

# Spare cells, fixed ahead of global placement
$(eval $(call content_stamp,spared,flow/spares.tcl $(LAYOUT_SCRIPTS)))

$(LAYOUT_DIR)/spared.odb: $(LAYOUT_DIR)/pdn.odb $(STAMPS)/spared.sha256 $(LAYOUT_COMMON)
	$(LAYOUT_ENV) START_DB=$< SPARE_EARLY=1 $(PNR_RUN) -log $(LAYOUT_DIR)/spares.log flow/spares.tcl

# The release 1.2 sources and their synthesis at 10 ns
fast-synth: metal-sources
	$(FAST_MAKE) synth

fast-place: fast-synth
	$(FAST_MAKE) place

fast-layout: fast-synth
	$(FAST_MAKE) final gds views

fast-reduced: fast-layout
	$(FAST_MAKE) reduced

fast: fast-reduced

# Continuous integration of the speed grade: the base through global placement, its floorplan,
# scan and spare check, early sign-off and equivalence
fast-ci: fast-place
	$(FAST_MAKE) layout-check SPARE_REACH_UM=$(SPARE_REACH_UM)
	$(FAST_MAKE) early EARLY_DESIGN=$(FAST_DIR)/placed.def SIGNOFF_CONFIG=$(FAST_CONFIG)
	$(FAST_MAKE) equivalence EQ_NETLIST=$(FAST_DIR)/placed.v

# Floorplan, scan and spare rules on both final layouts. The reduced revision's pins are also held
# to those of the 90 MHz reduced revision, which its sign-off's frozen check does not compare.
FAST_PIN_REFERENCE = $(REDUCED_DIR)/final.def

fast-check: fast-reduced $(REDUCED_DIR)/final.def
	status=0; \
	$(FAST_MAKE) layout-check LAYOUT_CHECK_DEF=$(FAST_DIR)/final.def SPARE_REACH_UM=$(SPARE_REACH_UM) || status=1; \
	$(FAST_MAKE) reduced-check SPARE_REACH_UM=$(SPARE_REACH_UM) PIN_REFERENCE_DEF=$(FAST_PIN_REFERENCE) || status=1; \
	exit $$status

# Sign-off of both revisions and the project's own checks on each layout. The clock
# report holds each clock's registers to the tree's target, 2% of the sample period at every corner
# (doc/specification.rst, section Clock trees).
FAST_CLOCK_SKEW_TARGET = 0.20

fast_checks = CHECK_DIR=$(1)/checks CHECK_NETLIST=$(1)/final.v CHECK_CHAINS=$(1)/scan_chains.txt \
    CLOCK_DEF=$(1)/final.def CLOCK_SPEF=$(1)/views/$(TOP)_%.spef NOTCH_DEF=$(1)/final.def \
    NOTCH_LEF=$(1)/views/$(TOP).lef CLOCK_SKEW_TARGET=$(FAST_CLOCK_SKEW_TARGET)

fast-signoff: signoff-run-$(FAST) signoff-run-$(REDUCED_FAST) fast-checks

fast-checks: layout-chain-fast
	status=0; \
	$(MAKE) fast-check || status=1; \
	$(MAKE) fast-check-bad-inputs || status=1; \
	$(if $(SIGNOFF_CHECKS),$(FAST_MAKE) -j4 $(SIGNOFF_CHECKS) $(call fast_checks,$(FAST_DIR)) || status=1;) \
	$(if $(SIGNOFF_CHECKS),$(FAST_MAKE) -j4 $(SIGNOFF_CHECKS) $(call fast_checks,$(REDUCED_FAST_DIR)) || status=1;) \
	exit $$status

# Bad inputs of the speed grade's own checks: a skew target below the tree's spread, and the reduced
# revision's pins held to those of the base outline
FAST_BAD_DIR = $(FAST_DIR)/checks/bad

fast-check-bad-inputs: BAD_DIR = $(FAST_BAD_DIR)
fast-check-bad-inputs: fast-reduced $(LAYOUT_DIR)/final.def
	@mkdir -p $(FAST_BAD_DIR)
	$(call expect_failure,clock_skew_over_target,register skew over the target,$(FAST_MAKE) clock-report $(call fast_checks,$(FAST_DIR)) CLOCK_SKEW_TARGET=0.010 CHECK_DIR=$(FAST_BAD_DIR)/clock)
	$(call expect_failure,pins_of_other_outline,FAIL  396 pins as in,$(REDUCED_ENV) OUTLINE=reduced DEF_FILE=$(REDUCED_FAST_DIR)/final.def PIN_REFERENCE_DEF=$(LAYOUT_DIR)/final.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl)
	@echo "fast-check-bad-inputs: pass, both bad inputs failed their checks"

fast-release: signoff-run-$(FAST)-release signoff-run-$(REDUCED_FAST)-release

# Hand-off of both revisions, with their SDC and Liberty at 10 ns. In the speed grade's make the
# hand-off rules already serve its reduced revision under its own name.
ifeq ($(SDC_FUNC),$(FAST_SDC))
$(eval $(call handoff_revision,$(FAST),$(FAST_DIR)))
.SECONDARY: $(foreach revision,$(FAST) $(REDUCED_FAST),$(foreach kind,block view,$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_CHECKS)/$(revision)/$(kind)_$(corner).txt)))
fast-handoff-files: $(HANDOFF_ROOT)/$(FAST)/$(TOP).sha256 $(HANDOFF_ROOT)/$(REDUCED_FAST)/$(TOP).sha256
endif

fast-handoff: fast-reduced
	$(FAST_MAKE) fast-handoff-files

handoff: fast-handoff
