# Operating conditions of a timing view

# The router's timing model takes its nominal conditions from whichever library it read first,
# so every view said 25 C and 1.8 V. This script writes the corner's own process, voltage and
# temperature, taken from the kit's cell library of that corner, into the view.

lassign $argv model kit_lib corner target
if {$target eq ""} {
  puts "liberty-corner: usage: tclsh liberty_corner.tcl MODEL.lib KIT.lib CORNER TARGET.lib"
  exit 2
}

proc fail {message} {
  puts "liberty-corner: FAIL, $message"
  exit 1
}

foreach file [list $model $kit_lib] {
  if {![file isfile $file]} {
    fail "$file does not exist"
  }
}

# Read the corner's conditions from the kit's library head
set input [open $kit_lib]
set head [read $input 20000]
close $input
if {![regexp "operating_conditions\\s*\\(\\s*\"?$corner\"?\\s*\\)\\s*\\{(\[^\}\]*)\\}" $head -> group]} {
  fail "$kit_lib has no operating conditions named $corner"
}
foreach key {process voltage temperature} {
  if {![regexp "\\m$key\\s*:\\s*(\[-0-9.eE+\]+)\\s*;" $group -> value]} {
    fail "the $corner conditions of $kit_lib give no $key"
  }
  set condition($key) [expr {double($value)}]
}
puts [format "liberty-corner: %s: process %g, %g V, %g C" $corner $condition(process) $condition(voltage) $condition(temperature)]

set input [open $model]
set text [read $input]
close $input
set library svc_$corner

# Replace one line of the library head, which must occur exactly once
proc replace {pattern replacement} {
  upvar text text
  set count [regsub -all -line $pattern $text $replacement text]
  if {$count != 1} {
    fail "expected one line matching '$pattern' in the model, found $count"
  }
}

# Name the library after its corner
replace {^library\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} "library ($library) \{"

# Write the corner's nominal conditions and supply voltage
replace {^(\s*)nom_process\s*:.*$} [format {\1nom_process : %.2f;} $condition(process)]
replace {^(\s*)nom_temperature\s*:.*$} [format {\1nom_temperature : %.1f;} $condition(temperature)]
replace {^(\s*)nom_voltage\s*:.*$} [format {\1nom_voltage : %.2f;} $condition(voltage)]
replace {^(\s*)voltage_map\s*\(\s*"?VDD"?\s*,.*$} [format {\1voltage_map("VDD", %.2f);} $condition(voltage)]

# Add the operating conditions group and make it the default
set group [format {\1operating_conditions ("%s") {
\1  process : %.2f;
\1  voltage : %.2f;
\1  temperature : %.1f;
\1  tree_type : "balanced_tree";
\1}
\1default_operating_conditions : "%s";} \
  $corner $condition(process) $condition(voltage) $condition(temperature) $corner]
replace {^(\s*)(nom_voltage\s*:.*)$} "\\1\\2\n\n$group"

# Say what edited the file, after the router's own first line
set note "/* Operating conditions $corner written in by scripts/liberty_corner.tcl from [file tail $kit_lib] */"
if {[regexp {^/\*[^\n]*\*/\n} $text first]} {
  set text "$first$note\n[string range $text [string length $first] end]"
} else {
  set text "$note\n$text"
}

file mkdir [file dirname $target]
set output [open $target.tmp w]
puts -nonewline $output $text
close $output
file rename -force $target.tmp $target
puts "liberty-corner: $corner: wrote $target as library $library"
