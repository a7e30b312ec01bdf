# Refused starts on the netlists of earlier releases

REFUSAL_DIR = $(CHECK_DIR)/refusal
REFUSAL_SECONDS ?= 900

# Netlists of release 1.0, which take a start at GRID_STEP 0, and of release 1.1, which takes a
# start with RATIO outside 0x1000 to 0x4000
REFUSAL_NETLISTS_1_0 ?= build/svc/final.v build/svc_reduced/final.v
REFUSAL_NETLISTS_1_1 ?= build/svc_eco/final.v build/svc_reduced_eco/final.v

# Test of each refusal, with the RTL, bench and clock of its release's sign-off design file
REFUSAL_DESIGN_1_1 = eco/design.json
REFUSAL_DESIGN_1_2 = eco/ratio_design.json
REFUSAL_TEST_1_1 = refuse
REFUSAL_TEST_1_2 = refuse_ratio
refusal_design = $(shell jq -r '$(2)' $(REFUSAL_DESIGN_$(1)))
REFUSAL_SIM_1_1 = --top $(call refusal_design,1_1,.bench.top) $(call refusal_design,1_1,.bench.files[])
REFUSAL_SIM_1_2 = --top $(call refusal_design,1_2,.bench.top) $(call refusal_design,1_2,.bench.files[])
REFUSAL_PLUSARGS_1_1 = +test=$(REFUSAL_TEST_1_1) +period_ns=$(call refusal_design,1_1,.clocks[0].period_ns)
REFUSAL_PLUSARGS_1_2 = +test=$(REFUSAL_TEST_1_2) +period_ns=$(call refusal_design,1_2,.clocks[0].period_ns)

# The first error that each test must give on an older netlist: its first refused start answered
# OKAY. Any other first error, a time-out or a run that ends without the bench's verdict fails.
REFUSAL_MISMATCH_1_1 = start at GRID_STEP 0 got OKAY after
REFUSAL_MISMATCH_1_2 = start at RATIO 0000 got OKAY after

.PHONY: refusal-failures refusal-failures-bad-input

refusal-failures refusal-failures-bad-input: THREADS = $(CHECK_THREADS)

# Run one release's test on the RTL that must pass it
define refusal_control
echo "refusal-failures: release $(subst _,.,$(1)) test $(REFUSAL_TEST_$(1)) on its own RTL, which must pass"; \
tclsh scripts/simulate.tcl refusal $(REFUSAL_DIR)/rtl_$(1).log $(REFUSAL_SECONDS) "BENCH PASS" -- \
    $(SIM_RUN) $(REFUSAL_SIM_$(1)) $(call refusal_design,$(1),.files[]) $(REFUSAL_PLUSARGS_$(1)) \
    || { echo "refusal-failures: FAIL, test $(REFUSAL_TEST_$(1)) did not pass on the release $(subst _,.,$(1)) RTL"; status=1; };
endef

# Run one release's test on each netlist of the release before it, each of which must fail with
# the expected mismatch
define refusal_netlists
if [ -z "$(strip $(2))" ]; then echo "refusal-failures: FAIL, no netlist is listed for test $(REFUSAL_TEST_$(1))"; status=1; fi; \
for netlist in $(2); do \
    name=$$(echo $$netlist | sed 's#^/##; s#/#_#g; s#\.v$$##'); \
    log=$(REFUSAL_DIR)/$(REFUSAL_TEST_$(1))_$$name.log; \
    echo "refusal-failures: test $(REFUSAL_TEST_$(1)) on $$netlist, which must fail"; \
    if [ ! -f $$netlist ]; then echo "refusal-failures: FAIL, $$netlist does not exist"; status=1; continue; fi; \
    rm -f $$log; \
    if tclsh scripts/simulate.tcl refusal $$log $(REFUSAL_SECONDS) "BENCH PASS" -- \
        $(SIM_RUN) $(GATE_SIM_DEFINES) $(REFUSAL_SIM_$(1)) $$netlist $(REFUSAL_PLUSARGS_$(1)) \
        | tee $$log.out; then \
        echo "refusal-failures: FAIL, $$netlist passed test $(REFUSAL_TEST_$(1))"; status=1; continue; fi; \
    first=$$(grep -m 1 '^ERROR at ' $$log 2>/dev/null || true); \
    if grep -q 'ran past its limit\|could not run' $$log.out; then \
        echo "refusal-failures: FAIL, test $(REFUSAL_TEST_$(1)) on $$netlist did not run to its verdict"; status=1; \
    elif ! grep -q '^BENCH FAIL' $$log || [ -z "$$first" ]; then \
        echo "refusal-failures: FAIL, test $(REFUSAL_TEST_$(1)) on $$netlist failed without a bench error, see $$log"; status=1; \
    elif ! echo "$$first" | grep -F -q -- '$(REFUSAL_MISMATCH_$(1))'; then \
        echo "refusal-failures: FAIL, the first error on $$netlist is not '$(REFUSAL_MISMATCH_$(1))': $$first"; status=1; \
    else \
        echo "refusal-failures:   failed as it should: $$first"; \
    fi; \
done;
endef

# Release 1.0's netlists fail release 1.1's test and release 1.1's netlists fail release 1.2's
refusal-failures: eco-sources metal-sources
	@mkdir -p $(REFUSAL_DIR)
	@status=0; \
	$(call refusal_control,1_1) \
	$(call refusal_control,1_2) \
	$(call refusal_netlists,1_1,$(REFUSAL_NETLISTS_1_0)) \
	$(call refusal_netlists,1_2,$(REFUSAL_NETLISTS_1_1)) \
	if [ $$status -ne 0 ]; then echo "refusal-failures: FAIL"; exit 1; fi; \
	echo "refusal-failures: pass, every listed netlist failed with the expected mismatch and both RTL controls passed"

# Bad inputs, each of which must fail the target with the given message: the release 1.2 RTL in
# one file as a release 1.1 netlist, a missing netlist, a netlist cut short, a release 1.1 netlist
# whose AHB response starts unknown, and a time limit too short for any run
REFUSAL_BAD_DIR = $(REFUSAL_DIR)/bad
REFUSAL_BAD_FLOP = u_ahb.hreadyout$$_*

define refusal_expect_failure
	@echo "refusal-failures-bad-input: $(1)"
	@if $(CHECK_MAKE) refusal-failures $(3) REFUSAL_DIR=$(REFUSAL_BAD_DIR)/$(1) > $(REFUSAL_BAD_DIR)/$(1).log 2>&1; then \
	    echo "refusal-failures-bad-input: FAIL, $(1) passed"; exit 1; fi; \
	grep -F -q -- '$(2)' $(REFUSAL_BAD_DIR)/$(1).log \
	    || { tail -n 8 $(REFUSAL_BAD_DIR)/$(1).log; echo "refusal-failures-bad-input: FAIL, $(1) failed without '$(2)'"; exit 1; }; \
	echo "refusal-failures-bad-input:   failed as it should: $$(grep -F -m 1 -- '$(2)' $(REFUSAL_BAD_DIR)/$(1).log | sed 's/^ *//')"
endef

refusal-failures-bad-input: eco-sources metal-sources
	@rm -rf $(REFUSAL_BAD_DIR) && mkdir -p $(REFUSAL_BAD_DIR)
	cat $(call refusal_design,1_2,.files[]) > $(REFUSAL_BAD_DIR)/release_1_2_rtl.v
	head -c 2000000 $(firstword $(REFUSAL_NETLISTS_1_1)) > $(REFUSAL_BAD_DIR)/cut_short.v
	tclsh tests/drop_reset.tcl $(firstword $(REFUSAL_NETLISTS_1_1)) $(REFUSAL_BAD_DIR)/fabric_unreset.v '$(REFUSAL_BAD_FLOP)'
	$(call refusal_expect_failure,rtl_as_netlist,passed test refuse_ratio,REFUSAL_NETLISTS_1_1="$(REFUSAL_NETLISTS_1_1) $(REFUSAL_BAD_DIR)/release_1_2_rtl.v")
	$(call refusal_expect_failure,netlist_missing,does not exist,REFUSAL_NETLISTS_1_0="$(REFUSAL_NETLISTS_1_0) $(REFUSAL_BAD_DIR)/missing.v")
	$(call refusal_expect_failure,netlist_cut_short,failed without a bench error,REFUSAL_NETLISTS_1_1="$(REFUSAL_BAD_DIR)/cut_short.v")
	$(call refusal_expect_failure,other_mismatch,the first error on $(REFUSAL_BAD_DIR)/fabric_unreset.v is not,REFUSAL_NETLISTS_1_1="$(REFUSAL_BAD_DIR)/fabric_unreset.v")
	$(call refusal_expect_failure,timed_out,did not run to its verdict,REFUSAL_SECONDS=1)
	@echo "refusal-failures-bad-input: pass, every bad input failed the target"
