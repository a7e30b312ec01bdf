# Notch check

source [file join [file dirname [info script]] .. flow settings.tcl]

# Stop on a missing input
set inputs [list $::env(DEF_FILE)]
if {[info exists ::env(LEF_FILE)] && $::env(LEF_FILE) ne ""} {
  lappend inputs $::env(LEF_FILE)
}
foreach input $inputs {
  if {![file exists $input]} {
    puts "notch-check: FAIL  $input does not exist"
    exit 1
  }
}
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_dir/lef/$delay_master.lef
read_lef $sram_dir/lef/$coef_master.lef
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set failures 0

proc check {ok message} {
  global failures
  if {$ok} {
    puts "notch-check: pass  $message"
  } else {
    puts "notch-check: FAIL  $message"
    incr failures
  }
}

# True where a box has area in common with the notch
proc in_notch {x0 y0 x1 y1} {
  global notch
  lassign $notch nx0 ny0 nx1 ny1
  return [expr {$x0 < $nx1 && $nx0 < $x1 && $y0 < $ny1 && $ny0 < $y1}]
}

# Name and box of the first few offenders, for the report
proc offenders {list} {
  set shown [lrange $list 0 4]
  if {[llength $list] > 5} {
    lappend shown "and [expr {[llength $list] - 5}] more"
  }
  return [join $shown ", "]
}

# Expected outline: the bounding box of the DEF less the frozen notch at the corner that the
# settings give
set dbu_per_um [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign $notch_frozen notch_width notch_height
set notch_x [expr {round($notch_width * $dbu_per_um)}]
if {$notch_corner eq "southwest"} {
  set notch_y [expr {round($notch_height * $dbu_per_um)}]
  set notch [list [$die xMin] [$die yMin] $notch_x $notch_y]
  set expected [list [list $notch_x 0] [list $notch_x $notch_y] [list 0 $notch_y] [list 0 [$die yMax]] \
    [list [$die xMax] [$die yMax]] [list [$die xMax] 0]]
} else {
  set notch_y [expr {[$die yMax] - round($notch_height * $dbu_per_um)}]
  set notch [list [$die xMin] $notch_y $notch_x [$die yMax]]
  set expected [list [list 0 0] [list 0 $notch_y] [list $notch_x $notch_y] [list $notch_x [$die yMax]] \
    [list [$die xMax] [$die yMax]] [list [$die xMax] 0]]
}
puts [format "notch-check: %s, bounding box %.2f x %.2f um, notch %.2f x %.2f um at the %s" $::env(DEF_FILE) \
  [expr {[$die dx] / double($dbu_per_um)}] [expr {[$die dy] / double($dbu_per_um)}] $notch_width $notch_height $notch_corner]
check [expr {[$die dy] == round($die_side * $dbu_per_um) && [$die xMin] == 0 && [$die yMin] == 0}] \
  "bounding box is $die_side um high from the origin"

# Read the DIEAREA statement, which holds the outline's corners
set outline {}
set source [open $::env(DEF_FILE)]
while {[gets $source line] >= 0} {
  if {[regexp {^DIEAREA (.*);} $line found points]} {
    foreach {match x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $points] {
      lappend outline [list $x $y]
    }
    break
  }
}
close $source
check [expr {[lsort $outline] eq [lsort $expected]}] "DIEAREA is the L: $outline"

# Look for cells, rows and pins in the notch
set found {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend found [$inst getName]
  }
}
check [expr {[llength $found] == 0}] "[llength $found] cells in the notch [offenders $found]"
set found {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend found [$row getName]
  }
}
check [expr {[llength $found] == 0}] "[llength $found] rows in the notch [offenders $found]"
set found {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend found [$bterm getName]
      }
    }
  }
}
check [expr {[llength $found] == 0}] "[llength $found] pin shapes in the notch [offenders $found]"

# Look for blockages and obstructions in the notch. They are read from the DEF's own BLOCKAGES
# section, since the reader adds obstructions of its own over the area outside a polygonal die.
set found {}
set blockages 0
set section 0
set source [open $::env(DEF_FILE)]
while {[gets $source line] >= 0} {
  if {[regexp {^BLOCKAGES } $line]} {
    set section 1
    continue
  }
  if {!$section} {
    continue
  }
  if {[regexp {^END BLOCKAGES} $line]} {
    set section 0
    break
  }
  set kind [expr {[regexp {LAYER (\S+)} $line match layer] ? "$layer obstruction" : "placement blockage"}]
  set points {}
  foreach {match x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line] {
    lappend points $x $y
  }
  if {![regexp {^\s*- (LAYER|PLACEMENT)} $line] || [llength $points] < 4 || ![regexp {(RECT|POLYGON)} $line]} {
    lappend found "unread line '$line'"
    continue
  }
  incr blockages
  set xs [lmap {x y} $points {set x}]
  set ys [lmap {x y} $points {set y}]
  if {[in_notch [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]} {
    lappend found $kind
  }
}
close $source
check [expr {[llength $found] == 0}] "$blockages blockages read, [llength $found] in the notch or unread [offenders $found]"

# Look for signal and supply wiring in the notch, vias included
set found {}
set shapes 0
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        incr shapes
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[in_notch [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          lappend found [$net getName]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      incr shapes
      if {[in_notch [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
        lappend found [$net getName]
      }
    }
  }
}
set found [lsort -unique $found]
check [expr {[llength $found] == 0}] "$shapes wire and via shapes read, [llength $found] nets with wiring in the notch [offenders $found]"

# Read the abstract's footprint, obstructions and pin shapes.
# Every statement inside the macro must be one that the check knows, so that nothing is passed unread.
if {[info exists ::env(LEF_FILE)] && $::env(LEF_FILE) ne ""} {
  set source [open $::env(LEF_FILE)]
  set text [read $source]
  close $source
  regsub -all -line {#.*$} $text {} text
  set tokens [regexp -all -inline {\S+} [string map {; " ; "} $text]]
  set footprint {}
  set boxes {}
  set unknown {}
  set macro_found 0
  set size {}
  set layer {}
  set section top
  set index 0
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    set end [lsearch -start $index -exact $tokens {;}]
    set statement [lrange $tokens $index [expr {$end - 1}]]
    switch -- $section {
      top {
        if {$token eq "MACRO" && [lindex $tokens [expr {$index + 1}]] eq $design} {
          set macro_found 1
          set section macro
          incr index 2
          continue
        }
        if {$token eq "MACRO"} {
          lappend unknown "macro [lindex $tokens [expr {$index + 1}]]"
        }
        incr index
        continue
      }
      macro {
        switch -- $token {
          PIN {
            set pin [lindex $tokens [expr {$index + 1}]]
            set section pin
            incr index 2
            continue
          }
          OBS {
            set section obs
            incr index
            continue
          }
          END {
            set section top
            incr index 2
            continue
          }
          SIZE {
            set size [list [lindex $statement 1] [lindex $statement 3]]
          }
          CLASS - FOREIGN - ORIGIN - SYMMETRY - SITE - PROPERTY {}
          default {
            lappend unknown $statement
          }
        }
      }
      pin {
        switch -glob -- $token {
          PORT {
            set section port
            incr index
            continue
          }
          END {
            set section macro
            incr index 2
            continue
          }
          DIRECTION - USE - SHAPE - ANTENNA* - MUSTJOIN - TAPERRULE - NETEXPR - SUPPLYSENSITIVITY - GROUNDSENSITIVITY {}
          default {
            lappend unknown $statement
          }
        }
      }
      port - obs {
        switch -- $token {
          END {
            set section [expr {$section eq "port" ? "pin" : "macro"}]
            incr index
            continue
          }
          LAYER {
            set layer [lindex $statement 1]
          }
          RECT {
            set corners [lrange $statement 1 end]
            if {[lindex $corners 0] eq "MASK"} {
              set corners [lrange $corners 2 end]
            }
            if {$layer eq "OVERLAP"} {
              lappend footprint $corners
            } else {
              lappend boxes [list $section $layer $corners]
            }
          }
          POLYGON {
            set xs {}
            set ys {}
            foreach {x y} [lrange $statement 1 end] {
              lappend xs $x
              lappend ys $y
            }
            set corners [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
            lappend boxes [list $section $layer $corners]
          }
          CLASS {}
          default {
            lappend unknown $statement
          }
        }
      }
    }
    set index [expr {$end + 1}]
  }
  puts "notch-check: $::env(LEF_FILE), [llength $boxes] obstruction and pin shapes, [llength $footprint] footprint rectangles"
  check $macro_found "abstract holds macro $design"
  check [expr {[llength $unknown] == 0}] "[llength $unknown] statements of the abstract not understood [offenders $unknown]"

  # Compare the abstract with the DEF in microns
  set scale [expr {1.0 / $dbu_per_um}]
  set width [expr {[$die dx] * $scale}]
  set height [expr {[$die dy] * $scale}]
  check [expr {[llength $size] == 2 && abs([lindex $size 0] - $width) < 0.001 && abs([lindex $size 1] - $height) < 0.001}] \
    "abstract SIZE $size equals the bounding box"
  if {$notch_corner eq "southwest"} {
    set notch [list 0 0 [expr {$notch_x * $scale}] [expr {$notch_y * $scale}]]
  } else {
    set notch [list 0 [expr {$notch_y * $scale}] [expr {$notch_x * $scale}] $height]
  }
  set found {}
  foreach item $boxes {
    lassign $item kind layer corners
    if {[in_notch {*}$corners]} {
      lappend found "$kind $layer $corners"
    }
  }
  check [expr {[llength $found] == 0}] "[llength $found] obstruction and pin shapes of the abstract in the notch [offenders $found]"

  # The footprint must cover the L exactly: inside the box, out of the notch, no overlaps, full area
  set area 0.0
  set outside {}
  foreach corners $footprint {
    lassign $corners x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    if {$x0 < 0 || $y0 < 0 || $x1 > $width + 0.0005 || $y1 > $height + 0.0005 || [in_notch {*}$corners]} {
      lappend outside $corners
    }
  }
  set overlapping 0
  foreach first $footprint {
    foreach second $footprint {
      if {$first ne $second} {
        lassign $first ax0 ay0 ax1 ay1
        lassign $second bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
          incr overlapping
        }
      }
    }
  }
  set l_area [expr {$width * $height - $notch_width * $notch_height}]
  check [expr {[llength $footprint] > 0 && [llength $outside] == 0 && $overlapping == 0 && abs($area - $l_area) < 0.01}] \
    [format "footprint of %d rectangles covers %.0f um2 of the L's %.0f um2, %d outside it, %d overlapping" \
      [llength $footprint] $area $l_area [llength $outside] [expr {$overlapping / 2}]]
}

puts "notch-check: $failures failed"
if {$failures > 0} {
  exit 1
}
