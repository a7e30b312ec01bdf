# Hand-off of both revisions

HANDOFF_ROOT = build/handoff
HANDOFF_CHECKS = $(HANDOFF_ROOT)/checks
HANDOFF_REVISIONS = $(TOP) $(REDUCED)
HANDOFF_LAYOUT_$(TOP) = $(LAYOUT_DIR)
HANDOFF_LAYOUT_$(REDUCED) = $(REDUCED_DIR)
HANDOFF_MODES = func shift
HANDOFF_CLOCKS_func = fabric_clk sample_clk
HANDOFF_CLOCKS_shift = shift_clk
# Constraints of each mode that the standalone SDC is written from
HANDOFF_SDC_func = $(SDC_FUNC)
HANDOFF_SDC_shift = $(SDC_SHIFT)
STA ?= sta
STA_RUN = timeout --kill-after=10 $(CHECK_SECONDS) $(STA) -no_init -no_splash -exit -threads $(CHECK_THREADS)

# Libraries of the block at one corner; the SRAMs' typical view serves every corner
HANDOFF_LIBS = $(call VIEW_CELL_LIB,$(1)) $(SRAM_RUN_LIBS)

# Largest difference between a view's boundary slack and the routed block's, in ns.
# The views came within 25 ps of the block at every corner of both revisions, the most on sweep_dir
# of the reduced revision at ss, while a view taken from another corner misses by far more.
HANDOFF_VIEW_TOLERANCE = 0.030
# A view may be tighter than the block by up to a tree's skew, since its arcs merge paths to
# registers of different clock latency. The reduced revision's fabric_clk tree spreads 0.089 ns at
# ss, and its view read three AHB inputs' hold 0.078 ns tighter than the block.
HANDOFF_VIEW_PESSIMISM = 0.100

.PHONY: handoff handoff-check handoff-bad-inputs handoff-clean

# Content stamps of the steps, shared by every revision
# The tolerances and the clocks change the checks' verdicts, so they are kept in their stamps.
HANDOFF_STAMPS = $(HANDOFF_ROOT)/stamps
$(eval $(call content_stamp,standalone_sdc,scripts/handoff_sdc.tcl,,$(HANDOFF_STAMPS)))
$(eval $(call content_stamp,block_slacks,scripts/port_slacks.tcl,,$(HANDOFF_STAMPS)))
$(eval $(call content_stamp,view_slacks,scripts/port_slacks.tcl,,$(HANDOFF_STAMPS)))
$(eval $(call content_stamp,compare_slacks,scripts/compare_slacks.tcl,$(HANDOFF_VIEW_TOLERANCE) $(HANDOFF_VIEW_PESSIMISM),$(HANDOFF_STAMPS)))
$(eval $(call content_stamp,sdc_check,scripts/check_sdc.tcl,$(foreach mode,$(HANDOFF_MODES),$(mode): $(HANDOFF_CLOCKS_$(mode))),$(HANDOFF_STAMPS)))

# Each revision's folder, its views, standalone SDC and checks
define handoff_revision
HANDOFF_SDCS_$(1) = $$(foreach mode,$(HANDOFF_MODES),$$(foreach corner,$(VIEW_CORNERS),$(2)/views/$(TOP)_$$(mode)_$$(corner).sdc))
HANDOFF_FILES_$(1) = $(2)/final.gds $(2)/views/$(TOP).lef $(2)/final.v $(2)/power_sources.toml \
    $$(foreach corner,$(VIEW_CORNERS),$(2)/views/$(TOP)_$$(corner).lib $(2)/views/$(TOP)_$$(corner).spef) $$(HANDOFF_SDCS_$(1))
HANDOFF_OK_$(1) = $$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_CHECKS)/$(1)/views_$$(corner).ok) \
    $$(foreach mode,$(HANDOFF_MODES),$$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_CHECKS)/$(1)/sdc_$$(mode)_$$(corner).ok))

# Standalone SDC of each mode, with the clock arrivals of this revision at each corner
$(2)/views/$(TOP)_func_%.sdc: $(2)/final.v $(2)/views/$(TOP)_%.spef $(HANDOFF_STAMPS)/standalone_sdc.sha256 $(STAMPS)/sdc.sha256
	$$(call handoff_sdc,$(2),func,$$*)

$(2)/views/$(TOP)_shift_%.sdc: $(2)/final.v $(2)/views/$(TOP)_%.spef $(HANDOFF_STAMPS)/standalone_sdc.sha256 $(STAMPS)/sdc.sha256
	$$(call handoff_sdc,$(2),shift,$$*)

# Boundary slacks of the routed block, timed as sign-off times it
$(HANDOFF_CHECKS)/$(1)/block_%.txt: $(2)/final.v $(2)/views/$(TOP)_%.spef $(HANDOFF_STAMPS)/block_slacks.sha256 $(STAMPS)/sdc.sha256
	@mkdir -p $$(@D)
	KIND=block CORNER=$$* TOP=$(TOP) NETLIST=$(2)/final.v SPEF_FILE=$(2)/views/$(TOP)_$$*.spef \
	    LIB_FILES="$$(call HANDOFF_LIBS,$$*)" SDC_FILE=$(SDC_FUNC) REPORT_FILE=$$@ \
	    $(STA_RUN) scripts/port_slacks.tcl > $$(@:.txt=.log) 2>&1; \
	    status=$$$$?; grep '^port-slacks:' $$(@:.txt=.log) || tail -n 5 $$(@:.txt=.log); exit $$$$status

# Boundary slacks of the view in a wrapper, with the standalone SDC of its corner
$(HANDOFF_CHECKS)/$(1)/view_%.txt: $(2)/views/$(TOP)_%.lib $(2)/views/$(TOP)_func_%.sdc $(2)/final.v $(HANDOFF_STAMPS)/view_slacks.sha256
	@mkdir -p $$(@D)
	$$(call handoff_view_slacks,$(2)/views/$(TOP)_$$*.lib,$(2)/views/$(TOP)_func_$$*.sdc,$$*,$$@,$(2)/final.v)

$(HANDOFF_CHECKS)/$(1)/views_%.ok: $(HANDOFF_CHECKS)/$(1)/block_%.txt $(HANDOFF_CHECKS)/$(1)/view_%.txt $(HANDOFF_STAMPS)/compare_slacks.sha256
	tclsh scripts/compare_slacks.tcl $$(word 1,$$^) $$(word 2,$$^) $(HANDOFF_VIEW_TOLERANCE) $(HANDOFF_VIEW_PESSIMISM) "$(1) $$*"
	@touch $$@

# Each standalone SDC read by the timer without the helper
$(HANDOFF_CHECKS)/$(1)/sdc_func_%.ok: $(2)/views/$(TOP)_func_%.sdc $(HANDOFF_STAMPS)/sdc_check.sha256
	$$(call handoff_check_sdc,$(2),func,$$*,$$<)

$(HANDOFF_CHECKS)/$(1)/sdc_shift_%.ok: $(2)/views/$(TOP)_shift_%.sdc $(HANDOFF_STAMPS)/sdc_check.sha256
	$$(call handoff_check_sdc,$(2),shift,$$*,$$<)

# Copy the checked files into the revision's folder, with their checksums
$(HANDOFF_ROOT)/$(1)/$(TOP).sha256: $$(HANDOFF_FILES_$(1)) $$(HANDOFF_OK_$(1))
	rm -rf $(HANDOFF_ROOT)/$(1)
	mkdir -p $(HANDOFF_ROOT)/$(1)
	cp -f $(2)/final.gds $(HANDOFF_ROOT)/$(1)/$(TOP).gds
	cp -f $(2)/final.v $(HANDOFF_ROOT)/$(1)/$(TOP).v
	cp -f $$(filter-out $(2)/final.%,$$(HANDOFF_FILES_$(1))) $(HANDOFF_ROOT)/$(1)/
	cd $(HANDOFF_ROOT)/$(1) && sha256sum $(TOP).* $(TOP)_* power_sources.toml > $(TOP).sha256.tmp && mv -f $(TOP).sha256.tmp $(TOP).sha256
	@echo "handoff: $(1): $$$$(ls $(HANDOFF_ROOT)/$(1) | wc -l) files in $(HANDOFF_ROOT)/$(1)"
endef

# Standalone SDC: folder, mode, corner
define handoff_sdc
	CORNER=$(3) MODE=$(2) TOP=$(TOP) NETLIST=$(1)/final.v SPEF_FILE=$(1)/views/$(TOP)_$(3).spef \
	    LIB_FILES="$(call HANDOFF_LIBS,$(3))" SDC_FILE=$(HANDOFF_SDC_$(2)) OUTPUT_FILE=$@ \
	    SOURCE_NOTE="the routed netlist $(TOP).v of $(notdir $(1)) (sha256 $$(sha256sum $(1)/final.v | cut -c1-12))" \
	    $(STA_RUN) scripts/handoff_sdc.tcl > $(@:.sdc=.log) 2>&1; \
	    status=$$?; grep '^handoff-sdc:' $(@:.sdc=.log) || tail -n 5 $(@:.sdc=.log); exit $$status
endef

# View slacks: view, standalone SDC, corner, table, block netlist for the ports
handoff_view_command = KIND=view CORNER=$(3) TOP=$(TOP) NETLIST=$(5) WRAPPER_FILE=$(4:.txt=.v) \
    LIB_FILES="$(1) $(call HANDOFF_LIBS,$(3))" SDC_FILE=$(2) REPORT_FILE=$(4) $(STA_RUN) scripts/port_slacks.tcl

define handoff_view_slacks
	$(call handoff_view_command,$(1),$(2),$(3),$(4),$(5)) > $(4:.txt=.log) 2>&1; \
	    status=$$?; grep '^port-slacks:' $(4:.txt=.log) || tail -n 5 $(4:.txt=.log); exit $$status
endef

# SDC check: folder, mode, corner, SDC; the stamp is written on a pass
handoff_sdc_command = LABEL="$(notdir $(4))" TOP=$(TOP) NETLIST=$(1)/final.v SDC_FILE=$(4) \
    LIB_FILES="$(call HANDOFF_LIBS,$(3))" CLOCKS="$(HANDOFF_CLOCKS_$(2))" $(STA_RUN) scripts/check_sdc.tcl

define handoff_check_sdc
	@mkdir -p $(@D)
	$(call handoff_sdc_command,$(1),$(2),$(3),$(4)) > $(@:.ok=.log) 2>&1; \
	    status=$$?; grep '^check-sdc:' $(@:.ok=.log) || tail -n 5 $(@:.ok=.log); exit $$status
	@touch $@
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision),$(HANDOFF_LAYOUT_$(revision)))))

# Keep the slack tables, which the checks' stamps depend on
.SECONDARY: $(foreach revision,$(HANDOFF_REVISIONS),$(foreach kind,block view,$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_CHECKS)/$(revision)/$(kind)_$(corner).txt)))

handoff: $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_ROOT)/$(revision)/$(TOP).sha256)
	@for revision in $(HANDOFF_REVISIONS); do echo "handoff: $(HANDOFF_ROOT)/$$revision"; ls -l $(HANDOFF_ROOT)/$$revision; done

handoff-check: $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_OK_$(revision)))

# Bad inputs, each of which must fail its check with the given message
HANDOFF_BAD = $(HANDOFF_CHECKS)/bad
HANDOFF_BAD_CORNER = ss_100C_1v60
HANDOFF_BAD_VIEW_CORNER = ff_n40C_1v95
HANDOFF_BAD_SDC = $(VIEW_DIR)/$(TOP)_func_$(HANDOFF_BAD_CORNER).sdc
HANDOFF_BAD_BLOCK = $(HANDOFF_CHECKS)/$(TOP)/block_$(HANDOFF_BAD_CORNER).txt

define handoff_expect_failure
	@echo "handoff-bad-inputs: $(1)"
	@if $(3) > $(HANDOFF_BAD)/$(1).log 2>&1; then echo "handoff-bad-inputs: FAIL, $(1) passed"; exit 1; fi; \
	grep -F -q -- '$(2)' $(HANDOFF_BAD)/$(1).log \
	    || { tail -n 8 $(HANDOFF_BAD)/$(1).log; echo "handoff-bad-inputs: FAIL, $(1) failed without '$(2)'"; exit 1; }; \
	echo "handoff-bad-inputs:   failed as it should: $$(grep -F -m 1 -- '$(2)' $(HANDOFF_BAD)/$(1).log | sed 's/^ *//')"
endef

# A view session with the fast corner's cells loaded beside the slow one's, in a folder of its own
HANDOFF_TWO_CORNERS = $(LAYOUT_ENV) RESULTS=$(HANDOFF_BAD)/session CORNER=$(HANDOFF_BAD_CORNER) \
    CORNER_LIB_FILES="$(call HANDOFF_LIBS,$(HANDOFF_BAD_CORNER)) $(call VIEW_CELL_LIB,$(HANDOFF_BAD_VIEW_CORNER))" \
    RC_RULES=$(call VIEW_RC_RULES,$(HANDOFF_BAD_CORNER)) VIEW_SDC_FILE=$(VIEW_SDC) \
    $(PNR_RUN) -log $(HANDOFF_BAD)/session/views.log flow/views.tcl

handoff-bad-inputs: $(HANDOFF_BAD_BLOCK) $(HANDOFF_BAD_SDC) $(VIEW_DIR)/$(TOP)_$(HANDOFF_BAD_VIEW_CORNER).lib
	@mkdir -p $(HANDOFF_BAD)
	$(call handoff_view_slacks,$(VIEW_DIR)/$(TOP)_$(HANDOFF_BAD_VIEW_CORNER).lib,$(HANDOFF_BAD_SDC),$(HANDOFF_BAD_CORNER),$(HANDOFF_BAD)/view_other_corner.txt,$(LAYOUT_DIR)/final.v)
	sed 's/get_ports adc_\*/get_ports adc_sample_*/' $(HANDOFF_BAD_SDC) > $(HANDOFF_BAD)/unknown_port.sdc
	mkdir -p $(HANDOFF_BAD)/session
	ln -sf $(abspath $(LAYOUT_DIR)/final.odb) $(HANDOFF_BAD)/session/final.odb
	$(call handoff_expect_failure,view_other_corner,port slacks differ from,tclsh scripts/compare_slacks.tcl $(HANDOFF_BAD_BLOCK) $(HANDOFF_BAD)/view_other_corner.txt $(HANDOFF_VIEW_TOLERANCE) $(HANDOFF_VIEW_PESSIMISM) "$(HANDOFF_BAD_VIEW_CORNER) view at $(HANDOFF_BAD_CORNER)")
	$(call handoff_expect_failure,view_missing,does not exist,$(call handoff_view_command,$(HANDOFF_BAD)/missing.lib,$(HANDOFF_BAD_SDC),$(HANDOFF_BAD_CORNER),$(HANDOFF_BAD)/view_missing.txt,$(LAYOUT_DIR)/final.v))
	$(call handoff_expect_failure,table_unparsed,is not a port entry,tclsh scripts/compare_slacks.tcl $(HANDOFF_BAD_BLOCK) tests/cases/port_slacks_unparsed.txt $(HANDOFF_VIEW_TOLERANCE) $(HANDOFF_VIEW_PESSIMISM) unparsed)
	$(call handoff_expect_failure,sdc_with_helper,the SDC sources,$(call handoff_sdc_command,$(LAYOUT_DIR),func,$(HANDOFF_BAD_CORNER),$(SDC_FUNC)))
	$(call handoff_expect_failure,sdc_unknown_port,gave: Warning,$(call handoff_sdc_command,$(LAYOUT_DIR),func,$(HANDOFF_BAD_CORNER),$(HANDOFF_BAD)/unknown_port.sdc))
	$(call handoff_expect_failure,view_two_corners,is loaded in the session of,$(HANDOFF_TWO_CORNERS))
	$(call handoff_expect_failure,liberty_wrong_corner,has no operating conditions named,tclsh scripts/liberty_corner.tcl $(VIEW_DIR)/model/$(TOP)_$(HANDOFF_BAD_CORNER).lib $(call VIEW_CELL_LIB,$(HANDOFF_BAD_VIEW_CORNER)) $(HANDOFF_BAD_CORNER) $(HANDOFF_BAD)/wrong_corner.lib)
	@echo "handoff-bad-inputs: pass, every bad input failed its check"
