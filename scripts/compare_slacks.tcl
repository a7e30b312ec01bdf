# Boundary slacks of a timing view against the routed block

# A port whose worst block path is bounded by a max or min delay is reported and not compared:
# such a bound ignores clock latency, while the view's arc counts from the clock pin.
# A view may read a slack tighter than the block's by more than the tolerance, up to the
# pessimism bound: the model merges a port's paths to registers of different clock latency into
# one arc, so it can lose up to the tree's skew. A looser slack is held to the tolerance.

lassign $argv block_file view_file tolerance pessimism label
if {$label eq ""} {
  puts "check-views: usage: tclsh compare_slacks.tcl BLOCK.txt VIEW.txt TOLERANCE_NS PESSIMISM_NS LABEL"
  exit 2
}

proc fail {message} {
  global label
  puts "check-views: $label: FAIL, $message"
  exit 1
}

proc read_table {file} {
  if {![file isfile $file]} {
    fail "$file does not exist"
  }
  set input [open $file]
  set table {}
  set number 0
  foreach line [split [read $input] "\n"] {
    incr number
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields port direction setup hold setup_bound hold_bound
    if {[llength $fields] != 6 || $direction ni {input output inout}
        || $setup_bound ni {check delay} || $hold_bound ni {check delay}} {
      fail "$file line $number is not a port entry: $line"
    }
    foreach value [list $setup $hold] {
      if {$value ne "INF" && ![string is double -strict $value]} {
        fail "$file line $number has no slack: $line"
      }
    }
    dict set table $port [list $setup $hold $setup_bound $hold_bound]
  }
  close $input
  if {![dict size $table]} {
    fail "$file lists no port"
  }
  return $table
}

set block [read_table $block_file]
set view [read_table $view_file]
if {[lsort [dict keys $block]] ne [lsort [dict keys $view]]} {
  fail "the block and the view have different ports"
}

# Compare each port's setup and hold slack
set compared 0
set worst_port {}
set failed 0
set worst [dict create setup 0.0 hold 0.0]
dict for {port entry} $block {
  foreach side {setup hold} index {0 1} {
    set block_slack [lindex $entry $index]
    set view_slack [lindex [dict get $view $port] $index]
    if {[lindex $entry [expr {$index + 2}]] eq "delay"} {
      puts "check-views: $label: $port $side not compared, bounded in the block by a max or min delay: block $block_slack, view $view_slack"
      continue
    }
    if {$block_slack eq "INF" && $view_slack eq "INF"} {
      continue
    }
    if {$block_slack eq "INF" || $view_slack eq "INF"} {
      puts "check-views: $label: $port $side is timed on one side only: block $block_slack, view $view_slack"
      incr compared
      incr failed
      continue
    }
    set difference [expr {$view_slack - $block_slack}]
    incr compared
    if {abs($difference) > abs([dict get $worst $side])} {
      dict set worst $side $difference
      dict set worst_port $side $port
    }
    if {$difference > $tolerance || $difference < -$pessimism} {
      if {$failed < 20} {
        puts [format "check-views: %s: %s %s differs by %+.3f ns: block %s, view %s" $label $port $side $difference $block_slack $view_slack]
      }
      incr failed
    }
  }
}
if {$compared == 0} {
  fail "no slack to compare"
}
foreach side {setup hold} {
  if {[dict exists $worst_port $side]} {
    puts [format "check-views: %s: largest %s difference %+.4f ns at %s" $label $side [dict get $worst $side] [dict get $worst_port $side]]
  }
}
if {$failed} {
  fail "$failed of $compared port slacks differ from the block's by more than $tolerance ns looser or $pessimism ns tighter"
}
puts "check-views: $label: pass, $compared port slacks within $tolerance ns looser and $pessimism ns tighter than the block's"
