# Clock trees of svc

source [file join [file dirname [info script]] load.tcl]
read_stage repaired
set block [ord::get_db_block]

# Build the trees on the functional constraints, before any latency is known
set ::svc_scan_free 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Price the trunk layers as extraction does while the trees are built and balanced
proc price_clock_layers {} {
  foreach {layer capacitance} $::clock_layer_capacitance {
    set_layer_rc -layer $layer -capacitance $capacitance
  }
  estimate_parasitics -placement
}
price_clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
build_clock_trees $clock_max_skew
report_cts
set ::clock_tree_built 1

# Time both modes on the built trees; the port budgets now count from the trees' mean arrivals
read_timing
price_clock_layers

# Delay the later clock's tree at its port until its registers' mean arrival meets the earlier
# one's at the slow and the fast corner. The shift mode drives both ports from one clock, and
# without this its paths between the trees miss hold by the difference. Delay cells and clock
# buffers scale differently between the corners, so each step tries every cell in place and keeps
# the one that leaves the worse corner closest; the chain ends when no cell brings it closer.
proc mean_gaps {early late} {
  set gaps {}
  foreach corner {slow fast} {
    lappend gaps [expr {[mean_clock_arrival $early func_$corner] - [mean_clock_arrival $late func_$corner]}]
  }
  return $gaps
}
proc worst_gap {gaps} {
  return [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
}
lassign $clock_balance_clocks early_clock late_clock
if {[mean_clock_arrival $early_clock func_slow] < [mean_clock_arrival $late_clock func_slow]} {
  lassign [list $late_clock $early_clock] early_clock late_clock
}
set gaps [mean_gaps $early_clock $late_clock]
puts [format "cts: %s ahead of %s by %.3f ns at slow, %.3f ns at fast" $late_clock $early_clock {*}$gaps]
set port [$block findBTerm $late_clock]
set location [list [expr {[[$port getBBox] xMin] / 1000.0}] [expr {[[$block getCoreArea] yMin] / 1000.0 + 3.0}]]
set delay_cells {}
while {[worst_gap $gaps] > $clock_balance_tolerance} {
  set delay [insert_buffer -net [$port getNet] -buffer_cell [lindex $clock_delay_cells 0] -location $location \
    -buffer_name ${late_clock}_delay -net_name ${late_clock}_delayed]
  set best_cell {}
  set best_gaps $gaps
  foreach cell $clock_delay_cells {
    replace_cell $delay $cell
    estimate_parasitics -placement
    set trial [mean_gaps $early_clock $late_clock]
    if {[worst_gap $trial] < [worst_gap $best_gaps]} {
      set best_cell $cell
      set best_gaps $trial
    }
  }
  # Name the cell to take out, since remove_buffers without one strips every buffer, the trees too
  if {$best_cell eq {}} {
    remove_buffers [list $delay]
    estimate_parasitics -placement
    break
  }
  replace_cell $delay $best_cell
  estimate_parasitics -placement
  lappend delay_cells $delay
  set gaps $best_gaps
  puts [format "cts: %s added, %s ahead by %.3f ns at slow, %.3f ns at fast" $best_cell $late_clock {*}$gaps]
}
if {[llength $delay_cells] > 0} {
  set_dont_touch $delay_cells
}
puts [format "cts: %d delay cells at %s" [llength $delay_cells] $late_clock]
legalize

# Report the trees on the platform's wire values, which repair goes by
source $platform_dir/setRC.tcl
estimate_parasitics -placement
report_scenes tree
report_clock_skew

# Repair the limits and the timing that the trees changed
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
repair_setup $setup_margin $setup_repair_scope
repair_timing -hold -hold_margin $hold_margin
global_connect
legalize

# Report the repaired trees
estimate_parasitics -placement
report_scenes cts
report_clock_skew
report_clock_skew -hold
foreach clock $clock_balance_clocks {
  foreach corner {slow fast} {
    puts [format "cts: %s mean arrival %.3f ns at %s" $clock [mean_clock_arrival $clock func_$corner] $corner]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_stage cts
