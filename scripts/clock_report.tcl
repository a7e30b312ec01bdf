# Clock tree report for one mode and corner

set corner $::env(CORNER)
set mode $::env(MODE)
set def_file $::env(DEF_FILE)
set spef_file $::env(SPEF_FILE)
set report_file $::env(REPORT_FILE)
set fanout_limit $::env(FANOUT_LIMIT)
set clock_names $::env(CLOCKS)
set skew_target [expr {[info exists ::env(SKEW_TARGET)] ? $::env(SKEW_TARGET) : ""}]

proc fail {message} {
  global corner mode
  puts "clock-report: $mode $corner: FAIL, $message"
  exit 1
}

# Require the routed design and its parasitics
foreach file [list $def_file $spef_file $::env(SDC_FILE)] {
  if {![file isfile $file]} {
    fail "$file does not exist, so the routed clock tree cannot be measured"
  }
}

# Load the layout, the corner's libraries and the parasitics
puts "clock-report: $mode $corner: reading $def_file"
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $def_file
puts "clock-report: $mode $corner: reading $spef_file"
read_spef $spef_file

# Read the mode's constraints with the tree propagated
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

foreach name $clock_names {
  if {[llength [get_clocks -quiet $name]] == 0} {
    fail "the constraints define no clock $name"
  }
}

# Collect the nets of the clock network, from every register and macro clock pin back to the ports
# through the cell inputs that carry a clock
set clock_drivers [dict create]
set front [all_registers -clock_pins -edge_triggered]
while {[llength $front] > 0} {
  set next {}
  foreach pin $front {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq {}} {
      continue
    }
    set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] [get_ports -quiet -of_objects $net -filter "direction == input"]]
    foreach driver $drivers {
      set name [get_full_name $driver]
      if {[dict exists $clock_drivers $name]} {
        continue
      }
      dict set clock_drivers $name [get_full_name $net]
      if {[get_ports -quiet $name] ne {}} {
        continue
      }
      foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
        if {[llength [get_property $input clocks]] > 0} {
          lappend next $input
        }
      }
    }
  }
  set front $next
}

# Refuse parasitics that leave a clock net out, such as a SPEF of an earlier layout
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated [dict create]
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name ne {} && ![string match {Found *} $name]} {
    dict set unannotated $name 1
  }
}
set bare {}
dict for {driver net} $clock_drivers {
  if {[dict exists $unannotated $driver]} {
    lappend bare $net
  }
}
if {[llength $bare] > 0} {
  fail "[llength $bare] of [dict size $clock_drivers] clock nets have no parasitics in $spef_file, such as [lindex $bare 0]"
}
puts "clock-report: $mode $corner: [dict size $clock_drivers] clock nets annotated"

# Measure latencies without derates at every register and macro clock pin
unset_timing_derate
set latencies [dict create]
set unclocked {}
set wide_nets {}
set fanout_of [dict create]
set tied [dict create registers 0 macros 0]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
  set group [expr {[$master isBlock] ? "macros" : "registers"}]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    # A spare flip-flop's clock pin is tied to its cluster's tie cell, and so is the clock pin of
    # each SRAM's unused second port, so neither takes a clock
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] == 1 && [get_property [get_cells -of_objects $drivers] ref_name] eq "sky130_fd_sc_hd__conb_1"} {
      dict incr tied $group
      continue
    }
    if {$group eq "registers"} {
      lappend unclocked [get_full_name $pin]
    }
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }

  # Find the fanout of the net that drives the pin
  set net [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $fanout_of $net]} {
    set loads [llength [get_pins -of_objects [get_nets $net] -filter "direction == input"]]
    dict set fanout_of $net $loads
    if {$loads > $fanout_limit} {
      lappend wide_nets "$net ($loads pins)"
    }
  }
  foreach clock $clocks {
    dict lappend latencies [list [get_name $clock] $group] $arrival
  }
}

# Refuse a design whose tree is missing or incomplete
if {[llength $wide_nets] > 0} {
  fail "the clock tree is not built: [llength $wide_nets] clock nets drive more than $fanout_limit pins, such as [lindex $wide_nets 0]"
}
if {[dict get $tied registers] > 0} {
  puts "clock-report: $mode $corner: [dict get $tied registers] spare flip-flop clock pins tied to a tie cell left out"
}
if {[dict get $tied macros] > 0} {
  puts "clock-report: $mode $corner: [dict get $tied macros] SRAM clock pins of unused ports tied to a tie cell left out"
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] register clock pins have no clock arrival, such as [lindex $unclocked 0]"
}

# Report each clock
set out [open $report_file a]
set over {}
foreach name $clock_names {
  if {![dict exists $latencies [list $name registers]]} {
    fail "$name reaches no register"
  }
  foreach group {registers macros} {
    if {![dict exists $latencies [list $name $group]]} {
      continue
    }
    set values [dict get $latencies [list $name $group]]
    set count [llength $values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set line [format "%-6s %-14s %-11s %-9s %5d %7.3f %7.3f %7.3f %7.3f" $mode $corner $name $group $count $low $mean $high [expr {$high - $low}]]
    puts "clock-report: $line"
    puts $out $line
    if {$group eq "registers" && $skew_target ne "" && $high - $low > $skew_target} {
      lappend over [format "%s %.3f ns" $name [expr {$high - $low}]]
    }
  }
}
close $out

# Hold the registers' skew to the tree's target where one is given
if {$skew_target ne ""} {
  if {[llength $over] > 0} {
    fail "register skew over the target of $skew_target ns: [join $over {, }]"
  }
  puts "clock-report: $mode $corner: register skew within the target of $skew_target ns"
}
