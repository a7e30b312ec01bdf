# Checks of the ECO revisions

POINTS_WRAP_DIR = $(BUILD)/checks/points_wrap
POINTS_WRAP_RTL ?= $(RTL)
POINTS_WRAP_SECONDS ?= 600

.PHONY: points-wrap points-wrap-bad-input

points-wrap points-wrap-bad-input: THREADS = $(CHECK_THREADS)

# POINTS from 0xFFFFFFFF to 0, with the counter preset in simulation
points-wrap:
	@echo "points-wrap: $(words $(POINTS_WRAP_RTL)) RTL files from $(dir $(firstword $(POINTS_WRAP_RTL)))"
	tclsh scripts/simulate.tcl points-wrap $(POINTS_WRAP_DIR)/points_wrap.log $(POINTS_WRAP_SECONDS) "POINTS WRAP PASS" -- \
	    $(SIM_RUN) --top points_wrap_tb tests/points_wrap_tb.sv $(POINTS_WRAP_RTL)

# The same on a copy whose counter stops at 0xFFFFFFFF, where it must fail
POINTS_SATURATED_DIR = $(POINTS_WRAP_DIR)/saturated

points-wrap-bad-input:
	@rm -rf $(POINTS_SATURATED_DIR) && mkdir -p $(POINTS_SATURATED_DIR)
	cp $(RTL) $(POINTS_SATURATED_DIR)/
	sed -i "s/points <= points + 32'd1;/points <= \&points ? points : points + 32'd1;/" $(POINTS_SATURATED_DIR)/svc_cdc.sv
	@grep -q '&points ? points' $(POINTS_SATURATED_DIR)/svc_cdc.sv \
	    || { echo "points-wrap-bad-input: FAIL, the counter's increment was not found in svc_cdc.sv"; exit 1; }
	@if $(CHECK_MAKE) points-wrap POINTS_WRAP_RTL="$(addprefix $(POINTS_SATURATED_DIR)/,$(notdir $(RTL)))" \
	    POINTS_WRAP_DIR=$(POINTS_SATURATED_DIR) > $(POINTS_SATURATED_DIR)/make.log 2>&1; then \
	    echo "points-wrap-bad-input: FAIL, the saturated counter passed"; exit 1; fi
	@grep -q 'after the preset read ffffffff' $(POINTS_SATURATED_DIR)/make.log \
	    || { tail -n 8 $(POINTS_SATURATED_DIR)/make.log; echo "points-wrap-bad-input: FAIL, it failed without reading ffffffff"; exit 1; }
	@echo "points-wrap-bad-input: failed as it should: $$(grep -m 1 'after the preset read ffffffff' $(POINTS_SATURATED_DIR)/make.log | sed 's/^ *//')"
