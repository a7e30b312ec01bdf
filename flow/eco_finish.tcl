# Routed database of the ECO

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_timing.tcl]
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_lef_dir/$delay_master.lef
read_lef $sram_lef_dir/$coef_master.lef
read_def $results/eco_routed.def
read_libraries
set block [ord::get_db_block]
set ::clock_tree_built 1
read_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Check the spliced wiring
set markers 0
set drc_report $results/route_drc.rpt
if {[file exists $drc_report]} {
  set source [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $source]]
  close $source
}
puts "eco: $markers router markers"
set antennas [check_antennas]
puts "eco: $antennas antenna violations"
if {$antennas > 0} {
  error "eco: the changed nets break the antenna rule"
}

# Time the result, and the changed registers' paths
report_extracted eco
foreach register $::env(ECO_REGISTERS) {
  set pins [get_pins -quiet "$register\$*/D"]
  if {[llength $pins] != 1} {
    error "eco: $register has [llength $pins] data pins in the layout"
  }
  report_checks -through $pins -path_delay max -scenes func_slow -format end
  report_checks -through $pins -path_delay min -scenes func_fast -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage routed
