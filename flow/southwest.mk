# Derivative svc_southwest: the release 1.2 RTL laid out at 90 MHz in the same L with the notch at
# the southwest corner, for the chip whose sweep-control block sits there

SOUTHWEST = $(TOP)_southwest
SOUTHWEST_DIR = build/$(SOUTHWEST)
SOUTHWEST_SETTINGS = flow/southwest_settings.tcl
SOUTHWEST_CONFIG = signoff/$(SOUTHWEST).toml

# The derivative runs the base's stages on its own folder, with the 90 MHz constraints and its own
# settings. It places the spare cells between the power grid and global placement, repairs slew
# and load on its extracted wires as the speed grade's base does, and gives area back on them by
# downsizing as the reduced speed grade does.
SOUTHWEST_MAKE = $(MAKE) BUILD=$(SOUTHWEST_DIR) RTL="$(METAL_RTL)" LAYOUT_SETTINGS=$(SOUTHWEST_SETTINGS) \
    PLACE_START=spared ROUTED_REPAIR=1 ROUTED_DOWNSIZE=1

# Register spread of each clock at every corner (doc/specification.rst, section Derivative
# floorplan)
SOUTHWEST_CLOCK_SKEW_TARGET = 0.22

.PHONY: southwest southwest-synth southwest-place southwest-layout southwest-ci southwest-check \
    southwest-check-bad-inputs southwest-signoff southwest-checks southwest-release southwest-handoff

# The release 1.2 sources and their synthesis at 11.111 ns
southwest-synth: metal-sources
	$(SOUTHWEST_MAKE) synth

southwest-place: southwest-synth
	$(SOUTHWEST_MAKE) place

southwest-layout: southwest-synth
	$(SOUTHWEST_MAKE) final gds views

southwest: southwest-layout

# Continuous integration of the derivative: global placement, its floorplan, scan, spare and notch
# checks, early sign-off and equivalence
southwest-ci: southwest-place
	$(SOUTHWEST_MAKE) layout-check SPARE_REACH_UM=$(SPARE_REACH_UM)
	$(SOUTHWEST_MAKE) notch-check NOTCH_DEF=$(SOUTHWEST_DIR)/placed.def NOTCH_LEF=
	$(SOUTHWEST_MAKE) early EARLY_DESIGN=$(SOUTHWEST_DIR)/placed.def SIGNOFF_CONFIG=$(SOUTHWEST_CONFIG)
	$(SOUTHWEST_MAKE) equivalence EQ_NETLIST=$(SOUTHWEST_DIR)/placed.v

# Floorplan, scan and spare rules on the final layout
southwest-check: southwest-layout
	$(SOUTHWEST_MAKE) layout-check LAYOUT_CHECK_DEF=$(SOUTHWEST_DIR)/final.def SPARE_REACH_UM=$(SPARE_REACH_UM)

# Trial floorplan (b), the delay row along the notch's north edge, built through the clock trees
# from the derivative's netlist, and its first global route without and with a clock corridor
# through the row (flow/corridor_trial.tcl, runs/southwest.rst). The trial is no revision: it has
# no sign-off and no hand-off, and CI leaves it out.
SOUTHWEST_B_DIR = $(SOUTHWEST_DIR)_b
SOUTHWEST_B_MAKE = $(SOUTHWEST_MAKE) BUILD=$(SOUTHWEST_B_DIR) LAYOUT_NETLIST=$(SOUTHWEST_DIR)/synth.v \
    LAYOUT_SETTINGS=flow/southwest_b_settings.tcl
SOUTHWEST_CORRIDOR_ADJUSTMENT = 0.8

.PHONY: southwest-b-trial
southwest-b-trial: southwest-synth
	$(SOUTHWEST_B_MAKE) cts
	$(SOUTHWEST_B_MAKE) corridor-trial TRIAL_MODE=plain
	$(SOUTHWEST_B_MAKE) corridor-trial TRIAL_MODE=corridor

# The kept floorplan's clock nets routed globally alone and with every net, from its cts stage
.PHONY: southwest-clock-trial
southwest-clock-trial: southwest-synth
	$(SOUTHWEST_MAKE) cts
	$(SOUTHWEST_MAKE) corridor-trial TRIAL_MODE=clocks
	$(SOUTHWEST_MAKE) corridor-trial TRIAL_MODE=plain

# The flow's extraction of the derivative's final layout against sign-off's, net by net, after
# make southwest-signoff; the named net is the bus net that set the routed slew limit
# (scripts/spef_compare.tcl, runs/southwest.rst)
SOUTHWEST_SIGNOFF_SPEF = build/signoff/$(SOUTHWEST)/parasitics/ss_100C_1v60.spef

.PHONY: southwest-spef-compare
southwest-spef-compare:
	tclsh scripts/spef_compare.tcl $(SOUTHWEST_DIR)/views/$(TOP)_ss_100C_1v60.spef \
	    $(SOUTHWEST_SIGNOFF_SPEF) net21754
	$(SOUTHWEST_MAKE) extraction-probe PROBE_PIN=antbuf21292/A SIGNOFF_SPEF=$(SOUTHWEST_SIGNOFF_SPEF)

.PHONY: extraction-probe
extraction-probe: $(LAYOUT_DIR)/final.odb
	$(LAYOUT_ENV) RC_RULES=$(call VIEW_RC_RULES,ss_100C_1v60) PROBE_PIN=$(PROBE_PIN) \
	    SIGNOFF_SPEF=$(SIGNOFF_SPEF) $(PNR_RUN) -log $(LAYOUT_DIR)/extraction_probe.log flow/extraction_probe.tcl

.PHONY: corridor-trial
corridor-trial: $(LAYOUT_DIR)/cts.odb
	$(LAYOUT_ENV) TRIAL_MODE=$(TRIAL_MODE) TRIAL_CORRIDOR_ADJUSTMENT=$(SOUTHWEST_CORRIDOR_ADJUSTMENT) \
	    $(PNR_RUN) -log $(LAYOUT_DIR)/corridor_$(TRIAL_MODE).log flow/corridor_trial.tcl

# Bad inputs of the derivative's floorplan and notch checks: a bus pin moved to the south edge, two
# ADC pins swapped, an ADC pin moved into the notch, and the layout judged with the base's corner
SOUTHWEST_BAD_DIR = $(SOUTHWEST_DIR)/checks/bad
southwest_floorplan_check = $(LAYOUT_ENV) LAYOUT_SETTINGS=$(SOUTHWEST_SETTINGS) DEF_FILE=$(1) \
    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

southwest-check-bad-inputs: BAD_DIR = $(SOUTHWEST_BAD_DIR)
southwest-check-bad-inputs: southwest-layout
	@mkdir -p $(SOUTHWEST_BAD_DIR)
	tclsh tests/move_pin.tcl $(SOUTHWEST_DIR)/final.def $(SOUTHWEST_BAD_DIR)/bus_pin_south.def ahb_hsel 1500 0.4
	tclsh tests/move_pin.tcl $(SOUTHWEST_DIR)/final.def $(SOUTHWEST_BAD_DIR)/adc_pins_swapped.def 'adc_det0[3]' 'adc_det0[4]'
	tclsh tests/move_pin.tcl $(SOUTHWEST_DIR)/final.def $(SOUTHWEST_BAD_DIR)/adc_pin_in_notch.def 'adc_det0[0]' 0.4 450
	$(call expect_failure,southwest_bus_pin_south,FAIL  pins on the north edge in order ahb_hsel,$(call southwest_floorplan_check,$(SOUTHWEST_BAD_DIR)/bus_pin_south.def))
	$(call expect_failure,southwest_adc_pins_swapped,FAIL  pins on the west edge in order,$(call southwest_floorplan_check,$(SOUTHWEST_BAD_DIR)/adc_pins_swapped.def))
	$(call expect_failure,southwest_adc_pin_in_notch,FAIL  1 pin shapes in the notch,$(SOUTHWEST_MAKE) notch-check NOTCH_DEF=$(SOUTHWEST_BAD_DIR)/adc_pin_in_notch.def NOTCH_LEF=)
	$(call expect_failure,southwest_judged_northwest,FAIL  DIEAREA is the L,$(MAKE) notch-check NOTCH_DEF=$(SOUTHWEST_DIR)/final.def NOTCH_LEF=)
	@echo "southwest-check-bad-inputs: pass, every bad input failed its check"

# Sign-off, the floorplan check and its bad inputs, and the project's own checks on the layout,
# the reset simulation on the release 1.2 RTL
southwest_checks = CHECK_DIR=$(SOUTHWEST_DIR)/checks CHECK_NETLIST=$(SOUTHWEST_DIR)/final.v \
    CHECK_CHAINS=$(SOUTHWEST_DIR)/scan_chains.txt CLOCK_DEF=$(SOUTHWEST_DIR)/final.def \
    CLOCK_SPEF=$(SOUTHWEST_DIR)/views/$(TOP)_%.spef NOTCH_DEF=$(SOUTHWEST_DIR)/final.def \
    NOTCH_LEF=$(SOUTHWEST_DIR)/views/$(TOP).lef CLOCK_SKEW_TARGET=$(SOUTHWEST_CLOCK_SKEW_TARGET)

southwest-signoff: signoff-run-$(SOUTHWEST) southwest-checks

southwest-checks: layout-chain-southwest
	status=0; \
	$(MAKE) southwest-check || status=1; \
	$(MAKE) southwest-check-bad-inputs || status=1; \
	$(if $(SIGNOFF_CHECKS),$(SOUTHWEST_MAKE) -j4 $(SIGNOFF_CHECKS) $(southwest_checks) || status=1;) \
	exit $$status

southwest-release: signoff-run-$(SOUTHWEST)-release

# Hand-off beside the other revisions
HANDOFF_LAYOUT_$(SOUTHWEST) = $(SOUTHWEST_DIR)
$(eval $(call handoff_revision,$(SOUTHWEST),$(SOUTHWEST_DIR)))
.SECONDARY: $(foreach kind,block view,$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_CHECKS)/$(SOUTHWEST)/$(kind)_$(corner).txt))

southwest-handoff: southwest-layout
	$(MAKE) $(HANDOFF_ROOT)/$(SOUTHWEST)/$(TOP).sha256

handoff: southwest-handoff
