# Move one pin of a DEF, or swap the places of two
# usage: tclsh tests/move_pin.tcl IN.def OUT.def PIN X_UM Y_UM
#        tclsh tests/move_pin.tcl IN.def OUT.def PIN OTHER_PIN

set in_file [lindex $argv 0]
set out_file [lindex $argv 1]
set pins [lrange $argv 2 end]
set units 1000
set source [open $in_file]
set lines [split [read $source] "\n"]
close $source

# Find the placement line of each named pin in the PINS section
proc placement_line {lines name} {
  set current {}
  set in_pins 0
  set index 0
  foreach line $lines {
    if {[regexp {^PINS \d+} $line]} {
      set in_pins 1
    } elseif {[regexp {^END PINS} $line]} {
      set in_pins 0
    } elseif {$in_pins && [regexp {^\s*- (\S+) } $line found pin]} {
      set current $pin
    } elseif {$in_pins && $current eq $name && [regexp {\+ (FIXED|PLACED) \( -?\d+ -?\d+ \)} $line]} {
      return $index
    }
    incr index
  }
  return -1
}
foreach line $lines {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line found value]} {
    set units $value
  }
}
set first [placement_line $lines [lindex $pins 0]]
if {$first < 0} {
  puts "move_pin: no placed pin [lindex $pins 0] in $in_file"
  exit 1
}

# Move the pin to a point, or swap the points of two pins
if {[llength $pins] == 3} {
  lassign $pins name x y
  set point [format "( %d %d )" [expr {round($x * $units)}] [expr {round($y * $units)}]]
  lset lines $first [regsub {\( -?\d+ -?\d+ \)} [lindex $lines $first] $point]
  puts "move_pin: $name moved to ($x, $y) um"
} elseif {[llength $pins] == 2} {
  set second [placement_line $lines [lindex $pins 1]]
  if {$second < 0} {
    puts "move_pin: no placed pin [lindex $pins 1] in $in_file"
    exit 1
  }
  regexp {\( -?\d+ -?\d+ \)} [lindex $lines $first] first_point
  regexp {\( -?\d+ -?\d+ \)} [lindex $lines $second] second_point
  lset lines $first [regsub {\( -?\d+ -?\d+ \)} [lindex $lines $first] $second_point]
  lset lines $second [regsub {\( -?\d+ -?\d+ \)} [lindex $lines $second] $first_point]
  puts "move_pin: [lindex $pins 0] and [lindex $pins 1] swapped"
} else {
  puts "move_pin: give a pin and a point, or two pins"
  exit 1
}
set target [open $out_file w]
puts -nonewline $target [join $lines "\n"]
close $target
