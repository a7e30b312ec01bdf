# svc sign-off configuration, spare-cell revision of the reduced outline: release 1.1's ECO revision with
# spare cells in its base layers
include = ["signoff/svc.limits.toml", "signoff/svc_reduced.sources.toml"]
design = "eco/design.json"
patience = 3

# the function is release 1.1's, whose patched RTL's synthesized netlist is the reference
[files]
synth = "build/svc_eco/synth.v"
def = "build/svc_reduced_spare/final.def"
gds = "build/svc_reduced_spare/final.gds"

# the ECO revision's final layout of release 1.1 is the start
[frozen]
start = "build/svc_reduced_eco/final.def"
keep = ["logic", "pins", "pin_order", "outline", "placement"]
except = ["spare_*"]
reason = "the spare cells and their tie cells (named spare_CLUSTER_*) are added by flow/spares.tcl, with every input tied low and every output open, so they add cells but no logic"

# targets on the frozen figures, from the spare plan (runs/spares.rst): the plan's 374 spare cells
# and 24 tie cells are added and nothing else. The nets rerouted are the 24 tie nets and at most
# one net of the start for each spare input whose access a wire crosses, 910 pins to reach in
# all. No cell of the start is removed, moved or resized.
[[goal]]
figure = "cells_added"
max = 398

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 910

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# targets of the reduced outline: its die, and 47% of the free area of the L for the function's
# cells. The area of the spare cells and their tie cells (3,120.5 um2, a fixed set from the spare
# plan, as scripts/check_floorplan.tcl reports it) is counted apart, so it is taken off here.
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
sdc = ["constraints/svc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svc_shift.sdc"]

# kit macros, with the run-time LEF copies that carry antenna gate areas on their inputs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/svc/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/svc/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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
