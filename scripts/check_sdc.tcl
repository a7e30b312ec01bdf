# Standalone reading of a hand-off SDC

# The SDC is read on the block's netlist in a timer session that may source no file, so that
# anything it still needs from the sign-off helper or the project stops the check.

set label $::env(LABEL)
set sdc_file $::env(SDC_FILE)

proc fail {message} {
  global label
  puts "check-sdc: $label: FAIL, $message"
  exit 1
}

foreach file [concat $::env(LIB_FILES) [list $::env(NETLIST) $sdc_file]] {
  if {![file isfile $file]} {
    fail "$file does not exist"
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# Refuse every source from here on
rename source builtin_source
proc source {args} {
  error "the SDC sources [lindex $args end]"
}

# Read the SDC, taking its messages
sta::redirect_string_begin
set status [catch {read_sdc $sdc_file} error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status} {
  fail "reading $sdc_file stopped: $error"
}
foreach line [split $messages "\n"] {
  if {[regexp {^(Warning|Error)} $line]} {
    fail "reading $sdc_file gave: $line"
  }
}
if {[llength [info commands at_mean_arrival]] || [llength [info commands mean_clock_arrival]]} {
  fail "the clock arrival helper is loaded"
}

# Report what the SDC made
set clocks [lsort [lmap clock [get_clocks *] {get_name $clock}]]
if {![llength $clocks]} {
  fail "$sdc_file makes no clock"
}
if {[info exists ::env(CLOCKS)] && $clocks ne [lsort $::env(CLOCKS)]} {
  fail "$sdc_file makes the clocks $clocks, not $::env(CLOCKS)"
}
puts "check-sdc: $label: pass, read without the helper, clocks $clocks"
