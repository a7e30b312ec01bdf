# Routed repair of an ECO revision

source [file join [file dirname [info script]] load.tcl]
read_stage routed
set ::clock_tree_built 1
read_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# Count the limits broken on the extracted wires
# The ECO stage routes the nets over its new cells again, and the router can take a long net of
# the start round them and over the slew limit. At the slow corner's RC, the router's extraction
# read 0.04 ns more slew than sign-off's on such a net.
extract_parasitics -ext_model_file $::env(RC_RULES) -for_timing
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "eco-repair: $slew_misses slew and $cap_misses load misses on the extracted wires"
if {$slew_misses == 0 && $cap_misses == 0} {
  puts "eco-repair: nothing to repair"
  write_stage routed
  exit
}

# Hold every cell of the start in place and size
# The repair can then only buffer the nets that miss, and size the ECO's own cells. It keeps no
# margin, so that it leaves the nets of the start that meet the limit alone.
set held {}
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set drc_report $results/route_drc.rpt
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_on_extracted_wires $::env(RC_RULES) [list -slew_margin 0 -cap_margin 0] \
  [list -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -droute_end_iter $route_iterations]
global_connect
foreach inst $held {
  $inst setDoNotTouch 0
}

# Give the new buffers the prefix eco_ and add them to the list of the ECO's cells
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst rename eco_[$inst getName]
    lappend added [$inst getName]
  }
}
set source [open $results/eco_changes.txt]
set lines [split [string trimright [read $source] \n] \n]
close $source
set list [open $results/eco_changes.txt w]
foreach line $lines {
  if {[lindex $line 0] eq "added"} {
    set line [concat $line $added]
  }
  puts $list $line
}
close $list
puts "eco-repair: [llength $added] buffers added: $added"

# Report the repaired design
extract_parasitics -ext_model_file $::env(RC_RULES) -for_timing
report_check_types -max_slew -max_capacitance -max_fanout -violators
set markers 0
if {[file exists $drc_report]} {
  set source [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $source]]
  close $source
}
puts "eco-repair: $markers router markers, [check_antennas] antenna violations"
write_stage routed
