# Slew ECO on a routed revision of the speed grade

source [file join [file dirname [info script]] load.tcl]
read_stage routed
set ::clock_tree_built 1
read_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set drc_report $results/route_drc.rpt

# Report the limits on the slow corner's extracted wires
extract_parasitics -ext_model_file $::env(RC_RULES)
report_scenes before_eco
report_check_types -max_slew -max_capacitance -violators

# Repair slew and load in one step, keeping every change. The routed repair weighs each round's
# limits against its setup slack and undid the rounds that mended these pins, so this stage
# repairs the limits alone; sign-off judges the setup slack that is left.
set places [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
extract_parasitics -ext_model_file $::env(RC_RULES)
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Lock the cells that the repair left as they were, so that only new and resized cells move. Tie
# cells stay free, since legalizing keeps a site clear on either side of them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && [dict get $masters $name] eq $master
      && $master ne "sky130_fd_sc_hd__conb_1"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off the cells that legalization moved; the repair already took them off the nets
# that it changed
set moved 0
foreach inst [$block getInsts] {
  if {![dict exists $places [$inst getName]] || [dict get $places [$inst getName]] eq [$inst getLocation]} {
    continue
  }
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_end_iter $route_iterations
global_connect

# Report the repaired design and count what the router left
extract_parasitics -ext_model_file $::env(RC_RULES)
report_scenes after_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "eco: [llength $locked] cells locked, $moved cells moved"
set markers 0
if {[file exists $drc_report]} {
  set source [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $source]]
  close $source
}
puts "eco: $markers router markers"
puts "eco: [check_antennas] antenna violations"

write_stage routed
