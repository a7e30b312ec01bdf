# svc sign-off configuration, metal-only ECO revision of the reduced outline: release 1.2, which also
# refuses a start with a ratio outside 16.0 to 64.0
include = ["signoff/svc.limits.toml", "signoff/svc_reduced.sources.toml"]
design = "eco/ratio_design.json"
patience = 3

# the release 1.2 RTL's synthesized netlist is the reference for equivalence
[files]
synth = "build/svc_metal/synth.v"
def = "build/svc_reduced_metal/final.def"
gds = "build/svc_reduced_metal/final.gds"

# the spare-cell revision's final layout is the start. The change rewires spare cells, so every
# base layer stays, and of the metal masks met5 and via4, which carry only the chip grid's straps.
# RATIO bit 8 and the start term, which the change must tap, have wire on met4, and the router
# either routes such a net anew or adds met4 wire to it, so met4 and every mask below it change
# (runs/metal_eco.rst).
[frozen]
start = "build/svc_reduced_spare/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["via4", "met5"]

# targets on the frozen figures, from the gate list of flow/metal_eco.tcl (runs/restart.rst): no
# cell added, removed, moved or resized. The nets rerouted are the list's 14 new nets, the 23 nets
# of the start whose pins it changes (16 RATIO bits, the write flag, 3 nets of the start term,
# the refusal and its inverse, and the cluster's tie net), and at most one net of the start for
# each of the 57 spare pins that the router must reach, 94 in all.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 94

# targets of the reduced outline: its die, and 47% of the free area of the L for the function's
# cells, with the spare cells' area taken off as in svc_reduced_spare.toml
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
