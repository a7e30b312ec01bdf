# Routed repair of the reduced outline, and of the speed grade's base

source [file join [file dirname [info script]] load.tcl]
read_stage routed
set ::clock_tree_built 1
read_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set drc_report $results/route_drc.rpt

# Repair slew and load on the extracted wires at the slow corner's RC. Round the narrower east
# column the router took some long nets further than their global routes, and their slew came
# out over the limit, where the base had its margin left.
proc repair_routed {setup_aim} {
  global slew_margin cap_margin drc_report min_routing_layer max_routing_layer route_iterations
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  repair_on_extracted_wires $::env(RC_RULES) \
    [list -slew_margin $slew_margin -cap_margin $cap_margin -case_ports] \
    [list -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
      -top_routing_layer $max_routing_layer -droute_end_iter $route_iterations] $setup_aim
  global_connect
}

# The repair after the balance of the speed grade's trees (BALANCE_REPAIR) aims at a margin of
# setup slack, since sign-off read svc_fast's worst path 0.020 ns later than this stage had
set setup_aim 0.0
if {[info exists ::env(BALANCE_REPAIR)] && $::env(BALANCE_REPAIR)} {
  set setup_aim $balance_setup_margin
}
repair_routed $setup_aim

# Give setup slack back for area on the extracted wires, and route the changed nets again. The
# repair at global route sizes up thousands of cells on paths that meet, which took the reduced
# revision over its utilization. The routed repair's own recovery overshot its aim and was taken
# back, and so was this one on wires that still broke the slew limit, so it follows that repair.
# It gives the slack back in one step or not at all: at a margin of 0.1 ns it recovered nothing.
# Incremental routing drops the parasitics that it finds, so extraction comes after its start.
set recover_margin $routed_recover_margin
set area_before [cell_area]

# Keep the recovery off the buffers of test_mode. Case analysis holds it, so the timer gives these
# nets no slew, and a buffer that the recovery shrank drove the reset select at 2.19 ns (at most
# 0.75 ns at sign-off).
set held {}
set pending [list [[$block findBTerm test_mode] getNet]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {__(clk)?(buf|inv)} [[$inst getMaster] getName]] || $inst in $held} {
      continue
    }
    lappend held $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
foreach inst $held {
  $inst setDoNotTouch 1
}
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
global_route -start_incremental
extract_parasitics -ext_model_file $::env(RC_RULES)
repair_timing -recover_power 100 -setup_margin $recover_margin
legalize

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
foreach inst $held {
  $inst setDoNotTouch 0
}
global_route -end_incremental
detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_end_iter $route_iterations
global_connect
puts [format "route: cell area %.0f um2 after recovery, %.0f um2 before; %d cells moved, %d test_mode buffers held" \
  [cell_area] $area_before $moved [llength $held]]

# Repair the limits that smaller cells broke
repair_routed $setup_aim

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
