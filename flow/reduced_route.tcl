# Routed repair of the reduced outline

source [file join [file dirname [info script]] load.tcl]
read_stage routed
set ::clock_tree_built 1
read_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Repair slew and load on the extracted wires at the slow corner's RC. Round the narrower east
# column the router took some long nets further than their global routes, and their slew came
# out over the limit, where the base had its margin left.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set drc_report $results/route_drc.rpt
repair_on_extracted_wires $::env(RC_RULES) \
  [list -slew_margin $slew_margin -cap_margin $cap_margin -case_ports] \
  [list -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -droute_end_iter $route_iterations]
global_connect

# Report the repaired design and count what the router left
report_scenes routed
report_check_types -max_slew -max_capacitance -max_fanout -violators
set markers 0
if {[file exists $drc_report]} {
  set source [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $source]]
  close $source
}
puts "route: $markers router markers after repair"
puts "route: [check_antennas] antenna violations after repair"

write_stage routed
