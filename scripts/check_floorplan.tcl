# Floorplan and scan check

source [file join [file dirname [info script]] .. flow settings.tcl]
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
    puts "check: pass  $message"
  } else {
    puts "check: FAIL  $message"
    incr failures
  }
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Outline: an L, the square less the notch at the corner that the settings give. The reduced
# revision (OUTLINE=reduced) gives up a strip along the east edge, so its die is narrower than the
# square by the strip's width.
set reduced [expr {[info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "reduced"}]
set die [$block getDieArea]
set side [um [$die dy]]
set width [um [$die dx]]
set outline {}
set source [open $::env(DEF_FILE)]
while {[gets $source line] >= 0} {
  if {[regexp {^DIEAREA (.*);} $line found points]} {
    set outline [regexp -all -inline {\(\s*-?\d+\s+-?\d+\s*\)} $points]
    set outline [lmap point $outline {string trim $point "( )"}]
    set outline [lmap point $outline {regexp -all -inline {\S+} $point}]
    break
  }
}
close $source
set inner_corner {}
if {[llength $outline] == 6} {
  foreach point $outline {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      set inner_corner $point
    }
  }
}
set l_shape 0
if {$inner_corner ne ""} {
  lassign $inner_corner corner_x corner_y
  if {$notch_corner eq "southwest"} {
    set expected [list [list $corner_x 0] [list $corner_x $corner_y] [list 0 $corner_y] [list 0 [$die yMax]] \
      [list [$die xMax] [$die yMax]] [list [$die xMax] 0]]
  } else {
    set expected [list [list 0 0] [list 0 $corner_y] [list $corner_x $corner_y] [list $corner_x [$die yMax]] \
      [list [$die xMax] [$die yMax]] [list [$die xMax] 0]]
  }
  set l_shape [expr {[lsort $outline] eq [lsort $expected]}]
}
check $l_shape [format "die is an L with the notch at the %s, outline %s" $notch_corner $outline]
if {!$l_shape} {
  exit 1
}
if {$reduced} {
  check [expr {[$die dx] < [$die dy]}] [format "die is a square of %.2f um less an east strip, %.2f um wide" $side $width]
} else {
  check [expr {[$die dx] == [$die dy]}] [format "die is a square of %.2f um" $side]
}
set notch_x [um $corner_x]
set notch_y [um $corner_y]
if {$notch_corner eq "southwest"} {
  set notch [odb::new_Rect 0 0 [expr {$corner_x + round($core_margin_x * 1000)}] [expr {$corner_y + round($core_margin_y * 1000)}]]
  set notch_depth $notch_y
} else {
  set notch [odb::new_Rect 0 [expr {$corner_y - round($core_margin_y * 1000)}] [expr {$corner_x + round($core_margin_x * 1000)}] [$die yMax]]
  set notch_depth [expr {$side - $notch_y}]
}
set rows_in_notch 0
set core_box {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[overlaps [corners $box] [corners $notch]]} {
    incr rows_in_notch
  }
  if {$core_box eq ""} {
    set core_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $core_box x0 y0 x1 y1
    set core_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
check [expr {$rows_in_notch == 0}] [format "notch %.2f x %.2f um holds no rows" $notch_x $notch_depth]
# Macros by name, with their sides and keep-outs
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set macro_area 0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
check [expr {[llength $macros] == 6}] "[llength $macros] macros"
proc pin_side {inst pin} {
  set box [$inst getBBox]
  set pin_box [[$inst findITerm $pin] getBBox]
  set distances [list [expr {[$pin_box xMin] - [$box xMin]}] west [expr {[$box xMax] - [$pin_box xMax]}] east \
    [expr {[$pin_box yMin] - [$box yMin]}] south [expr {[$box yMax] - [$pin_box yMax]}] north]
  return [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
}
proc macro_named {master_name pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  return {}
}
# Port 0's control faces the passage: north of a row along the south edge or the notch's edge,
# south of a row along the north edge
set control_side [expr {$delay_row eq "north" ? "south" : "north"}]
set delays {}
foreach index {0 1 2 3} facing {east west east west} {
  set inst [macro_named $delay_master "*delay$index*"]
  if {$inst eq ""} {
    check 0 "delay macro $index is present"
    continue
  }
  lappend delays $inst
  set box [$inst getBBox]
  check [expr {[$box getDY] > [$box getDX] && [pin_side $inst csb0] eq $control_side && [pin_side $inst {din0[0]}] eq $facing}] \
    "delay macro $index upright, port-0 control $control_side, port-0 data $facing ([$inst getOrient])"
}
# The coefficient macros' port-0 data faces the passage
set coef_data_side [expr {$notch_corner eq "southwest" ? "north" : "south"}]
foreach name {coef_lo coef_hi} {
  set inst [macro_named $coef_master "*$name*"]
  if {$inst eq ""} {
    check 0 "$name macro is present"
    continue
  }
  set box [$inst getBBox]
  check [expr {[$box getDX] > [$box getDY] && [pin_side $inst {din0[0]}] eq $coef_data_side && [pin_side $inst csb0] eq "east"}] \
    "$name macro flat, port-0 data $coef_data_side, control east ([$inst getOrient])"
  set coef_box($name) $box
}
if {[llength $delays] == 4} {
  set boxes [lmap inst $delays {$inst getBBox}]
  set channels [list [um [expr {[[lindex $boxes 1] xMin] - [[lindex $boxes 0] xMax]}]] \
    [um [expr {[[lindex $boxes 3] xMin] - [[lindex $boxes 2] xMax]}]]]
  set gap [um [expr {[[lindex $boxes 2] xMin] - [[lindex $boxes 1] xMax]}]]
  set gap_west [um [[lindex $boxes 1] xMax]]
  set gap_east [um [[lindex $boxes 2] xMin]]
  set rows_level [expr {[llength [lsort -unique [lmap box $boxes {$box yMin}]]] == 1}]
  switch $delay_row {
    north { set lift [expr {[um [lindex $core_box 3]] - [um [[lindex $boxes 0] yMax]]}]; set lift_edge "below the core's north edge" }
    notch { set lift [expr {[um [[lindex $boxes 0] yMin]] - $notch_y}]; set lift_edge "above the notch" }
    default { set lift [expr {[um [[lindex $boxes 0] yMin]] - [um [lindex $core_box 1]]}]; set lift_edge "above the core" }
  }
  check [expr {$rows_level && [tcl::mathfunc::min {*}$channels] >= $channel_min && $gap >= 2 * $halo - 0.5}] \
    [format "delay row level, %.1f um %s, channels %.2f and %.2f um, pair gap %.2f um" $lift $lift_edge {*}$channels $gap]
  set tie_count 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$delay_row eq "north"} {
      set beside [expr {[$box yMin] >= [[lindex $boxes 0] yMax]}]
    } else {
      set beside [expr {[$box yMax] <= [[lindex $boxes 0] yMin]}]
    }
    if {$beside && [$box xMin] <= [[lindex $boxes 0] xMin] && [$box xMax] >= [[lindex $boxes 3] xMax]} {
      incr tie_count
    }
  }
  set tie_side [expr {$delay_row eq "north" ? "over" : "under"}]
  check [expr {$tie_count >= $tie_rows}] "$tie_count tie rows run $tie_side the whole delay row"
}
if {[info exists coef_box(coef_lo)] && [info exists coef_box(coef_hi)]} {
  set upper coef_hi
  set lower coef_lo
  if {$notch_corner eq "southwest"} {
    lassign [list $lower $upper] upper lower
  }
  set stacked [expr {[$coef_box($upper) yMin] > [$coef_box($lower) yMax] && abs([um [$coef_box(coef_lo) xMin]] - $notch_x - $halo) < 1}]
  set channel [um [expr {[$coef_box($upper) yMin] - [$coef_box($lower) yMax]}]]
  check [expr {$stacked && abs($channel - $coef_channel) < 1}] [format "coefficient macros stacked against the notch, channel %.2f um" $channel]
}
foreach inst $macros {
  set box [$inst getBBox]
  set halo_box [$inst getHalo]
  set halo_ok [expr {$halo_box ne "NULL" && min([$halo_box xMin], [$halo_box yMin], [$halo_box xMax], [$halo_box yMax]) >= [expr {round($halo * 1000)}]}]
  set east [expr {$side - [um [$box xMax]]}]
  check [expr {$halo_ok && $east >= $east_keepout && ![overlaps [corners $box] [corners $notch]]}] [format "%s halo %s, %.1f um from the east edge" \
    [$inst getName] [expr {$halo_ok ? "ok" : "short"}] $east]
}

# Cells outside the macro halos, and utilization over the free area of the L core
# Spare cells (named spare_*) are counted apart from the function's cells.
set cells 0
set spare_area 0
set spares {}
set intruders 0
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set grow [expr {round($halo * 1000) - 5}]
  lappend keepouts [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout [concat $keepouts [list [corners $notch]]] {
    if {[overlaps [corners $box] $keepout]} {
      incr intruders
    }
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {__(tap|fill|decap)} [$master getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + [um [$box getDX]] * [um [$box getDY]]}]
    lappend spares $inst
    continue
  }
  set cells [expr {$cells + [um [$box getDX]] * [um [$box getDY]]}]
}
check [expr {$intruders == 0}] "$intruders cells inside a macro halo or the notch"
lassign $core_box x0 y0 x1 y1
if {$notch_corner eq "southwest"} {
  set notch_core_top [expr {$y0 + int(ceil(double([$notch yMax] - $y0) / 2720)) * 2720}]
  set core_l [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]] - [um [expr {[$notch xMax] - $x0}]] * [um [expr {$notch_core_top - $y0}]]}]
} else {
  set core_l [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]] - [um [expr {[$notch xMax] - $x0}]] * [um [expr {$y1 - [$notch yMin]}]]}]
}
set free [expr {$core_l - $macro_area}]
# The reduced revision keeps the base's cells in the free area less the strip, so its aim is the
# base's over the share that remains.
set core_height [um [expr {$y1 - $y0}]]
set aim $utilization
if {$reduced} {
  set aim [expr {$utilization / (1.0 - $strip_share)}]
}
# The outline leaves room for the tree and repair buffers, so a placed design lies between the aim
# less that allowance and the aim itself.
set placed_share [expr {$cells / $free}]
set low [expr {$aim / (1.0 + $growth) - 0.01}]
set high_share [expr {$aim + 0.01}]
check [expr {$placed_share >= $low && $placed_share <= $high_share}] [format "utilization %.1f%% of %.0f um2 free, within %.1f%% to %.1f%%" \
  [expr {100 * $placed_share}] $free [expr {100 * $low}] [expr {100 * $high_share}]]
puts [format "check: spare cells and their tie cells %d, %.1f um2, %.2f%% of the free area" [llength $spares] $spare_area \
  [expr {100 * $spare_area / $free}]]

# Spare cells: every input of a spare whose output is open tied low by its own cluster's tie cell,
# and every register within the reach of a spare that SPARE_REACH_UM gives. A spare whose output
# drives a net is in use.
if {[info exists ::env(SPARE_REACH_UM)] && $::env(SPARE_REACH_UM) ne ""} {
  set untied {}
  set logic {}
  set in_use {}
  foreach inst $spares {
    if {![regexp {^spare_(.+)_(tie|\d+)$} [$inst getName] found cluster kind]} {
      lappend untied [$inst getName]
      continue
    }
    if {$kind eq "tie"} {
      continue
    }
    lappend logic $inst
    set driving 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set driving 1
      }
    }
    if {$driving} {
      lappend in_use [$inst getName]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      set tied 0
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[[$other getInst] getName] eq "spare_${cluster}_tie" && [[$other getMTerm] getName] eq "LO"} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  check [expr {[llength $logic] > 0}] "[llength $logic] spare cells, [llength $in_use] of them in use"
  check [expr {[llength $untied] == 0}] "every input of the [expr {[llength $logic] - [llength $in_use]}] free spare cells tied low by its cluster's tie cell [lrange $untied 0 3]"
  set reach [expr {round($::env(SPARE_REACH_UM) * 1000)}]
  set places [lmap inst $logic {$inst getLocation}]
  set worst 0
  set worst_name none
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set nearest {}
    foreach place $places {
      lassign $place sx sy
      set distance [expr {abs($x - $sx) + abs($y - $sy)}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq {} || $nearest > $worst} {
      set worst [expr {$nearest eq {} ? inf : $nearest}]
      set worst_name [$inst getName]
    }
  }
  check [expr {$worst <= $reach}] [format "every register within %.0f um of a spare cell, farthest %.1f um (%s)" \
    [um $reach] [um $worst] $worst_name]
}

# The east strip: its width takes the given share of the base's free area, in whole sites. The
# base keeps it clear of macros, and the reduced revision has given it up.
if {$reduced} {
  set strip [expr {$side - $width}]
  set base_free [expr {$free + $strip * $core_height}]
  set needed [expr {$strip_share * $base_free / $core_height}]
  check [expr {$strip >= $needed && $strip < $needed + 0.46}] [format "east strip %.2f um, %.2f%% of the base's %.0f um2 free, at least %.2f um" \
    $strip [expr {100 * $strip * $core_height / $base_free}] $base_free $needed]
} else {
  set strip [expr {$strip_share * $free / $core_height}]
}
set strip_x [expr {$side - $strip}]
set in_strip {}
foreach inst $macros {
  if {[um [[$inst getBBox] xMax]] > $strip_x} {
    lappend in_strip [$inst getName]
  }
}
check [expr {$in_strip eq ""}] [format "no macro in the %.1f um east strip %s" $strip $in_strip]

# Pins on their edges, in the order of the pin file, and clear of the strip
set coef_east [expr {max([um [$coef_box(coef_lo) xMax]], [um [$coef_box(coef_hi) xMax]])}]
set row_south [um [[lindex $boxes 0] yMin]]
set row_north [um [[lindex $boxes 0] yMax]]
set order [dict create]
set source [open $pin_file]
while {[gets $source line] >= 0} {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    dict lappend order [lindex $line 0] [lindex $line 1]
  }
}
close $source
set listed {}
dict for {edge groups} $order {
  set misplaced {}
  set previous -1
  foreach group $groups {
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getName] eq $group || [scan [$bterm getName] "$group\[%d\]%s" bit rest] == 1} {
        lappend bits [list [expr {[$bterm getName] eq $group ? 0 : $bit}] $bterm]
      }
    }
    foreach entry [lsort -integer -index 0 $bits] {
      set bterm [lindex $entry 1]
      lappend listed [$bterm getName]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$notch_corner eq "southwest"} {
        # The ADC pins face the passage between the notch and the delay row, or between the row
        # and the north edge
        switch $edge {
          west { set ok [expr {$x < 1 && $y > $notch_y && ($delay_row eq "north" ? $y < $row_south : $y > $row_north)}]; set along $y }
          east { set ok [expr {$x > $width - 1}]; set along $y }
          north { set ok [expr {$y > $side - 1}]; set along $x }
          south { set ok [expr {$y < 1 && $x > $notch_x}]; set along $x }
          notch_south { set ok [expr {abs($y - $notch_y) < 1 && $x < $notch_x}]; set along $x }
          notch_east { set ok [expr {abs($x - $notch_x) < 1 && $y < $notch_y}]; set along $y }
          default { set ok 0; set along 0 }
        }
      } else {
        switch $edge {
          west { set ok [expr {$x < 1 && $y < $notch_y}]; set along $y }
          east { set ok [expr {$x > $width - 1}]; set along $y }
          north { set ok [expr {$y > $side - 1 && $x > $coef_east && $x <= $side - $east_keepout}]; set along $x }
          south { set ok [expr {$y < 1 && $x > $gap_west - 5 && $x < $gap_east + 5}]; set along $x }
          notch_south { set ok [expr {abs($y - $notch_y) < 1 && $x < $notch_x}]; set along $x }
          notch_east { set ok [expr {abs($x - $notch_x) < 1 && $y > $notch_y}]; set along $y }
          default { set ok 0; set along 0 }
        }
      }
      if {$edge ne "east" && $x > $strip_x} {
        set ok 0
      }
      if {!$ok || $along <= $previous} {
        lappend misplaced [$bterm getName]
      }
      set previous $along
    }
  }
  set shown $edge
  if {$notch_corner eq "southwest" && $edge eq "notch_south"} {
    set shown notch_north
  }
  check [expr {$misplaced eq ""}] "pins on the $shown edge in order [lrange $misplaced 0 3]"
}
set unlisted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
    lappend unlisted [$bterm getName]
  }
}
check [expr {$unlisted eq ""}] "every signal port is in the pin file [lrange $unlisted 0 3]"

# Pins against another layout of the same outline (PIN_REFERENCE_DEF): every pin, supplies too,
# with the same direction, layers, shapes, place and orientation, and no pin more or less. The name
# of the net on a pin is left out, since a placed design may name it after another port on it.
proc def_pins {file} {
  set source [open $file]
  set text [read $source]
  close $source
  if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text found section]} {
    error "check: no PINS section in $file"
  }
  set pins [dict create]
  foreach entry [lrange [split [string map [list "\n    - " "\x01"] "\n$section"] "\x01"] 1 end] {
    set entry [regsub {\+ NET \S+ } [string trim [regsub -all {\s+} $entry " "]] ""]
    dict set pins [lindex [split $entry " "] 0] $entry
  }
  return $pins
}
if {[info exists ::env(PIN_REFERENCE_DEF)] && $::env(PIN_REFERENCE_DEF) ne ""} {
  set reference [def_pins $::env(PIN_REFERENCE_DEF)]
  set own [def_pins $::env(DEF_FILE)]
  set differing {}
  dict for {name entry} $reference {
    if {![dict exists $own $name] || [dict get $own $name] ne $entry} {
      lappend differing $name
    }
  }
  dict for {name entry} $own {
    if {![dict exists $reference $name]} {
      lappend differing $name
    }
  }
  check [expr {[dict size $reference] > 0 && $differing eq ""}] \
    "[dict size $own] pins as in $::env(PIN_REFERENCE_DEF), [llength $differing] differ [lrange $differing 0 3]"
}

# Routing layers: nothing above met4 for signals
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 4} {
        lappend high [$bterm getName]
      }
    }
  }
}
set source [open $::env(DEF_FILE)]
set in_nets 0
while {[gets $source line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {^\s*- (\S+)} $line -> name]} {
    set net_name $name
  } elseif {$in_nets && [regexp {\mmet5\M} $line]} {
    lappend high $net_name
  }
}
close $source
check [expr {$max_routing_layer eq "met4" && $high eq ""}] "signals end on $max_routing_layer [lrange $high 0 3]"

# Every macro supply pin on its net and reached by via4 from met5
foreach inst $macros {
  foreach pin {vccd1 vssd1} net_name {VDD VSS} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set vias 0
    if {$net ne "NULL" && [$net getName] eq $net_name} {
      set ring {}
      foreach shape [$iterm getGeometries] {
        lassign $shape layer box
        if {[$layer getName] eq "met4"} {
          lappend ring $box
        }
      }
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia]} {
            continue
          }
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          if {[[$via getTopLayer] getName] ne "met5"} {
            continue
          }
          foreach box $ring {
            if {[overlaps [corners $sbox] [corners $box]]} {
              incr vias
              break
            }
          }
        }
      }
    }
    check [expr {$vias > 0}] "[$inst getName]/$pin on $net_name through $vias via4 arrays"
  }
}

# Every cell on the supplies
set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ni {VDD VSS})} {
      lappend unpowered [$inst getName]
      break
    }
  }
}
check [expr {$unpowered eq ""}] "[llength $unpowered] cells off the supplies [lrange $unpowered 0 3]"

# Scan chains: trace each from scan_in to scan_out, and sort its flip-flops by clock port
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      foreach input {CLK A} {
        if {[$driver findITerm $input] ne "NULL"} {
          return [clock_port [[$driver findITerm $input] getNet]]
        }
      }
    }
  }
  return {}
}
# Nets that carry a net's value on through buffers, delay cells and pairs of inverters
proc repeated_nets {net {inverted 0} {depth 0}} {
  set nets [expr {$inverted ? {} : [list $net]}]
  if {$depth > 32} {
    return $nets
  }
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {__(clk)?(buf|bufbuf|bufinv|inv|invlp|dly\w+)_\d+$} $master_name]} {
      continue
    }
    set inverter [regexp {__(clk)?(bufinv|inv|invlp)_\d+$} $master_name]
    set output [[$iterm getInst] findITerm [expr {$inverter ? "Y" : "X"}]]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend nets {*}[repeated_nets [$output getNet] [expr {$inverted ^ $inverter}] [expr {$depth + 1}]]
    }
  }
  return $nets
}
set scan_flops 0
set spare_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  } elseif {[regexp {__e?df} $master_name] && [string match spare_* [$inst getName]]} {
    incr spare_flops
  } elseif {[regexp {__e?df} $master_name]} {
    lappend plain_flops [$inst getName]
  }
}
check [expr {$plain_flops eq ""}] "every flip-flop is a scan flip-flop ($scan_flops) [lrange $plain_flops 0 3], $spare_flops spare flip-flops outside the chains"
set chained 0
set fabric_chains 0
set fabric_total 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    check 0 "chain $chain starts at scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set flops {}
  set ends {}
  while {1} {
    set next {}
    foreach candidate [repeated_nets $net] {
      foreach iterm [$candidate getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq "" || [llength $flops] > 100000} {
      break
    }
    lappend flops $next
    set net [[$next findITerm Q] getNet]
  }
  set output "scan_out\[$chain\]"
  set reaches 0
  foreach candidate [repeated_nets $net] {
    if {$output in [lmap bterm [$candidate getBTerms] {$bterm getName}]} {
      set reaches 1
    }
  }
  set domains [lsort -unique [lmap inst $flops {clock_port [[$inst findITerm CLK] getNet]}]]
  set tail [lindex $flops end]
  set tail_ok [expr {$tail ne ""}]
  foreach pattern $scan_tail_exclude {
    if {$tail ne "" && [string match $pattern [$tail getName]]} {
      set tail_ok 0
    }
  }
  check [expr {$reaches && [llength $domains] == 1 && $tail_ok}] \
    "chain $chain: [llength $flops] flip-flops on $domains to scan_out\[$chain\], tail [expr {$tail eq {} ? {none} : [$tail getName]}]"
  incr chained [llength $flops]
  if {$domains eq $scan_clock} {
    incr fabric_chains
    set fabric_total [llength $flops]
  } else {
    lappend lengths [llength $flops]
  }
}
set fabric_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [clock_port [[$inst findITerm CLK] getNet]] eq $scan_clock} {
    incr fabric_flops
  }
}
check [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flip-flops in chains"
check [expr {$fabric_chains == 1 && $fabric_total == $fabric_flops}] "one chain holds all $fabric_flops $scan_clock flip-flops"
if {[llength $lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  check [expr {$longest - $shortest <= 0.05 * $longest + 1}] "other chains $shortest to $longest flip-flops"
}

puts "check: $failures failed"
if {$failures > 0} {
  exit 1
}
