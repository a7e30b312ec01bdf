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
# The spare stage takes the nets that break the antenna rule out of its next round, and fails
# only when its last round leaves one
set antenna_report $results/eco_antennas.rpt
set antennas [check_antennas -report_file $antenna_report]
puts "eco: $antennas antenna violations"
if {[info exists ::env(SPARE_ANTENNA_NETS)]} {
  set source [open $antenna_report]
  set antenna_nets [regexp -all -inline -line {^Net: (\S+)} [read $source]]
  close $source
  set antenna_nets [lsort -unique [lmap {line name} $antenna_nets {set name}]]
  if {$antennas > 0 && [llength $antenna_nets] == 0} {
    error "eco: $antenna_report names none of the nets that break the antenna rule"
  }
  set list [open $::env(SPARE_ANTENNA_NETS) w]
  puts $list [join $antenna_nets \n]
  close $list
} elseif {$antennas > 0} {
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

# Check slew and load on the slow corner's wires
# report_extracted ends with the fast corner's wires loaded, which read less slew.
extract_parasitics -ext_model_file $::env(RC_RULES_SLOW)
write_spef $results/eco_slow.spef
read_spef $results/eco_slow.spef
file delete $results/eco_slow.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators

# List the routed nets with a pin over the routed slew limit, for the spare stage's next round
if {[info exists ::env(SPARE_SLEW_NETS)]} {
  set source [open $results/eco_changes.txt]
  set routed {}
  foreach line [split [read $source] \n] {
    if {[lindex $line 0] in {rerouted free}} {
      lappend routed {*}[lrange $line 1 end]
    }
  }
  close $source
  set over {}
  foreach name $routed {
    set net [get_nets -quiet $name]
    if {[llength $net] == 0} {
      set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $net] != 1} {
      error "eco: the timer finds no net $name"
    }
    set worst 0
    foreach pin [get_pins -quiet -of_objects $net] {
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst > $routed_slew_limit} {
      lappend over $name
      puts [format "eco: %s routed with %.3f ns of slew, over %.2f ns" $name $worst $routed_slew_limit]
    }
  }
  set list [open $::env(SPARE_SLEW_NETS) w]
  puts $list [join $over \n]
  close $list
  puts "eco: [llength $over] of [llength $routed] routed nets over the routed slew limit"
}

write_stage routed
