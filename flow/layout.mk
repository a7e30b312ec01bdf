# Layout stages of svc, from the synthesized netlist to the routed GDS and the hand-off views

LAYOUT_DIR ?= $(BUILD)
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(SDC_FUNC)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
SRAM_DIR ?= $(KIT)/sky130_sram_macros
OPENROAD ?= openroad
KLAYOUT ?= klayout

# Run-time SRAM views
# The Liberty copies drop the 0.04 ns slew limit on the address and mask pins, which stops
# repair, and the LEF copies give every input pin a gate area for the antenna checks.
SRAM_VIEW_DIR = $(LAYOUT_DIR)/sram
SRAM_RUN_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEW_DIR)/$(macro)_TT_1p8V_25C.lib)
SRAM_RUN_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEW_DIR)/$(macro).lef)
SRAM_VIEWS = $(SRAM_RUN_LIBS) $(SRAM_RUN_LEFS)

$(eval $(call content_stamp,sram_views,scripts/sram_views.tcl))

$(SRAM_VIEW_DIR)/%.lib: $(SRAM_DIR)/lib/%.lib $(STAMPS)/sram_views.sha256
	tclsh scripts/sram_views.tcl liberty $< $@

$(SRAM_VIEW_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef $(STAMPS)/sram_views.sha256
	tclsh scripts/sram_views.tcl lef $< $@

# Libraries by corner; the SRAMs' typical view serves both
LAYOUT_LIBS ?= $(CELL_LIB_SLOW) $(SRAM_RUN_LIBS)
LAYOUT_SLOW_LIBS = $(CELL_LIB_SLOW) $(SRAM_RUN_LIBS)
LAYOUT_FAST_LIBS = $(CELL_LIB_FAST) $(SRAM_RUN_LIBS)

LAYOUT_ENV = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_LEF_DIR=$(SRAM_VIEW_DIR) \
  RESULTS=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) SHIFT_SDC_FILE=$(SDC_SHIFT) \
  LIB_FILES="$(LAYOUT_LIBS)" SLOW_LIB_FILES="$(LAYOUT_SLOW_LIBS)" FAST_LIB_FILES="$(LAYOUT_FAST_LIBS)" \
  DONT_USE="$(DONT_USE_CELLS)" TAP_CELL_NAME=sky130_fd_sc_hd__tapvpwrvgnd_1 LAYOUT_SETTINGS=$(LAYOUT_SETTINGS)
LAYOUT_COMMON = $(SRAM_VIEWS)
LAYOUT_TIMING = $(LAYOUT_COMMON) $(STAMPS)/sdc.sha256

# Content stamps of the stages
# A stage's stamp holds the scripts that it runs, sources or reads, the router hooks that the
# load script sources included. A revision's own settings file, named in LAYOUT_SETTINGS, counts
# as one of the scripts.
LAYOUT_SCRIPTS = flow/load.tcl flow/settings.tcl $(LAYOUT_HOOKS) $(LAYOUT_SETTINGS)
$(eval $(call content_stamp,floorplan,flow/floorplan.tcl flow/svc.pins $(LAYOUT_SCRIPTS)))
$(eval $(call content_stamp,scan,flow/scan_swap.tcl $(LAYOUT_SCRIPTS)))
$(eval $(call content_stamp,pdn,flow/pdn.tcl $(LAYOUT_SCRIPTS)))
$(eval $(call content_stamp,place,flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_SCRIPTS)))
$(eval $(call content_stamp,repair,flow/repair.tcl $(LAYOUT_SCRIPTS)))
$(eval $(call content_stamp,cts,flow/cts.tcl $(LAYOUT_SCRIPTS)))
$(eval $(call content_stamp,grt,flow/global_route.tcl $(LAYOUT_SCRIPTS)))
$(eval $(call content_stamp,route,flow/route.tcl $(if $(CLOCK_BALANCE),flow/clock_balance.tcl) $(if $(ROUTED_REPAIR),flow/reduced_route.tcl) $(if $(ROUTED_DOWNSIZE),flow/downsize.tcl) flow/clock_sinks.tcl $(LAYOUT_SCRIPTS)))
$(eval $(call content_stamp,final,flow/final.tcl $(LAYOUT_SCRIPTS)))
$(eval $(call content_stamp,views,flow/views.tcl scripts/liberty_corner.tcl $(LAYOUT_SCRIPTS)))
$(eval $(call content_stamp,gds,flow/gds.py))
$(eval $(call content_stamp,floorplan_check,scripts/check_floorplan.tcl flow/settings.tcl flow/svc.pins))
$(eval $(call content_stamp,images,flow/images.tcl flow/settings.tcl))
$(eval $(call content_stamp,picture,flow/layout_image.py))

VIEW_DIR = $(LAYOUT_DIR)/views

PLACED_DEF = $(LAYOUT_DIR)/placed.def
PLACED_NETLIST = $(LAYOUT_DIR)/placed.v
CI_CHECKS = layout-check

.PHONY: floorplan scan pdn place repair cts grt route final views gds layout-check layout-images layout-picture

floorplan: $(LAYOUT_DIR)/floorplan.odb
scan: $(LAYOUT_DIR)/scan.odb
pdn: $(LAYOUT_DIR)/pdn.odb
place: $(LAYOUT_DIR)/placed.odb

$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_NETLIST) $(STAMPS)/floorplan.sha256 $(LAYOUT_COMMON)
	mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) $(PNR_RUN) -log $(LAYOUT_DIR)/floorplan.log flow/floorplan.tcl

$(LAYOUT_DIR)/scan.odb: $(LAYOUT_DIR)/floorplan.odb $(STAMPS)/scan.sha256 $(LAYOUT_COMMON)
	$(LAYOUT_ENV) $(PNR_RUN) -log $(LAYOUT_DIR)/scan.log flow/scan_swap.tcl

$(LAYOUT_DIR)/pdn.odb: $(LAYOUT_DIR)/scan.odb $(STAMPS)/pdn.sha256 $(LAYOUT_COMMON)
	$(LAYOUT_ENV) $(PNR_RUN) -log $(LAYOUT_DIR)/pdn.log flow/pdn.tcl

# Placement starts from the power grid unless a revision adds a stage after it (PLACE_START)
PLACE_START ?= pdn
$(LAYOUT_DIR)/placed.odb: $(LAYOUT_DIR)/$(PLACE_START).odb $(STAMPS)/place.sha256 $(LAYOUT_TIMING)
	$(LAYOUT_ENV) PLACE_START=$(PLACE_START) $(PNR_RUN) -log $(LAYOUT_DIR)/place.log flow/place.tcl

# Repair, clock trees and routing
repair: $(LAYOUT_DIR)/repaired.odb
cts: $(LAYOUT_DIR)/cts.odb
grt: $(LAYOUT_DIR)/grt.odb
route: $(LAYOUT_DIR)/routed.odb
final: $(LAYOUT_DIR)/final.odb

$(LAYOUT_DIR)/repaired.odb: $(LAYOUT_DIR)/placed.odb $(STAMPS)/repair.sha256 $(LAYOUT_TIMING)
	$(LAYOUT_ENV) $(PNR_RUN) -log $(LAYOUT_DIR)/repair.log flow/repair.tcl

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/repaired.odb $(STAMPS)/cts.sha256 $(LAYOUT_TIMING)
	$(LAYOUT_ENV) $(PNR_RUN) -log $(LAYOUT_DIR)/cts.log flow/cts.tcl

$(LAYOUT_DIR)/grt.odb: $(LAYOUT_DIR)/cts.odb $(STAMPS)/grt.sha256 $(LAYOUT_TIMING)
	$(LAYOUT_ENV) $(PNR_RUN) -log $(LAYOUT_DIR)/grt.log flow/global_route.tcl

# A revision that repairs slew and load on its extracted wires sets ROUTED_REPAIR=1, and one that
# also gives area back on them by downsizing sets ROUTED_DOWNSIZE=1. Every revision then takes
# registers that a repair left far from their leaf clock buffers back beside them. A revision that
# sets CLOCK_BALANCE=1 keeps that design as unbalanced.odb, the start of its reduced revision, which
# builds its own trees. It then evens out its trees on the extracted wires, repairs the paths that
# the balance moved, aligns the two trees' means again and takes the sinks back once more.
$(LAYOUT_DIR)/routed.odb: $(LAYOUT_DIR)/grt.odb $(STAMPS)/route.sha256 $(LAYOUT_TIMING)
	$(LAYOUT_ENV) $(PNR_RUN) -log $(LAYOUT_DIR)/route.log flow/route.tcl
	$(if $(ROUTED_REPAIR),$(LAYOUT_ENV) RC_RULES=$(call VIEW_RC_RULES,ss_100C_1v60) \
	    $(PNR_RUN) -log $(LAYOUT_DIR)/route_repair.log flow/reduced_route.tcl)
	$(if $(ROUTED_DOWNSIZE),$(LAYOUT_ENV) RC_RULES=$(call VIEW_RC_RULES,ss_100C_1v60) \
	    $(PNR_RUN) -log $(LAYOUT_DIR)/downsize.log flow/downsize.tcl)
	$(LAYOUT_ENV) RC_RULES=$(call VIEW_RC_RULES,ss_100C_1v60) \
	    $(PNR_RUN) -log $(LAYOUT_DIR)/clock_sinks.log flow/clock_sinks.tcl
	$(if $(CLOCK_BALANCE),cp -f $(LAYOUT_DIR)/routed.odb $(LAYOUT_DIR)/unbalanced.odb)
	$(if $(CLOCK_BALANCE),$(LAYOUT_ENV) RC_RULES=$(call VIEW_RC_RULES,ss_100C_1v60) \
	    $(PNR_RUN) -log $(LAYOUT_DIR)/clock_balance.log flow/clock_balance.tcl)
	$(if $(CLOCK_BALANCE),$(LAYOUT_ENV) RC_RULES=$(call VIEW_RC_RULES,ss_100C_1v60) BALANCE_REPAIR=1 \
	    $(PNR_RUN) -log $(LAYOUT_DIR)/balance_repair.log flow/reduced_route.tcl)
	$(if $(CLOCK_BALANCE),$(LAYOUT_ENV) RC_RULES=$(call VIEW_RC_RULES,ss_100C_1v60) CLOCK_ALIGN_ONLY=1 \
	    $(PNR_RUN) -log $(LAYOUT_DIR)/clock_align.log flow/clock_balance.tcl)
	$(if $(CLOCK_BALANCE),$(LAYOUT_ENV) RC_RULES=$(call VIEW_RC_RULES,ss_100C_1v60) \
	    $(PNR_RUN) -log $(LAYOUT_DIR)/balance_sinks.log flow/clock_sinks.tcl)

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(VIEW_DIR)/$(TOP).lef &: \
    $(LAYOUT_DIR)/routed.odb $(STAMPS)/final.sha256 $(LAYOUT_COMMON)
	$(LAYOUT_ENV) $(PNR_RUN) -log $(LAYOUT_DIR)/final.log flow/final.tcl

# Timing views and parasitics, one session a corner
# The corners are sign-off's, each with the RC rules that it extracts with. The views are timed
# from a copy of the functional SDC without the inputs' driving cell. The router writes each model
# under views/model/, and liberty_corner.tcl then gives it its corner's operating conditions.
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_RC_ss_100C_1v60 = max
VIEW_RC_tt_025C_1v80 = nom
VIEW_RC_ff_n40C_1v95 = min
VIEW_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(VIEW_RC_$(1)).calibre
VIEW_CELL_LIB = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib
VIEW_SDC_DIR = $(VIEW_DIR)/sdc
VIEW_SDC = $(VIEW_SDC_DIR)/$(notdir $(SDC_FUNC))
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib)
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).spef)

views: $(VIEW_DIR)/$(TOP).lef $(VIEW_LIBS) $(VIEW_SPEFS)

VIEW_SDC_COMMON = constraints/svc_common.sdc

$(VIEW_SDC): $(STAMPS)/sdc.sha256
	mkdir -p $(@D)
	cp -f $(SDC_FUNC) $@
	grep -v 'set_driving_cell' $(VIEW_SDC_COMMON) > $(@D)/$(notdir $(VIEW_SDC_COMMON))

$(VIEW_DIR)/$(TOP)_%.lib $(VIEW_DIR)/$(TOP)_%.spef: $(LAYOUT_DIR)/final.odb $(STAMPS)/views.sha256 $(VIEW_SDC) $(LAYOUT_TIMING)
	$(LAYOUT_ENV) CORNER=$* CORNER_LIB_FILES="$(call VIEW_CELL_LIB,$*) $(SRAM_RUN_LIBS)" \
	    RC_RULES=$(call VIEW_RC_RULES,$*) VIEW_SDC_FILE=$(VIEW_SDC) \
	    $(PNR_RUN) -log $(LAYOUT_DIR)/views_$*.log flow/views.tcl
	tclsh scripts/liberty_corner.tcl $(VIEW_DIR)/model/$(TOP)_$*.lib $(call VIEW_CELL_LIB,$*) $* $(VIEW_DIR)/$(TOP)_$*.lib

# GDS, merged from the DEF and the kit's cell and SRAM layouts
gds: $(LAYOUT_DIR)/final.gds

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def $(STAMPS)/gds.sha256 $(SRAM_RUN_LEFS)
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@ -rd top=$(TOP) \
	    -rd technology=$(PLATFORM_DIR)/sky130hd.lyt \
	    -rd lef_files="$(abspath $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_RUN_LEFS))" \
	    -rd layouts="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)" \
	    2>&1 | tee $(LAYOUT_DIR)/gds.log

# Targets of sign-off; flow/handoff.mk lists those of the hand-off. The clock report reads each
# corner's SPEF, which the views stage extracts.
LAYOUT_FINAL = $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds $(SRAM_RUN_LEFS) $(VIEW_SPEFS)

# Floorplan and scan check, on the placed design unless LAYOUT_CHECK_DEF names another
LAYOUT_CHECK_DEF ?= $(LAYOUT_DIR)/placed.def

layout-check: $(LAYOUT_DIR)/placed.odb $(STAMPS)/floorplan_check.sha256
	$(LAYOUT_ENV) DEF_FILE=$(LAYOUT_CHECK_DEF) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Notch check: no cell, row, pin, wire or obstruction of the block in the notch, and the L as the
# footprint of the abstract. The placed design is checked without an abstract (NOTCH_LEF empty).
NOTCH_DEF ?= $(LAYOUT_DIR)/final.def
NOTCH_LEF ?= $(VIEW_DIR)/$(TOP).lef
SIGNOFF_CHECKS += notch-check

notch-check:
	$(LAYOUT_ENV) DEF_FILE=$(NOTCH_DEF) LEF_FILE=$(NOTCH_LEF) $(OPENROAD) -no_init -exit scripts/check_notch.tcl

layout-images: $(LAYOUT_DIR)/placed.odb $(STAMPS)/images.sha256
	$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui -threads $(THREADS) -exit flow/images.tcl

# Small picture of the routed layout
LAYOUT_PICTURE = $(LAYOUT_DIR)/final.png
layout-picture: $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(LAYOUT_DIR)/final.gds $(STAMPS)/picture.sha256
	$(KLAYOUT) -zz -r flow/layout_image.py -rd gds_file=$< -rd image_file=$@ -rd width=800 \
	    -rd layer_props=$(PLATFORM_DIR)/sky130hd.lyp
