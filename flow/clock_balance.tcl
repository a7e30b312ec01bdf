# Balance of the clock trees on the routed design's extracted wires
#
# The trees are built balanced on placement wires, and the speed grade's come apart on the routed
# wires, against the tree's target of 0.20 ns (doc/specification.rst, section Clock trees). In the
# reduced outline the global router takes the clock nets that cross the crowded east column round
# the congestion, and the sample clock's registers spread over 0.5 ns (runs/fast.rst, attempt 8).
# In the base the east trunk nets extract with 30 to 40% more capacitance than the tree builder
# priced them at, and the registers spread 0.269 ns (runs/restart.rst). This stage evens out the
# routed trees and then aligns the two trees' mean arrivals again, since the shift mode drives both
# from one clock. The routed repair that follows it closes the setup paths that the balance moved.

source [file join [file dirname [info script]] load.tcl]
read_stage routed
set ::clock_tree_built 1
set block [ord::get_db_block]
set drc_report $results/route_drc.rpt

# Time the functional mode alone at the slow and the fast corner. In the shift mode one clock
# drives both trees, whose registers differ by the gap between the trees' means until the second
# step below closes it. The tree repair judges each clock by its skew, and with the shift clock in
# the session it takes back every round that evens out the sample tree alone.
foreach lib [lsort -unique [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)]] {
  if {$lib ni $::libraries_read} {
    read_liberty $lib
    lappend ::libraries_read $lib
  }
}
set_mode func
define_scene func_slow -mode func -liberty $::env(SLOW_LIB_FILES)
define_scene func_fast -mode func -liberty $::env(FAST_LIB_FILES)
set ::svc_scan_free 1
read_sdc -mode func $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set route_options [list -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_end_iter $route_iterations]

proc report_functional {stage} {
  foreach scene {func_slow func_fast} {
    puts [format "%s: %-10s setup %7.3f ns, tns %9.3f ns, hold %7.3f ns" $stage $scene \
      [worst_slack -scene $scene -max] [total_negative_slack -scene $scene -max] [worst_slack -scene $scene -min]]
  }
}

# Register spread of a clock at a corner, max - min of the registers' latencies without derates,
# as the clock report measures it; clock gates and macros are no registers of the tree
proc register_spread {clock scene} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text found early late]} {
      lappend arrivals $late
    }
  }
  if {[llength $arrivals] == 0} {
    error "clock_balance: $clock reaches no register at $scene"
  }
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

proc report_spreads {stage} {
  global clock_balance_clocks
  foreach clock $clock_balance_clocks {
    foreach scene {func_slow func_fast} {
      puts [format "%s: %-10s %-10s register spread %.3f ns" $stage $clock $scene [register_spread $clock $scene]]
    }
  }
}

extract_parasitics -ext_model_file $::env(RC_RULES) -for_timing
unset_timing_derate
report_spreads before
read_sdc -mode func $::env(SDC_FILE)
report_functional before

# Even out both trees on the extracted wires without regard to the data paths, whose setup misses
# the routed repair closes next. Judged by the data paths, the rounds kept the skew that the
# unrepaired paths seemed to want and stopped at 0.28 ns. A run with CLOCK_ALIGN_ONLY=1 comes
# after the routed repair and the area recovery, which moved the sample registers of svc_fast
# 0.08 ns later than the fabric registers, and only aligns the means again. Each round keeps the
# register clock pins within the slew of clock_balance_slew at the slow corner.
set align_only [expr {[info exists ::env(CLOCK_ALIGN_ONLY)] && $::env(CLOCK_ALIGN_ONLY)}]
if {!$align_only} {
  balance_routed_clock_trees $clock_max_skew $clock_balance_slew $::env(RC_RULES) $route_options
  global_connect
  extract_parasitics -ext_model_file $::env(RC_RULES) -for_timing
  report_functional balanced
}

# Align the trees' mean arrivals at the slow and the fast corner with the delay cells at the later
# clock's port, which the clock tree stage put there on placement wires. Each cell in turn tries
# every delay cell no wider than itself, so that no other cell moves, and keeps the one that
# leaves the worse corner's gap smallest; the turns end when no cell brings the gap closer. The run
# after the repairs tries every delay cell, and the single-drive ones of clock_align_cells too, and
# legalizes its neighbours, since no narrower cell delays the fabric clock more. A cell that leaves
# more slew at its output than the routed limit is not taken.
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
proc master_width {name} {
  return [[[ord::get_db] findMaster $name] getWidth]
}
lassign $clock_balance_clocks early_clock late_clock
set delay_cells {}
foreach clock $clock_balance_clocks {
  foreach inst [$block getInsts] {
    if {[string match ${clock}_delay* [$inst getName]]} {
      lappend delay_cells $inst
      set late_clock $clock
    }
  }
}
if {[llength $delay_cells] == 0} {
  error "clock_balance: no delay cells at a clock port; the clock tree stage places them"
}
set early_clock [lindex [lsearch -all -inline -not -exact $clock_balance_clocks $late_clock] 0]
set gaps [mean_gaps $early_clock $late_clock]
puts [format "clock_balance: %s ahead of %s by %.3f ns at slow, %.3f ns at fast, delay cells %s" $early_clock \
  $late_clock {*}$gaps [join [lmap inst $delay_cells {[$inst getMaster] getName}]]]
set candidates $clock_delay_cells
if {$align_only} {
  set candidates [concat $clock_delay_cells $clock_align_cells]
}
set changed [dict create]
for {set turn 1} {$turn <= 4} {incr turn} {
  set improved 0
  foreach inst $delay_cells {
    set cell [get_cells [$inst getName]]
    set current [[$inst getMaster] getName]
    unset_dont_touch $cell
    set best_cell $current
    set best_gaps $gaps
    foreach master $candidates {
      if {$master eq $current || (!$align_only && [master_width $master] > [master_width $current])} {
        continue
      }
      replace_cell $cell $master
      if {[get_property [get_pins -of_objects $cell -filter "direction == output"] slew_max] > $routed_slew_limit} {
        continue
      }
      set trial [mean_gaps $early_clock $late_clock]
      if {[worst_gap $trial] < [worst_gap $best_gaps] - 0.001} {
        set best_cell $master
        set best_gaps $trial
      }
    }
    replace_cell $cell $best_cell
    set_dont_touch $cell
    if {$best_cell ne $current} {
      set gaps $best_gaps
      dict set changed [$inst getName] 1
      set improved 1
      puts [format "clock_balance: %s from %s to %s, %s ahead by %.3f ns at slow, %.3f ns at fast" \
        [$inst getName] $current $best_cell $early_clock {*}$gaps]
    }
  }
  if {!$improved} {
    break
  }
}

# Legalize round wider delay cells, and route the nets of the changed and moved cells again
if {$align_only && [dict size $changed] > 0} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  legalize
  foreach inst [$block getInsts] {
    if {[dict get $places [$inst getName]] ne [$inst getLocation]} {
      dict set changed [$inst getName] 1
    }
  }
  puts "clock_balance: [dict size $changed] cells changed or moved"
}
if {[dict size $changed] > 0} {
  global_route -start_incremental
  foreach name [dict keys $changed] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_options
  global_connect
}

# Report the balanced trees on their extracted wires
extract_parasitics -ext_model_file $::env(RC_RULES) -for_timing
report_functional aligned
puts [format "clock_balance: %s ahead of %s by %.3f ns at slow, %.3f ns at fast" $early_clock $late_clock \
  {*}[mean_gaps $early_clock $late_clock]]
unset_timing_derate
report_spreads aligned
puts [format "clock_balance: cell area %.0f um2" [cell_area]]

write_stage routed
