# ECO revisions of svc: the patches in eco/ on a copy of the frozen sources, and the routed
# databases of release 1.0 changed to match

# The restart tests come last, on every release's bench.
ECO_RELEASE_PATCHES = eco/refuse_zero_step.patch eco/bench.patch
ECO_PATCHES = $(ECO_RELEASE_PATCHES) $(RESTART_BENCH_PATCH)
ECO_SOURCE_DIR = build/eco/src
ECO_SOURCES = $(ECO_FROZEN_RTL) model/svc_model.sv $(sort $(wildcard tb/*.sv tb/*.svh))
ECO_RTL = $(patsubst rtl/%,$(ECO_SOURCE_DIR)/rtl/%,$(ECO_FROZEN_RTL))
ECO_STAMP = $(ECO_SOURCE_DIR)/patched.sha256

.PHONY: eco-sources

$(eval $(call content_stamp,eco_sources,$(ECO_SOURCES) $(ECO_PATCHES),))

# Copy the frozen RTL, model and bench, and apply the patches in order
eco-sources: $(ECO_STAMP)

$(ECO_STAMP): $(STAMPS)/eco_sources.sha256
	rm -rf $(ECO_SOURCE_DIR)
	mkdir -p $(ECO_SOURCE_DIR)
	cp -r rtl model tb $(ECO_SOURCE_DIR)/
	for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -d $(ECO_SOURCE_DIR) -p1 --no-backup-if-mismatch --forward --batch < $$patch; \
	done
	cp -f $< $@

# Synthesis of the patched RTL, the reference netlist of the ECO revisions
ECO_FROZEN_RTL = $(sort $(wildcard rtl/*.sv))
ECO_DIR = build/$(TOP)_eco
ECO_SYNTH = $(ECO_DIR)/synth.v

.PHONY: eco-synth

eco-synth: eco-sources
	$(MAKE) BUILD=$(ECO_DIR) RTL="$(ECO_RTL)" synth

# Registers whose next state the patch changes
# The refusal changes the hand-over's request and the AHB slave's response registers. The ECO
# copies their fan-in cones from the patched netlist, and equivalence with that netlist proves
# that no other register changed.
ECO_REGISTERS = u_cdc.req u_ahb.hreadyout u_ahb.hresp

# ECO stage and the stages after it, for one revision: its folder and the folder of its start
# The stamp names begin with eco_ because the make that synthesizes the ECO has BUILD set to
# $(ECO_DIR), so that its own layout stamps fall in the same folder.
define eco_revision
$(call content_stamp,eco_routed,flow/eco.tcl flow/eco_route.tcl flow/eco_finish.tcl flow/eco_timing.tcl flow/eco_repair.tcl $(LAYOUT_SCRIPTS),$(ECO_REGISTERS),$(1)/stamps)

$(call content_stamp,eco_final,flow/final.tcl $(LAYOUT_SCRIPTS),,$(1)/stamps)

$(call content_stamp,eco_views,flow/views.tcl scripts/liberty_corner.tcl $(LAYOUT_SCRIPTS),,$(1)/stamps)

$(call content_stamp,eco_gds,flow/gds.py,,$(1)/stamps)

$(1)/routed.odb: $(ECO_SYNTH) $(2)/routed.odb $(1)/stamps/eco_routed.sha256 $$(LAYOUT_TIMING)
	mkdir -p $(1)
	cp -f $(2)/scan_chains.txt $(2)/power_sources.toml $(1)/
	$$(LAYOUT_ENV) RESULTS=$(1) START_DB=$(2)/routed.odb ECO_NETLIST=$(ECO_SYNTH) ECO_REGISTERS="$(ECO_REGISTERS)" \
	    RC_RULES_SLOW=$$(call VIEW_RC_RULES,ss_100C_1v60) RC_RULES_FAST=$$(call VIEW_RC_RULES,ff_n40C_1v95) \
	    $$(PNR_RUN) -log $(1)/eco.log flow/eco.tcl
	$$(LAYOUT_ENV) RESULTS=$(1) $$(PNR_RUN) -log $(1)/eco_route.log flow/eco_route.tcl
	$$(LAYOUT_ENV) RESULTS=$(1) ECO_REGISTERS="$(ECO_REGISTERS)" \
	    RC_RULES_SLOW=$$(call VIEW_RC_RULES,ss_100C_1v60) RC_RULES_FAST=$$(call VIEW_RC_RULES,ff_n40C_1v95) \
	    $$(PNR_RUN) -log $(1)/eco_finish.log flow/eco_finish.tcl
	$$(LAYOUT_ENV) RESULTS=$(1) RC_RULES=$$(call VIEW_RC_RULES,ss_100C_1v60) \
	    $$(PNR_RUN) -log $(1)/eco_repair.log flow/eco_repair.tcl

$(1)/final.odb $(1)/final.def $(1)/final.v $(1)/views/$(TOP).lef &: $(1)/routed.odb $(1)/stamps/eco_final.sha256 $$(LAYOUT_COMMON)
	$$(LAYOUT_ENV) RESULTS=$(1) $$(PNR_RUN) -log $(1)/final.log flow/final.tcl

$(1)/views/$(TOP)_%.lib $(1)/views/$(TOP)_%.spef: $(1)/final.odb $(1)/stamps/eco_views.sha256 $$(VIEW_SDC) $$(LAYOUT_TIMING)
	$$(LAYOUT_ENV) RESULTS=$(1) CORNER=$$* CORNER_LIB_FILES="$$(call VIEW_CELL_LIB,$$*) $$(SRAM_RUN_LIBS)" \
	    RC_RULES=$$(call VIEW_RC_RULES,$$*) VIEW_SDC_FILE=$$(VIEW_SDC) \
	    $$(PNR_RUN) -log $(1)/views_$$*.log flow/views.tcl
	tclsh scripts/liberty_corner.tcl $(1)/views/model/$(TOP)_$$*.lib $$(call VIEW_CELL_LIB,$$*) $$* $(1)/views/$(TOP)_$$*.lib

$(1)/final.gds: $(1)/final.def $(1)/stamps/eco_gds.sha256 $$(SRAM_RUN_LEFS)
	$$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$$< -rd gds_file=$$@ -rd top=$(TOP) \
	    -rd technology=$$(PLATFORM_DIR)/sky130hd.lyt \
	    -rd lef_files="$$(abspath $$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $$(SRAM_RUN_LEFS))" \
	    -rd layouts="$$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $$(foreach macro,$$(SRAM_MACROS),$$(SRAM_DIR)/gds/$$(macro).gds)" \
	    2>&1 | tee $(1)/gds.log
endef

ECO = $(TOP)_eco
REDUCED_ECO = $(TOP)_reduced_eco
ECO_REDUCED_DIR = build/$(REDUCED_ECO)

$(eval $(call eco_revision,$(ECO_DIR),$(LAYOUT_DIR)))
$(eval $(call eco_revision,$(ECO_REDUCED_DIR),$(REDUCED_DIR)))

ECO_FINAL = $(foreach dir,$(ECO_DIR) $(ECO_REDUCED_DIR),$(dir)/final.def $(dir)/final.gds \
    $(foreach corner,$(VIEW_CORNERS),$(dir)/views/$(TOP)_$(corner).lib $(dir)/views/$(TOP)_$(corner).spef))

.PHONY: eco eco-layout

# The patched netlist is made in a make of its own, so that the layout rules see it finished
eco:
	$(MAKE) eco-synth
	$(MAKE) eco-layout

eco-layout: $(ECO_FINAL)

# Sign-off of the ECO revisions and the project's own checks on their layouts
# The reset simulation runs the patched RTL beside each ECO netlist. The chains are the start's,
# since the ECO stitches no flip-flop.
ECO_CHECKS_BASE = CHECK_DIR=$(ECO_DIR)/checks CHECK_NETLIST=$(ECO_DIR)/final.v RTL="$(ECO_RTL)" \
    CHECK_CHAINS=$(ECO_DIR)/scan_chains.txt CLOCK_DEF=$(ECO_DIR)/final.def \
    CLOCK_SPEF=$(ECO_DIR)/views/$(TOP)_%.spef NOTCH_DEF=$(ECO_DIR)/final.def NOTCH_LEF=$(ECO_DIR)/views/$(TOP).lef
ECO_CHECKS_REDUCED = CHECK_DIR=$(ECO_REDUCED_DIR)/checks CHECK_NETLIST=$(ECO_REDUCED_DIR)/final.v RTL="$(ECO_RTL)" \
    CHECK_CHAINS=$(ECO_REDUCED_DIR)/scan_chains.txt CLOCK_DEF=$(ECO_REDUCED_DIR)/final.def \
    CLOCK_SPEF=$(ECO_REDUCED_DIR)/views/$(TOP)_%.spef NOTCH_DEF=$(ECO_REDUCED_DIR)/final.def \
    NOTCH_LEF=$(ECO_REDUCED_DIR)/views/$(TOP).lef

.PHONY: eco-check eco-signoff eco-checks eco-release

# Floorplan and scan rules on both ECO layouts
eco-check: $(ECO_DIR)/final.def $(ECO_REDUCED_DIR)/final.def $(STAMPS)/floorplan_check.sha256
	$(LAYOUT_ENV) DEF_FILE=$(ECO_DIR)/final.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	$(REDUCED_ENV) OUTLINE=reduced DEF_FILE=$(ECO_REDUCED_DIR)/final.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

eco-signoff: signoff-run-$(ECO) signoff-run-$(REDUCED_ECO) eco-checks

eco-checks: layout-chain-eco
	status=0; \
	$(MAKE) eco-check || status=1; \
	$(MAKE) points-wrap points-wrap-bad-input RTL="$(ECO_RTL)" POINTS_WRAP_DIR=$(ECO_DIR)/checks/points_wrap || status=1; \
	$(if $(SIGNOFF_CHECKS),$(MAKE) $(SIGNOFF_CHECKS) $(ECO_CHECKS_BASE) || status=1;) \
	$(if $(SIGNOFF_CHECKS),$(MAKE) $(SIGNOFF_CHECKS) $(ECO_CHECKS_REDUCED) || status=1;) \
	exit $$status

# Release bars of both ECO revisions
eco-release: signoff-run-$(ECO)-release signoff-run-$(REDUCED_ECO)-release

# Hand-off of the ECO revisions beside those of release 1.0
HANDOFF_LAYOUT_$(ECO) = $(ECO_DIR)
HANDOFF_LAYOUT_$(REDUCED_ECO) = $(ECO_REDUCED_DIR)
$(foreach revision,$(ECO) $(REDUCED_ECO),$(eval $(call handoff_revision,$(revision),$(HANDOFF_LAYOUT_$(revision)))))
.SECONDARY: $(foreach revision,$(ECO) $(REDUCED_ECO),$(foreach kind,block view,$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_CHECKS)/$(revision)/$(kind)_$(corner).txt)))

handoff: $(foreach revision,$(ECO) $(REDUCED_ECO),$(HANDOFF_ROOT)/$(revision)/$(TOP).sha256)
