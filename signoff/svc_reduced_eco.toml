# svc sign-off configuration, ECO revision of the reduced outline: a start with a zero grid pitch
# is refused
include = ["signoff/svc.limits.toml", "signoff/svc_reduced.sources.toml"]
design = "eco/design.json"
patience = 3

# the patched RTL's synthesized netlist is the reference for equivalence
[files]
synth = "build/svc_eco/synth.v"
def = "build/svc_reduced_eco/final.def"
gds = "build/svc_reduced_eco/final.gds"

# the reduced revision's final layout is the start
[frozen]
start = "build/svc_reduced/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["_64006_", "_64007_", "_64012_", "_64014_", "_64015_", "_64016_", "_64017_", "rebuffer14161"]
reason = "the ECO stage removes these cells of the old next-state logic of u_cdc.req, u_ahb.hreadyout and u_ahb.hresp, which drive nothing once the patched logic (new cells named eco_*) takes over; the list is written by the stage to eco_changes.txt"

# targets of the reduced outline: its die at the strip's width, and 47% of the free area of the L,
# within a point of the 44% / 0.93 = 47.3% that the strip gives the base's cells. The free area is
# the core's bounding box less the notch's part of it (1,092.96 x 897.60 um) and the macros, as
# scripts/check_floorplan.tcl measures it.
[[goal]]
figure = "die_area_um2"
max = 3438342

[[goal]]
figure = "free_utilisation_pct"
value = "100 * cell_area_um2 / (core_area_um2 - macro_area_um2 - 981040.9)"
min = 46.3
max = 48.3

# targets of the ECO on the frozen check's figures. The patch's cone in the resynthesized netlist
# is 49 cells with 106 nets (49 outputs and 57 inputs), as the ECO stage reports it. Cells: the
# cone and at most one repair buffer or sizing for each of its cells, 2 x 49. Nets: the cone's
# 106, one more for each buffer (49), and as many again for wires of other nets over the new
# cells that the router may move to reach their pins, 2 x (106 + 49). No cell of the start moves
# or changes size.
[[goal]]
figure = "cells_added"
max = 98

[[goal]]
figure = "nets_rerouted"
max = 310

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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
