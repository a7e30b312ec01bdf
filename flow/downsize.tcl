# Area recovery on the routed design by downsizing

source [file join [file dirname [info script]] load.tcl]
read_stage routed
set ::clock_tree_built 1
read_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set drc_report $results/route_drc.rpt

# The router's own power recovery leaves every cell of this design as it is, so cells with slack
# to spare are taken down one drive strength at a time here. A cell keeps its smaller size only if
# its outputs still meet setup by the margin and every pin that they drive stays within the slew
# limit less its margin.
# Clock cells, clock gates, latches, delay cells, ties and spares keep their sizes, so the
# clock trees stay as built.
set downsize_margin $routed_recover_margin
# The constraints' transition limit is 0.75 ns.
set downsize_slew [expr {0.75 * (1.0 - $slew_margin / 100.0)}]

# Group the kit's cells by function, smallest first
set families [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![regexp {^(sky130_fd_sc_hd__([a-z0-9]+))_[0-9]+$} [$master getName] found family function]} {
      continue
    }
    if {[regexp {^(clk|dly|s?dl|lpflow|probe|conb|tap|fill|decap|diode)} $function]} {
      continue
    }
    dict lappend families $family [list [$master getName] [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]]
  }
}
dict for {family members} $families {
  dict set families $family [lsort -real -index 1 $members]
}

# Keep every cell of the clock network as it is, as found from the clock pins back through
# buffers, inverters and clock gates. The trees also hold buffers that slew repair put there.
set clock_cells [dict create]
set front [all_registers -clock_pins]
while {[llength $front] > 0} {
  set next {}
  foreach pin $front {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set inst [sta::sta_to_db_inst $cell]
      if {[dict exists $clock_cells [$inst getName]]} {
        continue
      }
      dict set clock_cells [$inst getName] 1
      set lib_cell [get_lib_cells -of_objects $cell]
      if {[$lib_cell is_buffer] || [$lib_cell is_inverter]} {
        lappend next {*}[get_pins -of_objects $cell -filter "direction == input"]
      } elseif {[string match *dlclkp* [[$inst getMaster] getName]]} {
        lappend next {*}[get_pins -of_objects $cell -filter "name == CLK"]
      }
    }
  }
  set front $next
}
puts "downsize: [dict size $clock_cells] cells of the clock network kept"

proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# The slew is read at the loads too, since a long wire to an SRAM pin adds to it
proc output_fits {pins} {
  global downsize_margin downsize_slew
  foreach pin $pins {
    if {[get_property $pin slack_max] < $downsize_margin} {
      return 0
    }
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      if {[get_property $load slew_max] > $downsize_slew} {
        return 0
      }
    }
  }
  return 1
}

# Time the extracted wires
global_route -start_incremental
extract_parasitics -ext_model_file $::env(RC_RULES) -for_timing
report_scenes before_downsize
set area_before [cell_area]

# Take cells down one size per pass, those with the most slack first
set resized [dict create]
for {set pass 1} {$pass <= 5} {incr pass} {
  set candidates {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]] || [dict exists $clock_cells [$inst getName]]} {
      continue
    }
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_[0-9]+$} $master_name found family] || ![dict exists $families $family]} {
      continue
    }
    set members [dict get $families $family]
    set index [lsearch -index 0 $members $master_name]
    if {$index <= 0} {
      continue
    }
    set pins [output_pins $inst]
    if {[llength $pins] == 0} {
      continue
    }
    # Constants such as test_mode and scan_en carry no transition in the timer, though sign-off
    # holds their nets to the slew limit, so their buffers keep their sizes
    if {[tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slew_max}]] <= 0.0} {
      continue
    }
    set slack [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
    if {$slack > $downsize_margin} {
      lappend candidates [list $slack $inst [lindex $members [expr {$index - 1}] 0] $master_name]
    }
  }
  set kept 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack inst smaller master_name
    set cell [get_cells [$inst getName]]
    replace_cell $cell $smaller
    if {[output_fits [output_pins $inst]]} {
      incr kept
      dict set resized [$inst getName] 1
    } else {
      replace_cell $cell $master_name
    }
  }
  puts [format "downsize: pass %d, %d of %d cells taken down one size" $pass $kept [llength $candidates]]
  if {$kept == 0} {
    break
  }
}
puts [format "downsize: %d cells smaller, cell area %.0f um2 from %.0f um2" [dict size $resized] [cell_area] $area_before]
report_scenes downsized

# Mend the hold paths that smaller loads made faster
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
repair_timing -hold -hold_margin $hold_margin
global_connect
legalize

# Take the wires off every net of a resized or moved cell, whose pins moved, and route them again
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
    dict set resized $name 1
  }
}
set rewired 0
foreach name [dict keys $resized] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
}
puts "downsize: $rewired nets to route again"
global_route -end_incremental
detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_end_iter $route_iterations
global_connect

# Repair slew and load on the new wires
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_on_extracted_wires $::env(RC_RULES) \
  [list -slew_margin $slew_margin -cap_margin $cap_margin -case_ports] \
  [list -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -droute_end_iter $route_iterations]
global_connect

# The routed repair runs only where a pin is over the limit itself, and on long nets sign-off's
# extraction reads more slew than the flow's, so the last repair holds every pin to the settings'
# routed slew limit, which it takes for the limit in this session alone.
set_max_transition $routed_slew_limit [current_design]
repair_on_extracted_wires $::env(RC_RULES) \
  [list -slew_margin 0 -cap_margin $cap_margin -case_ports] \
  [list -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -droute_end_iter $route_iterations]
global_connect

# Report the recovered design and count what the router left
report_scenes routed
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "downsize: cell area %.0f um2 after routing and repair" [cell_area]]
set markers 0
if {[file exists $drc_report]} {
  set source [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $source]]
  close $source
}
puts "downsize: $markers router markers after repair"
puts "downsize: [check_antennas] antenna violations after repair"

write_stage routed
