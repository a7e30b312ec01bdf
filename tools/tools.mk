# Team tools

SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQ = eqcheck

# RTL lint
# The kit's cells and the SRAMs stay black boxes, since their models are no hand-written RTL.
LINT_OPTIONS = --rules chip --threads $(THREADS) \
    $(addprefix --ours ,$(CELL_BLACKBOXES) $(SRAM_MODELS)) \
    $(addprefix --blackbox ,$(SRAM_MACROS) $(CLOCK_GATE_CELL))
LINT_RUN = $(SYNTH) lint --top $(TOP) $(LINT_OPTIONS)

# Synthesis
SYNTH_EFFORT = high
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Simulation
SIM_OPTIONS = --threads $(THREADS) --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -v ,$(CELL_MODELS) $(SRAM_MODELS))
SIM_RUN = $(SIM) sim $(SIM_OPTIONS)

# Place and route
PNR_OPTIONS = -no_init -no_splash -exit -threads $(THREADS)
PNR_RUN = $(PNR) $(PNR_OPTIONS)
# Procs of the layout scripts that take the router's own commands; every stage that sources the
# layout settings sources them too, so they belong in each stage's content stamp
LAYOUT_HOOKS = tools/pnr_hooks.tcl
export PNR_HOOKS = $(abspath $(LAYOUT_HOOKS))

# Equivalence
# The RTL reference has no scan_out, and the job generator takes scan_out off a copy of the netlist.
EQ_REFERENCE = $(SYNTH) ref --top $(TOP) --threads $(THREADS) $(addprefix --lib ,$(CELL_LIB_SLOW) $(SRAM_LIBS)) --remove-port scan_out
EQ_JOB_SCRIPT = tools/eqcheck_job.tcl
EQ_JOB = tclsh $(EQ_JOB_SCRIPT)
EQ_RUN = $(EQ) --config
