# Sweep velocity corrector, 100 MHz speed grade: limits from the block specification

kind = "block"
kit = "sky130hd"

# twice the planned 38,000 cells: synthesis settings alone move the count by half
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"

# the specification's 8 mW and 5 mW are at 90 MHz; the macros' power scales with the clock
[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 8.9, sky130_sram_1kbyte_1rw1r_32x256_8 = 5.6 }

# setup at ss with OCV, hold at ss and ff
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# clocks: uncertainty is [hold, setup], setup at 3% of the period
[[timing.clock]]
name = "sample_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# port budgets by interface: the neighbours' launch and capture times do not scale with our clock
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "sweep_*"
modes = ["func"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "trace_*"
modes = ["func"]
output_ns = [0.0, 4.4]

# every neighbour is an on-chip block
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# sustained output rate of the workload run, one point per sample
[[goal]]
figure = "bench_points_per_kcycle"
min = 1000

# the base outline of the 90 MHz revisions, so that either speed grade fits the same place
[[goal]]
figure = "die_area_um2"
max = 3508129
