# Standalone SDC of one mode at one corner

# The project's SDC counts its port budgets from the clocks' mean arrival at the registers, which
# the sign-off helper finds on the routed block. The chip team has no helper, so this script times
# the routed block at one corner, reads the clock arrivals that the helper chose, and writes the
# SDC again with those arrivals as numbers and the common file inlined.

set corner $::env(CORNER)
set mode $::env(MODE)
set sdc_file $::env(SDC_FILE)
set output_file $::env(OUTPUT_FILE)
set source_note $::env(SOURCE_NOTE)

proc fail {message} {
  global mode corner
  puts "handoff-sdc: $mode $corner: FAIL, $message"
  exit 1
}

foreach file [concat $::env(LIB_FILES) [list $::env(NETLIST) $::env(SPEF_FILE) $sdc_file]] {
  if {![file isfile $file]} {
    fail "$file does not exist"
  }
}

# Load the routed block at this corner
puts "handoff-sdc: $mode $corner: reading $::env(NETLIST) and $::env(SPEF_FILE)"
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF_FILE)

# Read the project's SDC with the tree built, as sign-off does
set ::clock_tree_built 1
read_sdc $sdc_file
if {[info commands at_mean_arrival] eq ""} {
  fail "$sdc_file did not load the clock arrival helper"
}

# Read the SDC and the files that it sources, one line a list element
proc sdc_lines {file} {
  set input [open $file]
  set lines [split [string trimright [read $input] "\n"] "\n"]
  close $input
  return $lines
}

# Clock arrival of one budget variable: the helper's reference register, early and late
proc arrival_of {clock} {
  set words [at_mean_arrival $clock]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    fail "$clock has no built tree, so its budgets have no reference"
  }
  set pin [lindex $words [expr {$index + 1}]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no arrival of $clock at [get_full_name $pin]"
  }
  return [list [get_full_name $pin] $early $late [mean_clock_arrival $clock]]
}

# Length of the block that starts at a line, up to the line that closes its braces
proc block_end {lines first} {
  set text ""
  for {set index $first} {$index < [llength $lines]} {incr index} {
    append text [lindex $lines $index] "\n"
    if {[info complete $text]} {
      return $index
    }
  }
  fail "unbalanced braces from line [expr {$first + 1}]"
}

# Rewrite the lines of one file, inlining the files that it sources
proc rewrite {file} {
  global arrivals corner
  set lines [sdc_lines $file]
  set result {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]

    # Drop the title line of an inlined file
    if {$index == 0 && $file ne $::sdc_file && [string match "#*" $line]} {
      continue
    }

    # Inline a file beside this one
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
      lappend result {*}[rewrite [file join [file dirname $file] $name]]
      continue
    }

    # Propagate the clocks in place of the helper, which does so once the tree is built
    if {[regexp {^(\s*)source\s+\S*signoff\S*\s*$} $line -> indent]} {
      lappend result "${indent}# The arrivals below are the routed tree's, so the clocks are propagated" \
        "${indent}set_propagated_clock \[all_clocks\]"
      continue
    }

    # Keep the constraints that apply outside the layout flow, and drop the flow's own
    if {[regexp {^\s*if\s+\{.*svc_scan_free.*\}\s*\{\s*$} $line]} {
      set last [block_end $lines $index]
      if {[regexp {^\s*if\s+\{!\[info exists ::svc_scan_free\] \|\| !\$::svc_scan_free\}} $line]} {
        foreach inner [lrange $lines [expr {$index + 1}] [expr {$last - 1}]] {
          regsub {^    } $inner {} inner
          regsub {\s+The layout flow.*$} $inner {} inner
          if {![string match "*svc_scan_free*" $inner]} {
            lappend result $inner
          }
        }
      } elseif {[string match "# *layout flow*" [lindex $result end]]} {
        set result [lrange $result 0 end-1]
      }
      set index $last
      continue
    }

    # Write each budget's reference as numbers
    if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent name clock]} {
      lassign [arrival_of $clock] pin early late mean
      dict set arrivals $name [list $clock $early $late]
      lappend result \
        [format "%s# %s reaches its registers at %.3f ns on average at %s. Budgets count from" $indent $clock $mean $corner] \
        [format "%s# %s, the register nearest that mean: %.3f ns early, %.3f ns late." $indent $pin $early $late] \
        "${indent}set $name {-clock $clock}" \
        [format "%sset %s_early %.4f" $indent $name $early] \
        [format "%sset %s_late %.4f" $indent $name $late]
      continue
    }

    # Add the reference's arrival to every budget that counts from it
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+([-0-9.]+)\s+(.*)$} $line -> indent command name side budget rest]} {
      if {![dict exists $arrivals $name]} {
        fail "$file line [expr {$index + 1}] counts from \$$name, which is no clock reference"
      }
      set arrival [expr {$side eq "max" ? "late" : "early"}]
      set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
      lappend result "$indent$command {*}\$$name -$side \[expr {$budget $sign \$${name}_$arrival}\] $rest"
      continue
    }

    lappend result $line
  }
  return $result
}

set arrivals {}
set lines [rewrite $sdc_file]

# Refuse anything that still needs the helper or the flow
foreach line $lines {
  if {[regexp {at_mean_arrival|mean_clock_arrival|signoff|svc_scan_free|\msource\M} $line] && ![string match "#*" [string trim $line]]} {
    fail "the standalone SDC would still hold: $line"
  }
  if {[regexp {\{\*\}\$(\w+)} $line -> name] && ![dict exists $arrivals $name]} {
    fail "the standalone SDC would still hold: $line"
  }
}
if {![dict size $arrivals]} {
  fail "$sdc_file sets no budget against a clock arrival"
}

# Write the title, the note on its making, and the rewritten constraints
set title [lindex $lines 0]
set output [open $output_file.tmp w]
puts $output "$title at $corner, standalone"
puts $output "# Generated by scripts/handoff_sdc.tcl from [file tail $sdc_file] and the files it sources, with the"
puts $output "# clock arrivals of $source_note at $corner."
puts $output "# Regenerate it with make handoff rather than edit it."
set blank 0
foreach line [lrange $lines 1 end] {
  if {[string trim $line] eq ""} {
    incr blank
  } else {
    set blank 0
  }
  if {$blank < 2} {
    puts $output $line
  }
}
close $output
file rename -force $output_file.tmp $output_file
dict for {name reference} $arrivals {
  lassign $reference clock early late
  puts [format "handoff-sdc: %s %s: %s from %s, %.3f ns early, %.3f ns late" $mode $corner $name $clock $early $late]
}
puts "handoff-sdc: $mode $corner: wrote $output_file"
