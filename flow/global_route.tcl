# Global route of svc

source [file join [file dirname [info script]] load.tcl]
read_stage cts
set ::clock_tree_built 1
read_timing
set block [ord::get_db_block]

# Route on met1 to met4, keeping capacity back on the lower layers for pin access
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $results/grt_congestion.rpt
file delete -force $congestion_report
global_route -verbose -congestion_report_file $congestion_report

# Count the gcells over their adjusted capacity. The router stops with an error only where an
# edge is short of real tracks; the count shows how much of the capacity kept back is taken.
proc overflow_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set source [open $report]
  set count [regexp -all {violation type:} [read $source]]
  close $source
  return $count
}
puts "grt: [overflow_count $congestion_report] gcells over the adjusted capacity after routing"

# Time on the global routes
estimate_parasitics -global_routing
report_scenes routed_globally

# Repair what the routes changed, and route the changed nets again
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
repair_setup $setup_margin $setup_repair_scope
repair_timing -hold -hold_margin $hold_margin
global_connect
legalize
global_route -end_incremental

# Repair antennas on the global routes with diodes
repair_antennas $diode_cell -ratio_margin $antenna_margin
global_connect

# Repair once more where the new routes undo the repair
# A repaired net that the router leads round congestion comes out longer than the estimate that
# the repair judged it by, and the antenna repair puts repeaters and diodes on long nets, so a
# failing path or an over-limit pin gets one more round on its routes.
estimate_parasitics -global_routing
report_scenes rerouted
if {[worst_slack -scene func_slow -max] < 0.0 || [sta::max_slew_violation_count] > 0} {
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
  repair_setup $setup_margin $setup_repair_scope
  repair_timing -hold -hold_margin $hold_margin
  global_connect
  legalize
  global_route -end_incremental
}
check_placement -verbose
puts "grt: [check_antennas] antenna violations left for the detailed router"

# Report the design as it goes to detailed routing
estimate_parasitics -global_routing
report_scenes grt
report_clock_skew
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 3 -format end
  report_checks -path_delay min -scenes $scene -group_path_count 3 -format end
}
report_checks -path_delay max -scenes func_slow -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "grt: [overflow_count $congestion_report] gcells over the adjusted capacity"

# Judge whether timing is near enough to met for detailed routing
set far_scenes {}
foreach scene {func_slow func_fast shift_slow shift_fast} {
  if {[worst_slack -scene $scene -max] < -$route_setup_allowance || [worst_slack -scene $scene -min] < 0.0} {
    lappend far_scenes $scene
  }
}

# Repair the nets of the constant test controls on their routes
global_route -start_incremental
repair_constant_nets global_routing
legalize
global_route -end_incremental

# Write the stage, and stop here where timing is too far from met
write_stage grt
if {[llength $far_scenes] > 0} {
  error "grt: timing at $far_scenes is too far from met for detailed routing"
}
