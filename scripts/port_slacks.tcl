# Boundary slacks of the block or of its timing view

# With KIND=block the routed netlist is timed with its parasitics and the project's SDC. With
# KIND=view a wrapper that holds one instance of the view's cell is timed with the standalone
# SDC. Either way the worst setup and hold slack of every port is written, one port a line.

set kind $::env(KIND)
set corner $::env(CORNER)
set report_file $::env(REPORT_FILE)

proc fail {message} {
  global kind corner
  puts "port-slacks: $kind $corner: FAIL, $message"
  exit 1
}

set inputs [concat $::env(LIB_FILES) [list $::env(NETLIST) $::env(SDC_FILE)]]
if {$kind eq "block"} {
  lappend inputs $::env(SPEF_FILE)
} elseif {$kind ne "view"} {
  fail "KIND must be block or view"
}
foreach file $inputs {
  if {![file isfile $file]} {
    fail "$file does not exist"
  }
}

# Ports of the block, from its netlist's module head
proc block_ports {netlist top} {
  set input [open $netlist]
  set text [read $input 200000]
  close $input
  if {![regexp -indices "module\\s+$top\\s*\\(" $text found]} {
    fail "$netlist has no module $top in its head"
  }
  set ports {}
  foreach line [split [string range $text [lindex $found 1] end] "\n"] {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend ports [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line] || [regexp {^\s*\w+\s+\S+\s*\(} $line]} {
      break
    }
  }
  if {![llength $ports]} {
    fail "no port declarations in the head of $netlist"
  }
  return $ports
}

# Load the design
set top $::env(TOP)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {$kind eq "block"} {
  puts "port-slacks: block $corner: reading $::env(NETLIST) and $::env(SPEF_FILE)"
  read_verilog $::env(NETLIST)
  link_design $top
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
} else {
  set wrapper_file $::env(WRAPPER_FILE)
  set ports [block_ports $::env(NETLIST) $top]
  set output [open $wrapper_file w]
  puts $output "// Wrapper of one $top view instance, written by scripts/port_slacks.tcl"
  puts $output "module ${top}_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $output "  $direction [string trim "$range $name"];"
  }
  puts $output "  $top u_$top ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $output "endmodule"
  close $output
  puts "port-slacks: view $corner: timing [llength $ports] ports of $::env(LIB_FILES) in $wrapper_file"
  read_verilog $wrapper_file
  link_design ${top}_wrapper
  if {[llength [get_cells u_$top]] != 1 || [get_property [get_cells u_$top] ref_name] ne $top} {
    fail "the wrapper did not link to the view's cell $top"
  }
}
read_sdc $::env(SDC_FILE)
# The two clocks are asynchronous, and every search would warn that they have no common period
suppress_msg 1010
set clocks [get_clocks *]
if {![llength $clocks]} {
  fail "$::env(SDC_FILE) makes no clock"
}
set clock_ports {}
foreach clock $clocks {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Worst slack of the paths that start or end at a port; INF where none is timed
proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return INF
  }
  return [format %.4f $value]
}

# Worst slack of the paths that start or end at a port, and whether a max or min delay bounds it
proc port_slack {object side} {
  set end [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
  set worst INF
  set bound check
  foreach path [find_timing_paths $end $object -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
      set bound [expr {[$path is_path_delay] ? "delay" : "check"}]
    }
  }
  return [list [slack_text $worst] $bound]
}

# Write the worst setup and hold slack of every port but the clocks
set output [open $report_file.tmp w]
puts $output "# port direction setup hold (ns) and what bounds each (check or delay), $kind at $corner"
set timed 0
foreach port [lsort -dictionary [lmap object [get_ports *] {get_full_name $object}]] {
  if {$port in $clock_ports} {
    continue
  }
  set object [get_ports $port]
  lassign [port_slack $object max] setup setup_bound
  lassign [port_slack $object min] hold hold_bound
  if {$setup ne "INF" || $hold ne "INF"} {
    incr timed
  }
  puts $output "$port [get_property $object direction] $setup $hold $setup_bound $hold_bound"
}
close $output
file rename -force $report_file.tmp $report_file
if {$timed == 0} {
  fail "no port has a timed path"
}
puts "port-slacks: $kind $corner: wrote $report_file, $timed ports timed, worst setup [slack_text [worst_slack -max]], hold [slack_text [worst_slack -min]]"
