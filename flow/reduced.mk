# Reduced revision of svc: the base's final database in the outline less the east strip

REDUCED = $(TOP)_reduced
REDUCED_DIR = build/$(REDUCED)
REDUCED_VIEW_DIR = $(REDUCED_DIR)/views

# Placement goes on from the base's places at the base's density. At 0.70 the passage above
# u_delay3 was packed up to the target and global routing overflowed on its local nets. At 0.65
# the cells spread into the tie rows and loaded the macro channels until the outline stage kept
# global placement out of those rows.
REDUCED_PLACE_DENSITY = 0.65

# A revision that sets REDUCED_DOWNSIZE takes the routed design's cells with slack to spare down
# in size for area (flow/downsize.tcl), as both reduced revisions do.
REDUCED_DOWNSIZE ?= 1
# A revision that sets REDUCED_CLOCK_BALANCE evens out its clock trees on the detailed routes
# before the routed repair (flow/clock_balance.tcl). The 90 MHz revision's trees meet their
# target as routed.
REDUCED_CLOCK_BALANCE ?=
# The database that the outline stage starts from: the base's final one, or the base's routed
# design before the balance of its trees where the base balances them (CLOCK_BALANCE)
REDUCED_BASE_DB = $(if $(CLOCK_BALANCE),$(LAYOUT_DIR)/unbalanced.odb,$(LAYOUT_DIR)/final.odb)

# The stages after the outline are the base's scripts on the reduced folder. The base's chains
# are joined again after global placement from the list that the outline stage writes, and the
# logic is kept as frozen by a setting that the outline stage stores in the database.
REDUCED_ENV = $(LAYOUT_ENV) RESULTS=$(REDUCED_DIR) BASE_DB=$(REDUCED_BASE_DB) SCAN_LINKS=$(REDUCED_DIR)/scan_links.txt \
  PLACE_INCREMENTAL=1 PLACE_DENSITY=$(REDUCED_PLACE_DENSITY) PLACE_START=pdn

# Content stamps of the stages, in the reduced folder
# The density is kept in the placement's stamp, so that a new value places the design again.
REDUCED_STAMPS = $(REDUCED_DIR)/stamps
$(eval $(call content_stamp,outline,flow/reduced.tcl $(LAYOUT_SCRIPTS),,$(REDUCED_STAMPS)))
$(eval $(call content_stamp,pdn,flow/pdn.tcl $(LAYOUT_SCRIPTS),,$(REDUCED_STAMPS)))
$(eval $(call content_stamp,place,flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_SCRIPTS),$(REDUCED_PLACE_DENSITY),$(REDUCED_STAMPS)))
$(eval $(call content_stamp,repair,flow/repair.tcl $(LAYOUT_SCRIPTS),,$(REDUCED_STAMPS)))
$(eval $(call content_stamp,cts,flow/cts.tcl $(LAYOUT_SCRIPTS),,$(REDUCED_STAMPS)))
$(eval $(call content_stamp,grt,flow/global_route.tcl $(LAYOUT_SCRIPTS),,$(REDUCED_STAMPS)))
$(eval $(call content_stamp,route,flow/route.tcl $(if $(REDUCED_CLOCK_BALANCE),flow/clock_balance.tcl) flow/reduced_route.tcl $(if $(REDUCED_DOWNSIZE),flow/downsize.tcl) flow/clock_sinks.tcl $(LAYOUT_SCRIPTS),,$(REDUCED_STAMPS)))
$(eval $(call content_stamp,final,flow/final.tcl $(LAYOUT_SCRIPTS),,$(REDUCED_STAMPS)))
$(eval $(call content_stamp,views,flow/views.tcl scripts/liberty_corner.tcl $(LAYOUT_SCRIPTS),,$(REDUCED_STAMPS)))
$(eval $(call content_stamp,gds,flow/gds.py,,$(REDUCED_STAMPS)))

.PHONY: reduced reduced-views reduced-check reduced-signoff reduced-checks reduced-clean

reduced: $(REDUCED_DIR)/final.def $(REDUCED_DIR)/final.gds reduced-views

# Outline: strip, rows, tracks and east pins, on the base's final database
$(REDUCED_DIR)/scan.odb: $(LAYOUT_DIR)/final.odb $(REDUCED_STAMPS)/outline.sha256 $(LAYOUT_COMMON)
	mkdir -p $(REDUCED_DIR)
	cp -f $(LAYOUT_DIR)/scan_chains.txt $(REDUCED_DIR)/scan_chains.txt
	$(REDUCED_ENV) $(PNR_RUN) -log $(REDUCED_DIR)/reduced.log flow/reduced.tcl

# Power grid, placement, repair, clock trees and routing
$(REDUCED_DIR)/pdn.odb: $(REDUCED_DIR)/scan.odb $(REDUCED_STAMPS)/pdn.sha256 $(LAYOUT_COMMON)
	$(REDUCED_ENV) $(PNR_RUN) -log $(REDUCED_DIR)/pdn.log flow/pdn.tcl

$(REDUCED_DIR)/placed.odb: $(REDUCED_DIR)/pdn.odb $(REDUCED_STAMPS)/place.sha256 $(LAYOUT_TIMING)
	$(REDUCED_ENV) $(PNR_RUN) -log $(REDUCED_DIR)/place.log flow/place.tcl

$(REDUCED_DIR)/repaired.odb: $(REDUCED_DIR)/placed.odb $(REDUCED_STAMPS)/repair.sha256 $(LAYOUT_TIMING)
	$(REDUCED_ENV) $(PNR_RUN) -log $(REDUCED_DIR)/repair.log flow/repair.tcl

$(REDUCED_DIR)/cts.odb: $(REDUCED_DIR)/repaired.odb $(REDUCED_STAMPS)/cts.sha256 $(LAYOUT_TIMING)
	$(REDUCED_ENV) $(PNR_RUN) -log $(REDUCED_DIR)/cts.log flow/cts.tcl

$(REDUCED_DIR)/grt.odb: $(REDUCED_DIR)/cts.odb $(REDUCED_STAMPS)/grt.sha256 $(LAYOUT_TIMING)
	$(REDUCED_ENV) $(PNR_RUN) -log $(REDUCED_DIR)/grt.log flow/global_route.tcl

# The routed design gets one more repair of slew and load on its extracted wires, and with
# REDUCED_DOWNSIZE a recovery of area. With REDUCED_CLOCK_BALANCE its clock trees are evened out
# on the detailed routes first, and the two trees' means are aligned again after the recovery.
# Registers that a repair left far from their leaf clock buffers are then taken back beside them.
$(REDUCED_DIR)/routed.odb: $(REDUCED_DIR)/grt.odb $(REDUCED_STAMPS)/route.sha256 $(LAYOUT_TIMING)
	$(REDUCED_ENV) $(PNR_RUN) -log $(REDUCED_DIR)/route.log flow/route.tcl
	$(if $(REDUCED_CLOCK_BALANCE),$(REDUCED_ENV) RC_RULES=$(call VIEW_RC_RULES,ss_100C_1v60) \
	    $(PNR_RUN) -log $(REDUCED_DIR)/clock_balance.log flow/clock_balance.tcl)
	$(REDUCED_ENV) RC_RULES=$(call VIEW_RC_RULES,ss_100C_1v60) \
	    $(PNR_RUN) -log $(REDUCED_DIR)/route_repair.log flow/reduced_route.tcl
	$(if $(REDUCED_DOWNSIZE),$(REDUCED_ENV) RC_RULES=$(call VIEW_RC_RULES,ss_100C_1v60) \
	    $(PNR_RUN) -log $(REDUCED_DIR)/downsize.log flow/downsize.tcl)
	$(if $(REDUCED_CLOCK_BALANCE),$(REDUCED_ENV) RC_RULES=$(call VIEW_RC_RULES,ss_100C_1v60) CLOCK_ALIGN_ONLY=1 \
	    $(PNR_RUN) -log $(REDUCED_DIR)/clock_align.log flow/clock_balance.tcl)
	$(REDUCED_ENV) RC_RULES=$(call VIEW_RC_RULES,ss_100C_1v60) \
	    $(PNR_RUN) -log $(REDUCED_DIR)/clock_sinks.log flow/clock_sinks.tcl

$(REDUCED_DIR)/final.odb $(REDUCED_DIR)/final.def $(REDUCED_DIR)/final.v $(REDUCED_VIEW_DIR)/$(TOP).lef &: \
    $(REDUCED_DIR)/routed.odb $(REDUCED_STAMPS)/final.sha256 $(LAYOUT_COMMON)
	$(REDUCED_ENV) $(PNR_RUN) -log $(REDUCED_DIR)/final.log flow/final.tcl

# Timing views at each corner, from the same view SDC as the base
REDUCED_VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(REDUCED_VIEW_DIR)/$(TOP)_$(corner).lib)
REDUCED_VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(REDUCED_VIEW_DIR)/$(TOP)_$(corner).spef)

reduced-views: $(REDUCED_VIEW_DIR)/$(TOP).lef $(REDUCED_VIEW_LIBS) $(REDUCED_VIEW_SPEFS)

$(REDUCED_VIEW_DIR)/$(TOP)_%.lib $(REDUCED_VIEW_DIR)/$(TOP)_%.spef: $(REDUCED_DIR)/final.odb $(REDUCED_STAMPS)/views.sha256 $(VIEW_SDC) $(LAYOUT_TIMING)
	$(REDUCED_ENV) CORNER=$* CORNER_LIB_FILES="$(call VIEW_CELL_LIB,$*) $(SRAM_RUN_LIBS)" \
	    RC_RULES=$(call VIEW_RC_RULES,$*) VIEW_SDC_FILE=$(VIEW_SDC) \
	    $(PNR_RUN) -log $(REDUCED_DIR)/views_$*.log flow/views.tcl
	tclsh scripts/liberty_corner.tcl $(REDUCED_VIEW_DIR)/model/$(TOP)_$*.lib $(call VIEW_CELL_LIB,$*) $* $(REDUCED_VIEW_DIR)/$(TOP)_$*.lib

# GDS
$(REDUCED_DIR)/final.gds: $(REDUCED_DIR)/final.def $(REDUCED_STAMPS)/gds.sha256 $(SRAM_RUN_LEFS)
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@ -rd top=$(TOP) \
	    -rd technology=$(PLATFORM_DIR)/sky130hd.lyt \
	    -rd lef_files="$(abspath $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_RUN_LEFS))" \
	    -rd layouts="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)" \
	    2>&1 | tee $(REDUCED_DIR)/gds.log

# Floorplan check of the reduced outline, on the placed and on the final design
reduced-check: $(REDUCED_DIR)/placed.odb $(REDUCED_DIR)/final.def $(STAMPS)/floorplan_check.sha256
	$(REDUCED_ENV) OUTLINE=reduced DEF_FILE=$(REDUCED_DIR)/placed.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	$(REDUCED_ENV) OUTLINE=reduced DEF_FILE=$(REDUCED_DIR)/final.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Sign-off of the reduced revision and the project's own checks on its netlist
REDUCED_CHECKS = CHECK_DIR=$(REDUCED_DIR)/checks CHECK_NETLIST=$(REDUCED_DIR)/final.v \
    CHECK_CHAINS=$(REDUCED_DIR)/scan_chains.txt CLOCK_DEF=$(REDUCED_DIR)/final.def \
    CLOCK_SPEF=$(REDUCED_VIEW_DIR)/$(TOP)_%.spef NOTCH_DEF=$(REDUCED_DIR)/final.def \
    NOTCH_LEF=$(REDUCED_VIEW_DIR)/$(TOP).lef

reduced-signoff: signoff-run-$(REDUCED) reduced-checks

reduced-checks: layout-chain-reduced
	status=0; \
	$(MAKE) reduced-check || status=1; \
	$(if $(SIGNOFF_CHECKS),$(MAKE) $(SIGNOFF_CHECKS) $(REDUCED_CHECKS) || status=1;) \
	exit $$status

clean: reduced-clean

reduced-clean:
	rm -rf $(REDUCED_DIR)
