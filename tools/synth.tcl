# svc synthesis

set top $::env(TOP)
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# Read the slow corner first, since it sets the units, then the SRAM views
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Read the abstracts
# The technology LEF gives the wires of the process in place of the library's wire load model.
read_lef {*}$::env(SYNTH_LEFS)

# Read the RTL
read_rtl -top $top {*}$::env(RTL)

# Keep every register of the RTL
# Equal and constant registers stay, so that the per-channel coefficient copies and the pipeline
# registers survive, and each one stores its RTL value rather than the complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the instantiated clock gates
# Every gate is the cell u_cell of the clock gate wrapper.
link_design
set gates [get_cells -hierarchical -filter {ref_name =~ sky130_fd_sc_hd__sdlclkp*} *.u_cell]
puts "synth: keeping [llength $gates] clock gates"
set_dont_touch $gates

# Keep the instantiated test-mode reset select
set selects [get_cells -hierarchical -filter {ref_name =~ sky130_fd_sc_hd__mux2*} *.u_select]
puts "synth: keeping [llength $selects] reset selects"
set_dont_touch $selects

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Leave room for later stages
# Paths are built longer than the constraints give them (5% unless SYNTH_DERATE says otherwise),
# for the scan flip-flops that replace the plain ones after the floorplan and for the wires that
# placement adds.
set derate 0.05
if {[info exists ::env(SYNTH_DERATE)] && $::env(SYNTH_DERATE) ne ""} {
    set derate $::env(SYNTH_DERATE)
}
set_layout_estimate -figures [list derate $derate]

# Synthesize
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Write the reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/checks.txt
report_cell_usage > $out/cells.txt
report_check_types > $out/electrical.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv

# Write the netlist
write_netlist $::env(SYNTH_NETLIST)
puts "synth: wrote $::env(SYNTH_NETLIST)"
