# svc sign-off configuration, 100 MHz speed grade in the reduced outline: release 1.2's function
include = ["signoff/svc_fast.limits.toml", "signoff/svc_reduced.sources.toml"]
design = "signoff/svc_fast.design.json"
patience = 3

# the fast base's synthesized netlist is the reference for equivalence
[files]
synth = "build/svc_fast/synth.v"
def = "build/svc_reduced_fast/final.def"
gds = "build/svc_reduced_fast/final.gds"

# the fast base's final layout is the start: its netlist up to sizes and buffers, and its pins but
# the east ones, which move west with the edge in the same order. The floorplan check holds every
# pin to those of the 90 MHz reduced revision (flow/fast.mk). The nine spare clusters that the strip
# takes out drive nothing, so the logic comparison counts no change for them, and an exception
# naming them fails as one that matches nothing.
[frozen]
start = "build/svc_fast/final.def"
keep = ["logic", "pins", "pin_order"]
except = ["trace_*"]
reason = "the east edge moves west by the strip, and the trace_ pins on it move with it at the same heights"

# targets of the reduced outline: its die at the strip's width, and 47% of the free area of the L
# for the function's cells. The free area is the core's bounding box less the notch's part of it
# (1,092.96 x 897.60 um) and the macros. The spare cells and their tie cells (3,120.5 um2, the same
# 24 clusters as in svc_reduced_spare, as scripts/check_floorplan.tcl reports them) are counted
# apart, so their area is taken off.
[[goal]]
figure = "die_area_um2"
max = 3438342

[[goal]]
figure = "free_utilisation_pct"
value = "100 * (cell_area_um2 - 3120.5) / (core_area_um2 - macro_area_um2 - 981040.9)"
min = 46.3
max = 48.3

# modes
[[mode]]
name = "func"
sdc = ["constraints/svc_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svc_shift.sdc"]

# kit macros, with the run-time LEF copies that carry antenna gate areas on their inputs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/svc_fast/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/svc_fast/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# scan added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement of the base"

# inputs with no function
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave answers every burst as single transfers, serves every protection level alike, and tells a transfer from IDLE or BUSY by htrans[1] alone"

# the fabric reset is released synchronously by the bus, so it has the AHB budget
[[timing.port]]
name = ["fabric_rst_n"]
modes = ["func"]
input_ns = [0.0, 10.0]

# scan ports in operation: the chip ties scan_in and leaves scan_out open, so a short budget
# on each chain's own clock is enough
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan shift budgets, a quarter of the shift period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/wmask0*", "*u_macro/addr1*"]
reason = "the SRAM views ask for 0.04 ns on address and mask pins, which no cell meets, so the SDC's limit holds them"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["sample_rst_n"]
modes = ["func"]
reason = "the sample reset pin feeds only its synchroniser in the sample domain and the synchroniser that returns the reset state to the fabric domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.req", "u_cdc.ack", "u_cdc.running", "u_cdc.awake"]
reason = "the hand-over's request and acknowledge, the returned running state and the fabric reset state are levels that hold until the other side has seen them"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_write", "u_cdc.held_index", "u_cdc.held_data", "u_cdc.held_address", "u_cdc.held_ratio", "u_cdc.held_grid_step", "u_cdc.held_lead", "u_cdc.held_skew"]
reason = "the held command, address, data and settings change only when a new request starts, and the sample side reads them only on a request taken from the request synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.answer_data", "u_cdc.answer_error"]
reason = "the answer holds while the acknowledge is high, and the fabric side reads it only when the acknowledge synchroniser shows it"

# the committed feed points equal the ones that the power grid stage writes
[[rebuilt]]
committed = "signoff/svc_reduced.sources.toml"
built = "build/svc_reduced_fast/power_sources.toml"
