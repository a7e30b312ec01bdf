# Router hooks
# The layout scripts call these procs for the steps that take the router's own commands and options.

# Build the clock trees; the tree builder spends skew on timing unless its own bound holds it
proc build_clock_trees {max_skew} {
  clock_tree_synthesis -max_skew $max_skew
}

# Repair setup on every cell of the design (all), or only on the cells of failing paths (failing)
proc repair_setup {margin scope} {
  if {$scope eq "failing"} {
    repair_timing -setup -setup_margin $margin -few_cells
  } else {
    repair_timing -setup -setup_margin $margin
  }
}

# Let later repairs size, buffer and clone, but never rebuild logic
proc keep_logic {} {
  set_opt_config -keep_logic 1
}

# Repair slew and load on the extracted wires of a routed design, leaving hold as it is, and
# route the changes; a setup margin over 0 is the slack that the repair aims at
proc repair_on_extracted_wires {rc_rules design_options route_options {setup_margin 0.0}} {
  set margin_options {}
  if {$setup_margin > 0} {
    set margin_options [list -setup_margin $setup_margin]
  }
  repair_routed_timing -skip_hold {*}$margin_options -extract_args [list -ext_model_file $rc_rules] \
    -design_args $design_options -route_args $route_options
}

# Even out standing routed clock trees on their extracted wires without regard to the data paths,
# in rounds that the router judges by skew and by the slew at the register clock pins, and route
# and extract the changes
proc balance_routed_clock_trees {max_skew max_slew rc_rules route_options} {
  repair_clock_tree -max_skew $max_skew -max_slew $max_slew -no_timing -rounds 6 -more_rounds \
    -extract_args [list -ext_model_file $rc_rules] -route_args $route_options
}
