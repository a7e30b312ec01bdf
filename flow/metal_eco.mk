# Release 1.2 of svc: spare cells in the base layers of both ECO revisions, and a metal-only ECO
# that refuses a start with a ratio outside 16.0 to 64.0

# Patched sources of release 1.2
# The release 1.1 patches come first, so the copy is release 1.1's sources with the second change.
METAL_PATCHES = $(ECO_RELEASE_PATCHES) eco/refuse_ratio.patch eco/ratio_bench.patch $(RESTART_BENCH_PATCH)
METAL_SOURCE_DIR = build/metal_eco/src
METAL_RTL = $(patsubst rtl/%,$(METAL_SOURCE_DIR)/rtl/%,$(ECO_FROZEN_RTL))
METAL_STAMP = $(METAL_SOURCE_DIR)/patched.sha256

.PHONY: metal-sources metal-synth

$(eval $(call content_stamp,metal_sources,$(ECO_SOURCES) $(METAL_PATCHES),))

# Copy the frozen RTL, model and bench, and apply the patches in order
metal-sources: $(METAL_STAMP)

$(METAL_STAMP): $(STAMPS)/metal_sources.sha256
	rm -rf $(METAL_SOURCE_DIR)
	mkdir -p $(METAL_SOURCE_DIR)
	cp -r rtl model tb $(METAL_SOURCE_DIR)/
	for patch in $(METAL_PATCHES); do \
	    echo "metal-eco: applying $$patch"; \
	    patch -d $(METAL_SOURCE_DIR) -p1 --no-backup-if-mismatch --forward --batch < $$patch; \
	done
	cp -f $< $@

# Synthesis of the release 1.2 RTL, the reference netlist of the metal-only ECO revisions
METAL = $(TOP)_metal
METAL_DIR = build/$(METAL)
METAL_SYNTH = $(METAL_DIR)/synth.v

metal-synth: metal-sources
	$(MAKE) BUILD=$(METAL_DIR) RTL="$(METAL_RTL)" synth

# Final stages of a revision that is made from another's routed database: fill, the netlist and
# abstract, the timing views of each corner, and the GDS
# The stamp names begin with rev_ so that they do not meet those of a synthesis in the same folder.
define finish_revision
$(call content_stamp,rev_final,flow/final.tcl $(LAYOUT_SCRIPTS),,$(1)/stamps)

$(call content_stamp,rev_views,flow/views.tcl scripts/liberty_corner.tcl $(LAYOUT_SCRIPTS),,$(1)/stamps)

$(call content_stamp,rev_gds,flow/gds.py,,$(1)/stamps)

$(1)/final.odb $(1)/final.def $(1)/final.v $(1)/views/$(TOP).lef &: $(1)/routed.odb $(1)/stamps/rev_final.sha256 $$(LAYOUT_COMMON)
	$$(LAYOUT_ENV) RESULTS=$(1) $$(PNR_RUN) -log $(1)/final.log flow/final.tcl

$(1)/views/$(TOP)_%.lib $(1)/views/$(TOP)_%.spef: $(1)/final.odb $(1)/stamps/rev_views.sha256 $$(VIEW_SDC) $$(LAYOUT_TIMING)
	$$(LAYOUT_ENV) RESULTS=$(1) CORNER=$$* CORNER_LIB_FILES="$$(call VIEW_CELL_LIB,$$*) $$(SRAM_RUN_LIBS)" \
	    RC_RULES=$$(call VIEW_RC_RULES,$$*) VIEW_SDC_FILE=$$(VIEW_SDC) \
	    $$(PNR_RUN) -log $(1)/views_$$*.log flow/views.tcl
	tclsh scripts/liberty_corner.tcl $(1)/views/model/$(TOP)_$$*.lib $$(call VIEW_CELL_LIB,$$*) $$* $(1)/views/$(TOP)_$$*.lib

$(1)/final.gds: $(1)/final.def $(1)/stamps/rev_gds.sha256 $$(SRAM_RUN_LEFS)
	$$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$$< -rd gds_file=$$@ -rd top=$(TOP) \
	    -rd technology=$$(PLATFORM_DIR)/sky130hd.lyt \
	    -rd lef_files="$$(abspath $$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $$(SRAM_RUN_LEFS))" \
	    -rd layouts="$$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $$(foreach macro,$$(SRAM_MACROS),$$(SRAM_DIR)/gds/$$(macro).gds)" \
	    2>&1 | tee $(1)/gds.log
endef

# Spare cells in each ECO revision: clusters placed into free sites of its routed database, and
# only their tie nets and the nets over them routed, with every other wire held
SPARE = $(TOP)_spare
REDUCED_SPARE = $(TOP)_reduced_spare
SPARE_DIR = build/$(SPARE)
SPARE_REDUCED_DIR = build/$(REDUCED_SPARE)
# Routing of the tie nets and the nets freed for the spares' pins
# Keeping them below met4, with no net freed that has wire on met4, left setup misses of up to
# 0.13 ns in the reduced revision and a slew miss in its metal-only ECO (runs/spares.rst).
SPARE_TOP_LAYER = met4
SPARE_HELD_LAYERS =
# Rounds of the stage: a net that a round routes past the routed slew limit or the antenna rule
# keeps its wire in the next, since no spare may then cover it. The last round's layout stands,
# and sign-off judges its slew. An antenna fault left by the last round fails the stage. The base
# takes one round: the nets that its first round leaves over the flow's limit meet sign-off's, and
# the spares of its fifth round left two spacing faults in the metal-only ECO's routes
# (runs/restart.rst).
SPARE_ROUNDS = 1
SPARE_REDUCED_ROUNDS = 1 2 3 4 5 6

define spare_revision
$(call content_stamp,spare_routed,flow/spares.tcl flow/hold_route.tcl flow/eco_finish.tcl flow/eco_timing.tcl $(LAYOUT_SCRIPTS),$(SPARE_TOP_LAYER) $(SPARE_HELD_LAYERS) $(3),$(1)/stamps)

$(1)/routed.odb: $(2)/routed.odb $(1)/stamps/spare_routed.sha256 $$(LAYOUT_TIMING)
	mkdir -p $(1)
	cp -f $(2)/scan_chains.txt $(2)/power_sources.toml $(1)/
	rm -f $(1)/spare_keep_off.txt
	for round in $(3); do \
	  echo "spare stage: round $$$$round"; \
	  $$(LAYOUT_ENV) RESULTS=$(1) START_DB=$(2)/routed.odb SPARE_KEEP_OFF=$(1)/spare_keep_off.txt \
	      $$(PNR_RUN) -log $(1)/spares.log flow/spares.tcl || exit 1; \
	  $$(LAYOUT_ENV) RESULTS=$(1) RELEASE_LAYERS="li1 met1" HELD_LAYERS="$$(SPARE_HELD_LAYERS)" TOP_LAYER=$$(SPARE_TOP_LAYER) ROUTER_CELLS=1 \
	      $$(PNR_RUN) -log $(1)/spare_route.log flow/hold_route.tcl || exit 1; \
	  $$(LAYOUT_ENV) RESULTS=$(1) ECO_REGISTERS= SPARE_SLEW_NETS=$(1)/spare_slew_nets.txt SPARE_ANTENNA_NETS=$(1)/spare_antenna_nets.txt \
	      RC_RULES_SLOW=$$(call VIEW_RC_RULES,ss_100C_1v60) RC_RULES_FAST=$$(call VIEW_RC_RULES,ff_n40C_1v95) \
	      $$(PNR_RUN) -log $(1)/spare_finish.log flow/eco_finish.tcl || exit 1; \
	  if ! grep -q . $(1)/spare_slew_nets.txt $(1)/spare_antenna_nets.txt; then break; fi; \
	  cat $(1)/spare_slew_nets.txt $(1)/spare_antenna_nets.txt >> $(1)/spare_keep_off.txt; \
	done; \
	if grep -q . $(1)/spare_antenna_nets.txt; then \
	  echo "spare stage: nets that break the antenna rule after the last round:" $$$$(cat $(1)/spare_antenna_nets.txt); \
	  rm -f $(1)/routed.odb; exit 1; \
	fi
endef

$(eval $(call spare_revision,$(SPARE_DIR),$(ECO_DIR),$(SPARE_ROUNDS)))
$(eval $(call spare_revision,$(SPARE_REDUCED_DIR),$(ECO_REDUCED_DIR),$(SPARE_REDUCED_ROUNDS)))
$(foreach dir,$(SPARE_DIR) $(SPARE_REDUCED_DIR),$(eval $(call finish_revision,$(dir))))

# Metal-only ECO of each spare-cell revision: the gate list wired from spare cells, with no cell
# added, removed, moved or resized, and the changed nets routed on the lower metals with every
# other wire held
METAL_REDUCED = $(TOP)_reduced_metal
METAL_REDUCED_DIR = build/$(METAL_REDUCED)
METAL_TOP_LAYER = met4
METAL_HELD_LAYERS = via3 met4 via4 met5
# Nets over the spares' pins that are freed for the router, by their layers. In the reduced outline,
# whose spares the spare stage's rounds place anew, the router left a short between two of the
# change's nets at an OR4 of the cluster with li1 and met1 freed, and routed clean with met2 freed
# as well (runs/restart.rst).
METAL_RELEASE_LAYERS = li1 met1
METAL_REDUCED_RELEASE_LAYERS = li1 met1 met2

define metal_revision
$(call content_stamp,metal_routed,flow/metal_eco.tcl flow/hold_route.tcl flow/eco_finish.tcl flow/eco_timing.tcl $(LAYOUT_SCRIPTS),$(METAL_TOP_LAYER) $(METAL_HELD_LAYERS) $(3) $(ECO_REGISTERS),$(1)/stamps)

$(1)/routed.odb: $(METAL_SYNTH) $(2)/routed.odb $(1)/stamps/metal_routed.sha256 $$(LAYOUT_TIMING)
	mkdir -p $(1)
	cp -f $(2)/scan_chains.txt $(2)/power_sources.toml $(1)/
	$$(LAYOUT_ENV) RESULTS=$(1) START_DB=$(2)/routed.odb $$(PNR_RUN) -log $(1)/metal_eco.log flow/metal_eco.tcl
	$$(LAYOUT_ENV) RESULTS=$(1) RELEASE_LAYERS="$(3)" HELD_LAYERS="$$(METAL_HELD_LAYERS)" TOP_LAYER=$$(METAL_TOP_LAYER) \
	    ROUTER_CELLS=0 $$(PNR_RUN) -log $(1)/metal_route.log flow/hold_route.tcl
	$$(LAYOUT_ENV) RESULTS=$(1) ECO_REGISTERS="$$(ECO_REGISTERS)" \
	    RC_RULES_SLOW=$$(call VIEW_RC_RULES,ss_100C_1v60) RC_RULES_FAST=$$(call VIEW_RC_RULES,ff_n40C_1v95) \
	    $$(PNR_RUN) -log $(1)/metal_finish.log flow/eco_finish.tcl
endef

$(eval $(call metal_revision,$(METAL_DIR),$(SPARE_DIR),$(METAL_RELEASE_LAYERS)))
$(eval $(call metal_revision,$(METAL_REDUCED_DIR),$(SPARE_REDUCED_DIR),$(METAL_REDUCED_RELEASE_LAYERS)))
$(foreach dir,$(METAL_DIR) $(METAL_REDUCED_DIR),$(eval $(call finish_revision,$(dir))))

METAL_FINAL = $(foreach dir,$(SPARE_DIR) $(SPARE_REDUCED_DIR) $(METAL_DIR) $(METAL_REDUCED_DIR),$(dir)/final.def $(dir)/final.gds \
    $(foreach corner,$(VIEW_CORNERS),$(dir)/views/$(TOP)_$(corner).lib $(dir)/views/$(TOP)_$(corner).spef))

.PHONY: spare metal metal-layout

# The release 1.1 netlist and the release 1.2 netlist are each made in a make of their own, so that
# the layout rules see them finished
metal:
	$(MAKE) eco-synth
	$(MAKE) metal-synth
	$(MAKE) metal-layout

metal-layout: $(METAL_FINAL)

# Sign-off of the four release 1.2 revisions and the project's own checks on their layouts
# The spare-cell revisions carry release 1.1's function, so their reset simulation runs the
# release 1.1 RTL, and the metal-only ECO revisions run the release 1.2 RTL. Every revision keeps
# the chains of release 1.0.
SPARE_REACH_UM = 500
METAL_REVISIONS = $(SPARE) $(REDUCED_SPARE) $(METAL) $(METAL_REDUCED)
release_checks = CHECK_DIR=$(1)/checks CHECK_NETLIST=$(1)/final.v RTL="$(2)" CHECK_CHAINS=$(1)/scan_chains.txt \
    CLOCK_DEF=$(1)/final.def CLOCK_SPEF=$(1)/views/$(TOP)_%.spef NOTCH_DEF=$(1)/final.def NOTCH_LEF=$(1)/views/$(TOP).lef

.PHONY: metal-check metal-signoff metal-checks metal-release spare-check-bad-inputs

# Floorplan, scan and spare rules on the four layouts
metal-check: $(METAL_FINAL)
	status=0; \
	for dir in $(SPARE_DIR) $(METAL_DIR); do \
	    $(LAYOUT_ENV) DEF_FILE=$$dir/final.def SPARE_REACH_UM=$(SPARE_REACH_UM) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl || status=1; \
	done; \
	for dir in $(SPARE_REDUCED_DIR) $(METAL_REDUCED_DIR); do \
	    $(REDUCED_ENV) OUTLINE=reduced DEF_FILE=$$dir/final.def SPARE_REACH_UM=$(SPARE_REACH_UM) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl || status=1; \
	done; \
	exit $$status

# The spare rules on bad inputs: a spare input taken off its tie net, and a reach shorter than the
# farthest register's distance
SPARE_BAD_DIR = $(SPARE_DIR)/checks/bad
spare_check = $(LAYOUT_ENV) DEF_FILE=$(1) SPARE_REACH_UM=$(2) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

spare-check-bad-inputs: $(SPARE_DIR)/final.def
	@mkdir -p $(SPARE_BAD_DIR)
	tclsh tests/untie_spare.tcl $(SPARE_DIR)/final.def $(SPARE_BAD_DIR)/untied.def
	$(call expect_failure,spare_input_untied,tie cell spare_,$(call spare_check,$(SPARE_BAD_DIR)/untied.def,$(SPARE_REACH_UM)))
	$(call expect_failure,spare_reach_short,FAIL  every register within 300 um,$(call spare_check,$(SPARE_DIR)/final.def,300))
	@echo "spare-check-bad-inputs: pass, both bad inputs failed the floorplan check"

metal-signoff: $(addprefix signoff-run-,$(METAL_REVISIONS)) metal-checks

metal-checks: layout-chain-metal
	status=0; \
	$(MAKE) metal-check || status=1; \
	$(MAKE) spare-check-bad-inputs BAD_DIR=$(SPARE_BAD_DIR) || status=1; \
	$(MAKE) points-wrap points-wrap-bad-input RTL="$(METAL_RTL)" POINTS_WRAP_DIR=$(METAL_DIR)/checks/points_wrap || status=1; \
	$(MAKE) refusal-failures || status=1; \
	$(if $(SIGNOFF_CHECKS),$(MAKE) -j4 $(SIGNOFF_CHECKS) $(call release_checks,$(SPARE_DIR),$(ECO_RTL)) || status=1;) \
	$(if $(SIGNOFF_CHECKS),$(MAKE) -j4 $(SIGNOFF_CHECKS) $(call release_checks,$(SPARE_REDUCED_DIR),$(ECO_RTL)) || status=1;) \
	$(if $(SIGNOFF_CHECKS),$(MAKE) -j4 $(SIGNOFF_CHECKS) $(call release_checks,$(METAL_DIR),$(METAL_RTL)) || status=1;) \
	$(if $(SIGNOFF_CHECKS),$(MAKE) -j4 $(SIGNOFF_CHECKS) $(call release_checks,$(METAL_REDUCED_DIR),$(METAL_RTL)) || status=1;) \
	exit $$status

# Release bars of the four revisions
metal-release: $(addsuffix -release,$(addprefix signoff-run-,$(METAL_REVISIONS)))

# Hand-off of the four revisions beside those of releases 1.0 and 1.1
HANDOFF_LAYOUT_$(SPARE) = $(SPARE_DIR)
HANDOFF_LAYOUT_$(REDUCED_SPARE) = $(SPARE_REDUCED_DIR)
HANDOFF_LAYOUT_$(METAL) = $(METAL_DIR)
HANDOFF_LAYOUT_$(METAL_REDUCED) = $(METAL_REDUCED_DIR)
$(foreach revision,$(METAL_REVISIONS),$(eval $(call handoff_revision,$(revision),$(HANDOFF_LAYOUT_$(revision)))))
.SECONDARY: $(foreach revision,$(METAL_REVISIONS),$(foreach kind,block view,$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_CHECKS)/$(revision)/$(kind)_$(corner).txt)))

handoff: $(foreach revision,$(METAL_REVISIONS),$(HANDOFF_ROOT)/$(revision)/$(TOP).sha256)

# Picture of the spare cells over the base metal-only ECO layout, spares in use in red
SPARE_PICTURE = $(METAL_DIR)/spares.png
spare-picture: $(SPARE_PICTURE)

$(SPARE_PICTURE): $(METAL_DIR)/final.gds $(SPARE_DIR)/spare_cells.txt $(METAL_DIR)/eco_changes.txt flow/spare_picture.py
	$(KLAYOUT) -zz -r flow/spare_picture.py -rd gds_file=$(METAL_DIR)/final.gds \
	    -rd spare_list=$(SPARE_DIR)/spare_cells.txt -rd used_list=$(METAL_DIR)/eco_changes.txt \
	    -rd image_file=$@ -rd width=800
