# Clock sinks beside their leaf buffers on the routed design

source [file join [file dirname [info script]] load.tcl]
read_stage routed
set ::clock_tree_built 1
read_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set drc_report $results/route_drc.rpt

# The routed repairs can leave a resized register far from the leaf buffer that the tree built
# for it, where no row had room nearer. Its clock pin then hangs on a long stub of the leaf net,
# and sign-off holds clock pins to 150 ps of slew at the typical corner. A register whose clock
# pin is over clock_sink_slew at the slow corner and more than clock_sink_reach from its leaf
# buffer, on a net whose other sinks lie mostly near it, is placed back beside the buffer and its
# nets are routed again. A far register whose clock edge is sharp stays where the placer put it,
# beside the logic that it feeds.
proc inst_distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / 1000.0}]
}

extract_parasitics -ext_model_file $::env(RC_RULES) -for_timing
set strays {}
set net_names [lsort -unique [lmap net [get_nets -quiet -of_objects [all_registers -clock_pins]] {get_full_name $net}]]
foreach net_name $net_names {
  set net [get_nets $net_name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set near 0
  set far {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set sink_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$sink_inst getMaster] isBlock]} {
      continue
    }
    if {[inst_distance $driver_inst $sink_inst] <= $clock_sink_reach} {
      incr near
    } elseif {[get_property $pin slew_max] > $clock_sink_slew} {
      lappend far $sink_inst
    }
  }
  if {[llength $far] > 0 && $near > [llength $far]} {
    foreach sink_inst $far {
      lappend strays [list $sink_inst $driver_inst $net_name]
    }
  }
}
puts "clock-sinks: [llength $strays] registers more than $clock_sink_reach um from their clock driver with a clock slew over $clock_sink_slew ns"
if {[llength $strays] == 0} {
  puts "clock-sinks: the routed design stays as it is"
  exit
}

# Move each stray register onto its driver and legalize it beside it
global_route -start_incremental
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
set moved [dict create]
foreach stray $strays {
  lassign $stray sink_inst driver_inst net_name
  puts [format "clock-sinks: %s on %s, %.1f um from %s" [$sink_inst getName] $net_name \
    [inst_distance $driver_inst $sink_inst] [$driver_inst getName]]
  $sink_inst setLocation {*}[$driver_inst getLocation]
  $sink_inst setPlacementStatus PLACED
  dict set moved [$sink_inst getName] 1
}
legalize
foreach stray $strays {
  lassign $stray sink_inst driver_inst net_name
  puts [format "clock-sinks: %s now %.1f um from %s" [$sink_inst getName] \
    [inst_distance $driver_inst $sink_inst] [$driver_inst getName]]
}

# Take the wires off every net of a cell that moved, stray or legalized, and route them again
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]] && [dict get $places [$inst getName]] ne [$inst getLocation]} {
    dict set moved [$inst getName] 1
  }
}
set rewired 0
foreach name [dict keys $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
}
puts "clock-sinks: $rewired nets to route again"
global_route -end_incremental
detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_end_iter $route_iterations
global_connect

# Repair slew and load on the new wires, holding every pin to the routed slew limit as the last
# repair of the recovery does
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_max_transition $routed_slew_limit [current_design]
repair_on_extracted_wires $::env(RC_RULES) \
  [list -slew_margin 0 -cap_margin $cap_margin -case_ports] \
  [list -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -droute_end_iter $route_iterations]
global_connect

# Report the design as it now stands
extract_parasitics -ext_model_file $::env(RC_RULES) -for_timing
report_scenes clock_sinks
report_check_types -max_slew -max_capacitance -max_fanout -violators
set markers 0
if {[file exists $drc_report]} {
  set source [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $source]]
  close $source
}
puts "clock-sinks: $markers router markers"
puts "clock-sinks: [check_antennas] antenna violations"

write_stage routed
