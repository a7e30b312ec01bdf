# Scan, reset and clock checks

CHECK_DIR = $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_SECONDS ?= 900

# Netlist under test
# The placed netlist serves until the routed one exists.
CHECK_NETLIST ?= $(BUILD)/placed.v
CHECK_CHAINS ?= $(BUILD)/scan_chains.txt

# Gate-level runs give every flip-flop 1 ns from clock to output, so that flip-flops at different
# depths of a zero-delay clock tree cannot race each other.
GATE_SIM_DEFINES = -DUNIT_DELAY=\#1

# Scan shift at 25 MHz
SHIFT_PERIOD = 40.0

# Lead of the fabric reset over the sample reset in each reset run (ns)
RESET_LEADS = 0 60 -30

# Routed design for the clock report, with the parasitics extracted for each corner
# A % in CLOCK_SPEF stands for the corner.
CLOCK_DEF ?= $(BUILD)/final.def
CLOCK_SPEF ?= $(BUILD)/views/$(TOP)_%.spef
CLOCK_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_MODES = func shift
CLOCK_SDC_func = $(SDC_FUNC)
CLOCK_SDC_shift = $(SDC_SHIFT)
CLOCK_NAMES_func = sample_clk fabric_clk
CLOCK_NAMES_shift = shift_clk
CLOCK_FANOUT_LIMIT = 64
# Largest skew of a clock's registers in ns, max - min at every corner; empty sets no target
CLOCK_SKEW_TARGET ?=
CLOCK_REPORT = $(CHECK_DIR)/clock_report.txt
CLOCK_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)

SIGNOFF_CHECKS += scan-sim reset-sim clock-report

.PHONY: scan-sim reset-sim clock-report check-bad-inputs

scan-sim reset-sim clock-report check-bad-inputs: THREADS = $(CHECK_THREADS)

# Scan shift through every chain
scan-sim:
	@echo "scan-sim: $(CHECK_NETLIST), chains from $(CHECK_CHAINS)"
	tclsh scripts/scan_sim.tcl $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECK_DIR)/scan_sim.log $(CHECK_SECONDS) -- \
	    $(SIM_RUN) $(GATE_SIM_DEFINES) --top scan_shift_tb tests/scan_shift_tb.sv $(CHECK_NETLIST) +period_ns=$(SHIFT_PERIOD)

# Four-state reset on the RTL and the netlist
reset-sim:
	@test -f $(CHECK_NETLIST) || { echo "reset-sim: FAIL, $(CHECK_NETLIST) does not exist"; exit 1; }
	@status=0; \
	for lead in $(RESET_LEADS); do \
	    echo "reset-sim: RTL, fabric reset leading by $$lead ns"; \
	    tclsh scripts/simulate.tcl reset $(CHECK_DIR)/reset_rtl_$$lead.log $(CHECK_SECONDS) "RESET PASS" -- \
	        $(SIM_RUN) --top reset_tb tests/reset_tb.sv $(RTL) +fabric_lead_ns=$$lead || status=1; \
	    echo "reset-sim: $(CHECK_NETLIST), fabric reset leading by $$lead ns"; \
	    tclsh scripts/simulate.tcl reset $(CHECK_DIR)/reset_netlist_$$lead.log $(CHECK_SECONDS) "RESET PASS" -- \
	        $(SIM_RUN) $(GATE_SIM_DEFINES) --top reset_tb tests/reset_tb.sv $(CHECK_NETLIST) +fabric_lead_ns=$$lead || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "reset-sim: FAIL"; else echo "reset-sim: pass"; fi; \
	exit $$status

# Skew and insertion delay of the routed tree in each mode at each corner
clock-report:
	@test -f $(CLOCK_DEF) || { echo "clock-report: FAIL, $(CLOCK_DEF) does not exist: the clock tree is not built yet, and a placed design with ideal clocks has no tree to measure"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@printf '%-6s %-14s %-11s %-9s %5s %7s %7s %7s %7s\n' mode corner clock sinks count min mean max skew > $(CLOCK_REPORT)
	@for mode in $(CLOCK_MODES); do \
	    case $$mode in func) sdc=$(CLOCK_SDC_func); clocks="$(CLOCK_NAMES_func)";; shift) sdc=$(CLOCK_SDC_shift); clocks="$(CLOCK_NAMES_shift)";; esac; \
	    for corner in $(CLOCK_CORNERS); do \
	        echo "clock-report: $$mode $$corner"; \
	        MODE=$$mode CORNER=$$corner LEF_FILES="$(CLOCK_LEFS)" DEF_FILE=$(CLOCK_DEF) SPEF_FILE=$(subst %,$$corner,$(CLOCK_SPEF)) \
	            LIB_FILES="$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIBS)" SDC_FILE=$$sdc \
	            CLOCKS="$$clocks" FANOUT_LIMIT=$(CLOCK_FANOUT_LIMIT) REPORT_FILE=$(CLOCK_REPORT) SKEW_TARGET=$(CLOCK_SKEW_TARGET) \
	            timeout --kill-after=10 $(CHECK_SECONDS) $(OPENROAD) -no_init -exit -threads $(CHECK_THREADS) \
	            -log $(CHECK_DIR)/clock_report_$${mode}_$$corner.log scripts/clock_report.tcl | grep --line-buffered '^clock-report:' \
	            || { grep -q 'FAIL' $(CHECK_DIR)/clock_report_$${mode}_$$corner.log || tail -n 5 $(CHECK_DIR)/clock_report_$${mode}_$$corner.log; \
	                 echo "clock-report: FAIL in $$mode at $$corner"; exit 1; }; \
	    done; \
	done
	@echo "clock-report: latency in ns at register and macro clock pins without derates, skew is max - min"
	@echo "clock-report: the SRAM clock pins take the typical view at every corner"
	@cat $(CLOCK_REPORT)

# Bad inputs, each of which must fail its check with the given message
BAD_DIR = $(CHECK_DIR)/bad
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
BAD_SAMPLE_FLOP = u_output.trace_valid$$_*
BAD_FABRIC_FLOP = u_ahb.hreadyout$$_*

define expect_failure
	@echo "check-bad-inputs: $(1)"
	@if $(3) > $(BAD_DIR)/$(1).log 2>&1; then echo "check-bad-inputs: FAIL, $(1) passed"; exit 1; fi; \
	grep -F -q -- '$(2)' $(BAD_DIR)/$(1).log \
	    || { tail -n 8 $(BAD_DIR)/$(1).log; echo "check-bad-inputs: FAIL, $(1) failed without '$(2)'"; exit 1; }; \
	echo "check-bad-inputs:   failed as it should: $$(grep -F -m 1 -- '$(2)' $(BAD_DIR)/$(1).log | sed 's/^ *//')"
endef

check-bad-inputs:
	@mkdir -p $(BAD_DIR)
	tclsh tests/break_scan_chain.tcl $(CHECK_NETLIST) $(CHECK_CHAINS) $(BAD_DIR)/chain_tied.v 7 tie
	tclsh tests/break_scan_chain.tcl $(CHECK_NETLIST) $(CHECK_CHAINS) $(BAD_DIR)/chain_bypassed.v 15 bypass
	tclsh tests/drop_reset.tcl $(CHECK_NETLIST) $(BAD_DIR)/sample_unreset.v '$(BAD_SAMPLE_FLOP)'
	tclsh tests/drop_reset.tcl $(CHECK_NETLIST) $(BAD_DIR)/fabric_unreset.v '$(BAD_FABRIC_FLOP)'
	LEF_FILES="$(CLOCK_LEFS)" LIB_FILES="$(CELL_LIB_SLOW) $(SRAM_LIBS)" DEF_FILE=$(PLACED_DEF) \
	    RC_FILE=$(PLATFORM_DIR)/setRC.tcl SPEF_FILE=$(BAD_DIR)/placed.spef \
	    timeout $(CHECK_SECONDS) $(OPENROAD) -no_init -exit -threads $(CHECK_THREADS) tests/placed_spef.tcl \
	    > $(BAD_DIR)/placed_spef.log 2>&1 || { tail -n 5 $(BAD_DIR)/placed_spef.log; exit 1; }
	$(call expect_failure,scan_chain_tied,chain 7 FAILED,$(CHECK_MAKE) scan-sim CHECK_NETLIST=$(BAD_DIR)/chain_tied.v)
	$(call expect_failure,scan_chain_bypassed,chain 15 FAILED,$(CHECK_MAKE) scan-sim CHECK_NETLIST=$(BAD_DIR)/chain_bypassed.v)
	$(call expect_failure,scan_list_unparsed,is not a chain entry,$(CHECK_MAKE) scan-sim CHECK_CHAINS=tests/cases/scan_chains_unparsed.txt)
	$(call expect_failure,scan_netlist_missing,does not exist,$(CHECK_MAKE) scan-sim CHECK_NETLIST=$(BAD_DIR)/missing.v)
	$(call expect_failure,reset_sample_unreset,trace_valid is unknown,$(CHECK_MAKE) reset-sim CHECK_NETLIST=$(BAD_DIR)/sample_unreset.v RESET_LEADS=0)
	$(call expect_failure,reset_fabric_unreset,ahb_hreadyout is unknown,$(CHECK_MAKE) reset-sim CHECK_NETLIST=$(BAD_DIR)/fabric_unreset.v RESET_LEADS=0)
	$(call expect_failure,clock_design_missing,the clock tree is not built yet,$(CHECK_MAKE) clock-report CLOCK_DEF=$(BAD_DIR)/missing.def)
	$(call expect_failure,clock_tree_missing,the clock tree is not built:,$(CHECK_MAKE) clock-report CLOCK_DEF=$(PLACED_DEF) CLOCK_SPEF=$(BAD_DIR)/placed.spef)
	$(call expect_failure,clock_spef_stale,clock nets have no parasitics,$(CHECK_MAKE) clock-report CLOCK_SPEF=$(BAD_DIR)/placed.spef)
	tclsh tests/move_macro.tcl $(PLACED_DEF) $(BAD_DIR)/macro_moved.def u_delay.u_delay3.u_macro 20
	$(call expect_failure,floorplan_macro_moved,check: FAIL,$(LAYOUT_ENV) DEF_FILE=$(BAD_DIR)/macro_moved.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl)
	$(LAYOUT_ENV) ABSTRACT_FILE=$(BAD_DIR)/square_abstract.lef $(PNR_RUN) -log $(BAD_DIR)/square_abstract.log tests/square_abstract.tcl
	$(call expect_failure,notch_abstract_square,notch-check: FAIL,$(CHECK_MAKE) notch-check NOTCH_LEF=$(BAD_DIR)/square_abstract.lef)
	tclsh tests/move_macro.tcl $(PLACED_DEF) $(BAD_DIR)/macro_in_notch.def u_coef.u_coef_lo.u_macro -100
	$(call expect_failure,notch_macro_inside,notch-check: FAIL,$(CHECK_MAKE) notch-check NOTCH_DEF=$(BAD_DIR)/macro_in_notch.def NOTCH_LEF=)
	$(call expect_failure,notch_def_missing,notch-check: FAIL,$(CHECK_MAKE) notch-check NOTCH_DEF=$(BAD_DIR)/missing.def NOTCH_LEF=)
	$(call expect_failure,run_timed_out,ran past its limit,tclsh scripts/simulate.tcl run $(BAD_DIR)/timed_out.log 2 "RUN PASS" -- sleep 30)
	$(call expect_failure,run_crashed,simulator exit status 3,tclsh scripts/simulate.tcl run $(BAD_DIR)/crashed.log 60 "RUN PASS" -- sh -c 'echo RUN PASS; exit 3')
	@echo "check-bad-inputs: pass, every bad input failed its check"
