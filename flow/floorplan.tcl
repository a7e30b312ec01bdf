# Floorplan of svc

source [file join [file dirname [info script]] load.tcl]
read_netlist
set block [ord::get_db_block]
set db [ord::get_db]

# Measure the cells with every flip-flop taken as its scan twin
set cells [cell_area]
set scan_extra 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set scan_extra [expr {$scan_extra + ([$twin_master getWidth] - [$master getWidth]) * [$master getHeight] * 1e-6}]
  }
}
set projected [expr {($cells + $scan_extra) * (1.0 + $growth)}]
puts [format "floorplan: cells %.0f um2, scan twins +%.0f um2, with %.0f%% for tree and repair %.0f um2" \
  $cells $scan_extra [expr {100 * $growth}] $projected]

# Find the macros by master and name
proc find_macro {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master_name match $pattern"
  }
  return [lindex $found 0]
}
set delay_macros {}
foreach index {0 1 2 3} {
  lappend delay_macros [find_macro $delay_master "*delay$index*"]
}
set coef_lo [find_macro $coef_master {*coef_lo*}]
set coef_hi [find_macro $coef_master {*coef_hi*}]

# Take the macro sizes from their LEF; the delay macros stand upright
set delay_lef [$db findMaster $delay_master]
set coef_lef [$db findMaster $coef_master]
set delay_w [expr {[$delay_lef getHeight] / 1000.0}]
set delay_h [expr {[$delay_lef getWidth] / 1000.0}]
set coef_w [expr {[$coef_lef getWidth] / 1000.0}]
set coef_h [expr {[$coef_lef getHeight] / 1000.0}]
set macro_area [expr {4 * $delay_w * $delay_h + 2 * $coef_w * $coef_h}]

# Lay out the macro row from the west core edge
proc row_positions {channel} {
  global core_margin_x west_gap delay_w pair_gap
  set x [snap_up [expr {$core_margin_x + $west_gap}] $core_margin_x 0.46]
  set positions [list $x]
  foreach space [list $channel $pair_gap $channel] {
    set x [snap_up [expr {$x + $delay_w + $space}] $core_margin_x 0.46]
    lappend positions $x
  }
  return $positions
}
proc row_side {channel} {
  global delay_w east_keepout
  return [expr {ceil([lindex [row_positions $channel] end] + $delay_w + $east_keepout)}]
}

# Side S of the square for a notch of a S wide and b S high:
# (S - 2 mx)(S - 2 my) - a b S^2 = free area + macro area, at free area = cell area / 44%.
# The macro row (four macros, two channels, the pair gap, the west gap and the
# east keep-out) sets a floor under S. Below that floor the notch is widened,
# up to 0.28 S^2 at its planned height, and only after that are the channels narrowed.
proc side_for_notch {core_needed notch_share} {
  global core_margin_x core_margin_y
  set a [expr {1.0 - $notch_share}]
  set b [expr {-2.0 * ($core_margin_x + $core_margin_y)}]
  set c [expr {4.0 * $core_margin_x * $core_margin_y - $core_needed}]
  return [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
}
set core_needed [expr {$projected / $utilization + $macro_area}]
set notch_share [expr {$notch_width * $notch_height}]
set channel $delay_channel
if {$die_side ne ""} {
  set side $die_side
} else {
  set side [expr {ceil([side_for_notch $core_needed $notch_share])}]
  if {$side < [row_side $channel]} {
    set side [row_side $channel]
    set notch_share [expr {(($side - 2 * $core_margin_x) * ($side - 2 * $core_margin_y) - $core_needed) / ($side * $side)}]
    if {$notch_share > $notch_area_max} {
      set notch_share $notch_area_max
      set side [expr {ceil([side_for_notch $core_needed $notch_share])}]
    }
  }
}
while {$channel > $channel_min && [row_side $channel] > $side} {
  set channel [expr {$channel - 0.46}]
}
if {[row_side $channel] > $side} {
  error "floorplan: the macro row does not fit a side of $side um"
}

# Snap the notch so that its core edges fall on the site and row grids
set notch_x [snap_up [expr {$notch_share / $notch_height * $side}] 0 0.46]
set row_count [expr {round(($side * (1.0 - $notch_height) - 2 * $core_margin_y) / 2.72)}]
set notch_y [expr {2 * $core_margin_y + $row_count * 2.72}]
set notch_core_x [expr {$notch_x + $core_margin_x}]
set notch_core_y [expr {$notch_y - $core_margin_y}]
set core_l [expr {($side - 2 * $core_margin_x) * ($side - 2 * $core_margin_y) - $notch_x * ($side - $notch_y)}]
set notch_depth [expr {$side - $notch_y}]

# Take the same notch from the south edge where it sits at the southwest corner. The rows start at
# the south core edge, so the notch's core edge is lifted to the next row boundary.
set top_row_edge [expr {$core_margin_y + floor(($side - 2 * $core_margin_y) / 2.72) * 2.72}]
if {$notch_corner eq "southwest"} {
  set notch_y $notch_depth
  set notch_core_y [snap_up [expr {$notch_y + $core_margin_y}] $core_margin_y 2.72]
  set core_l [expr {($side - 2 * $core_margin_x) * ($side - 2 * $core_margin_y) - $notch_x * ($notch_core_y - $core_margin_y)}]
} elseif {$notch_corner ne "northwest"} {
  error "floorplan: unknown notch corner $notch_corner"
}
set free [expr {$core_l - $macro_area}]
puts [format "floorplan: S %.2f um, notch %.2f x %.2f um (%.3f S^2), channels %.2f um" \
  $side $notch_x $notch_depth [expr {$notch_x * $notch_depth / $side / $side}] $channel]
puts [format "floorplan: L core %.0f um2, macros %.0f um2, free %.0f um2, projected utilization %.1f%%" \
  $core_l $macro_area $free [expr {100 * $projected / $free}]]

if {$die_side ne "" && (abs($notch_x - [lindex $notch_frozen 0]) > 0.001 || abs($notch_depth - [lindex $notch_frozen 1]) > 0.001)} {
  error "floorplan: the notch differs from the frozen one, $notch_frozen"
}

# Die and rows: the L of the square less the notch at its corner
if {$notch_corner eq "northwest"} {
  set die_outline [list 0 0 $side 0 $side $side $notch_x $side $notch_x $notch_y 0 $notch_y]
  set core_outline [list $core_margin_x $core_margin_y [expr {$side - $core_margin_x}] $core_margin_y \
    [expr {$side - $core_margin_x}] [expr {$side - $core_margin_y}] $notch_core_x [expr {$side - $core_margin_y}] \
    $notch_core_x $notch_core_y $core_margin_x $notch_core_y]
} else {
  set die_outline [list $notch_x 0 $side 0 $side $side 0 $side 0 $notch_y $notch_x $notch_y]
  set core_outline [list $notch_core_x $core_margin_y [expr {$side - $core_margin_x}] $core_margin_y \
    [expr {$side - $core_margin_x}] [expr {$side - $core_margin_y}] $core_margin_x [expr {$side - $core_margin_y}] \
    $core_margin_x $notch_core_y $notch_core_x $notch_core_y]
}
initialize_floorplan -site $site -die_area $die_outline -core_area $core_outline
source $platform_dir/make_tracks.tcl

# Place the delay macros upright in facing pairs, port 0 into each channel, beside the tie rows.
# The row is set so that the macros' pins, which lie on a 0.68 um grid, meet met3 tracks. Along
# the north edge the tie rows lie above the row, and port 0's control faces south to the passage.
proc snap_down {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-9) * $pitch}]
}
switch $delay_row {
  south {
    set tie_base $core_margin_y
    set delay_y [snap_up [expr {$tie_base + $tie_rows * 2.72 + $halo}] 0.15 0.68]
    set delay_orients {MYR90 R270 MYR90 R270}
  }
  notch {
    set tie_base $notch_core_y
    set delay_y [snap_up [expr {$tie_base + $tie_rows * 2.72 + $halo}] 0.15 0.68]
    set delay_orients {MYR90 R270 MYR90 R270}
  }
  north {
    set tie_base [expr {$top_row_edge - $tie_rows * 2.72}]
    set delay_y [snap_down [expr {$tie_base - $halo - $delay_h}] 0.15 0.68]
    set delay_orients {R90 MXR90 R90 MXR90}
  }
  default {
    error "floorplan: unknown delay row edge $delay_row"
  }
}
if {($notch_corner eq "northwest") != ($delay_row eq "south")} {
  error "floorplan: a delay row along the $delay_row edge does not suit a notch at the $notch_corner"
}
foreach inst $delay_macros x [row_positions $channel] orient $delay_orients {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $delay_y]
  $inst setPlacementStatus FIRM
}

# Stack the coefficient macros flat against the notch's east edge, the lower word's macro level
# with the notch's inner edge and port 0 facing the passage
set coef_x [snap_up [expr {$notch_x + $halo}] $core_margin_x 0.46]
if {$notch_corner eq "northwest"} {
  set coef_lo_y [snap_up $notch_y 0.15 0.68]
  set coef_top [expr {$coef_lo_y + 2 * $coef_h + $coef_channel}]
  set top_rows [expr {$side - $core_margin_y - $coef_top - $halo}]
  if {$top_rows > 0 && $top_rows < $tap_row_min} {
    set coef_lo_y [expr {$coef_lo_y + floor($top_rows / 0.68) * 0.68}]
  }
  set coef_hi_y [expr {$coef_lo_y + $coef_h + $coef_channel}]
  set coef_channel_y [list [expr {$coef_lo_y + $coef_h}] $coef_hi_y]
  set coef_orient MY
} else {
  # Under a delay row along the notch's edge the stack keeps its halo out of the tie rows
  set coef_top $notch_y
  if {$delay_row eq "notch"} {
    set coef_top [expr {$notch_core_y - $halo}]
  }
  set coef_lo_y [snap_down [expr {$coef_top - $coef_h}] 0.15 0.68]
  set bottom_rows [expr {$coef_lo_y - $coef_channel - $coef_h - $halo - $core_margin_y}]
  if {$bottom_rows > 0 && $bottom_rows < $tap_row_min} {
    set coef_lo_y [expr {$coef_lo_y - floor($bottom_rows / 0.68) * 0.68}]
  }
  set coef_hi_y [expr {$coef_lo_y - $coef_channel - $coef_h}]
  set coef_channel_y [list [expr {$coef_hi_y + $coef_h}] $coef_lo_y]
  set coef_orient R180
}
foreach inst [list $coef_lo $coef_hi] y [list $coef_lo_y $coef_hi_y] {
  $inst setOrient $coef_orient
  $inst setLocation [dbu $coef_x] [dbu $y]
  $inst setPlacementStatus FIRM
}
if {$coef_x + $coef_w > $side - $east_keepout || max($coef_lo_y, $coef_hi_y) + $coef_h > $side - $core_margin_y
    || min($coef_lo_y, $coef_hi_y) < $core_margin_y} {
  error "floorplan: the coefficient macros do not fit east of the notch"
}

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $tap_row_min

# Give every macro its halo; row cutting adds this halo to its own, so it comes after the cut
foreach inst [concat $delay_macros [list $coef_lo $coef_hi]] {
  odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
}

# Keep placement out of the channel mouths, which the router needs
set row_top [expr {$delay_y + $delay_h}]
set positions [row_positions $channel]
if {$delay_row eq "north"} {
  set mouth_y [list [expr {$delay_y - $halo - $mouth_reach}] [expr {$delay_y + $mouth_depth}]]
} else {
  set mouth_y [list [expr {$row_top - $mouth_depth}] [expr {$row_top + $halo + $mouth_reach}]]
}
foreach pair {0 2} {
  set west_edge [expr {[lindex $positions $pair] + $delay_w}]
  set east_edge [lindex $positions [expr {$pair + 1}]]
  set mouth [odb::dbBlockage_create $block [dbu $west_edge] [dbu [lindex $mouth_y 0]] \
    [dbu $east_edge] [dbu [lindex $mouth_y 1]]]
  $mouth setSoft
}
set coef_east [expr {$coef_x + $coef_w}]
lassign $coef_channel_y coef_channel_low coef_channel_high
set mouth [odb::dbBlockage_create $block [dbu [expr {$coef_east - $mouth_depth}]] [dbu $coef_channel_low] \
  [dbu [expr {$coef_east + $halo + $mouth_reach}]] [dbu $coef_channel_high]]
$mouth setSoft

# Keep global placement out of the west end of the coefficient channel. The channel opens east
# only, and the upper macro's port-0 pins begin at its data bus, so logic placed west of them
# reached the passage through the channel's mouth, round the lower macro.
set port0_west [$block getDieArea]
set port0_west [$port0_west xMax]
foreach iterm [$coef_hi getITerms] {
  if {[regexp {^(din|dout|addr|wmask)0} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
    lassign [$iterm getAvgXY] found x y
    set port0_west [expr {min($port0_west, $x)}]
  }
}
set dead_end [odb::dbBlockage_create $block [dbu $notch_core_x] [dbu $coef_channel_low] \
  $port0_west [dbu $coef_channel_high]]
$dead_end setSoft

# Take the rows out of the west part of the dead end where the settings ask for it, so that no
# cell is placed there
if {$dead_end_cut > 0} {
  set dead_end_east [dbu [snap_up [expr {$notch_core_x + $dead_end_cut}] $core_margin_x 0.46]]
  set dead_end_rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [dbu $coef_channel_high] || [$box yMax] <= [dbu $coef_channel_low] || [$box xMin] >= $dead_end_east} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set step [$row getSpacing]
    set y [lindex [$row getOrigin] 1]
    set count [expr {([$box xMax] - $dead_end_east) / $step}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $dead_end_east $y $orient HORIZONTAL $count $step
    incr dead_end_rows
  }
  puts "floorplan: $dead_end_rows rows start east of the coefficient channel's dead end"
}

# Keep global placement out of the rows east of the macro row, beside the tie rows. They lead only
# to the passage, through an opening as wide as the strip, and the logic that filled them
# overflowed global routing where they meet the passage. The reduced revision's strip removes
# these rows anyway.
set row_east [expr {[lindex $positions end] + $delay_w + $halo}]
if {$delay_row eq "north"} {
  set east_rows_y [list $delay_y $tie_base]
} else {
  set east_rows_y [list [expr {$tie_base + $tie_rows * 2.72}] $row_top]
}
set east_rows [odb::dbBlockage_create $block [dbu $row_east] [dbu [lindex $east_rows_y 0]] \
  [dbu [expr {$side - $core_margin_x}]] [dbu [lindex $east_rows_y 1]]]
$east_rows setSoft

# Keep global placement out of the tie rows above a row along the north edge, over each macro and
# its halo. Logic there reaches the passage only through the channels and gaps, which already
# carry the port-0 and bus nets. The tie cells and the spare clusters are placed by their own
# stages and stay.
if {$delay_row eq "north"} {
  foreach x $positions {
    set over_macro [odb::dbBlockage_create $block [dbu [expr {$x - $halo}]] [dbu $tie_base] \
      [dbu [expr {$x + $delay_w + $halo}]] [dbu $top_row_edge]]
    $over_macro setSoft
  }
}

# Edge spans for the pins, from the macro and notch positions. An edge may have several spans,
# which its pins fill in order.
if {$notch_corner eq "northwest"} {
  set pair_gap_centre [expr {([lindex $positions 1] + $delay_w + [lindex $positions 2]) / 2.0}]
  set span(west) [list [expr {$row_top + $halo}] $notch_core_y]
  set span(east) [list $notch_y [expr {$side - $core_margin_y}]]
  set span(north) [list [expr {$coef_east + $halo}] [expr {$side - $east_keepout}]]
  set span(south) [list [expr {$pair_gap_centre - $pair_gap / 2 - 5}] [expr {$pair_gap_centre + $pair_gap / 2 + 5}]]
  set span(notch_south) [list [expr {$notch_x - 20}] [expr {$notch_x - 4}]]
  set span(notch_east) [list [expr {$notch_y + 4}] [expr {$notch_y + 20}]]
} else {
  # The clock and test pins enter the leg's south edge below the column east of the coefficient
  # macros. No pin but the east ones goes into the later revision's east strip.
  set strip_x [expr {$side - $core_margin_x - $strip_share * $free / ($top_row_edge - $core_margin_y)}]
  set column_centre [expr {($coef_east + $halo + $side - $east_keepout) / 2.0}]
  set span(east) [list $core_margin_y $notch_y]
  set span(south) [list [expr {$column_centre - $pair_gap / 2 - 5}] [expr {$column_centre + $pair_gap / 2 + 5}]]
  set span(notch_north) [list [expr {$notch_x - 20}] [expr {$notch_x - 4}]]
  set span(notch_east) [list [expr {$notch_y - 20}] [expr {$notch_y - 4}]]
  if {$delay_row eq "north"} {
    # The bus crosses the delay row, so its pins are spread over the west gap, both channels, the
    # pair gap and the east gap, in proportion to their widths.
    set span(west) [list $notch_core_y [expr {$delay_y - $halo}]]
    set row_edges [list $core_margin_x]
    foreach x $positions {
      lappend row_edges $x [expr {$x + $delay_w}]
    }
    lappend row_edges $strip_x
    set span(north) [lmap {low high} $row_edges {list $low $high}]
  } else {
    set span(west) [list [expr {$row_top + $halo}] $top_row_edge]
    set span(north) [list [expr {$core_margin_x + $west_gap}] $strip_x]
  }
}

# Read the pin order
set pin_groups [dict create]
set source [open $pin_file]
while {[gets $source line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line edge group
  if {$notch_corner eq "southwest" && $edge eq "notch_south"} {
    set edge notch_north
  }
  if {![info exists span($edge)]} {
    error "floorplan: unknown edge $edge in $pin_file"
  }
  set bits {}
  if {[$block findBTerm $group] ne "NULL"} {
    lappend bits [list 0 $group]
  }
  foreach bterm [$block getBTerms] {
    if {[scan [$bterm getName] "$group\[%d\]%s" bit rest] == 1} {
      lappend bits [list $bit [$bterm getName]]
    }
  }
  if {$bits eq ""} {
    error "floorplan: no port matches $group in $pin_file"
  }
  dict lappend pin_groups $edge [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}
close $source

# Place the pins of each edge on tracks, with gaps between groups where they fit. Each span takes
# a share of the pins in proportion to the pins that it can hold, centred in it.
proc span_capacities {spans pitch} {
  return [lmap range $spans {expr {int(floor(([lindex $range 1] - [lindex $range 0]) / $pitch))}}]
}
set placed {}
dict for {edge groups} $pin_groups {
  set vertical [expr {$edge in {north south notch_south notch_north}}]
  if {$vertical} {
    set layer $pin_layer_vertical
    set track_origin 0.23
    set track 0.46
    set size {0.14 0.8}
  } else {
    set layer $pin_layer_horizontal
    set track_origin 0.34
    set track 0.68
    set size {0.8 0.3}
  }
  set pins [concat {*}$groups]
  set spans $span($edge)
  if {[llength [lindex $spans 0]] == 1} {
    set spans [list $spans]
  }
  foreach gap [list $pin_group_gap 0] {
    set slots [expr {[llength $pins] + ([llength $groups] - 1) * $gap}]
    set tracks $pin_tracks_max
    while {$tracks >= $pin_tracks_min && [tcl::mathop::+ {*}[span_capacities $spans [expr {$tracks * $track}]]] < $slots} {
      incr tracks -1
    }
    if {$tracks >= $pin_tracks_min} {
      break
    }
  }
  if {$tracks < $pin_tracks_min} {
    error "floorplan: [llength $pins] pins do not fit the $edge edge"
  }
  set pitch [expr {$tracks * $track}]

  # Share the slots out over the spans, the remainder to the first spans with room
  set capacities [span_capacities $spans $pitch]
  set total [tcl::mathop::+ {*}$capacities]
  set counts [lmap capacity $capacities {expr {$slots * $capacity / $total}}]
  set left [expr {$slots - [tcl::mathop::+ {*}$counts]}]
  for {set index 0} {$left > 0} {incr index} {
    if {[lindex $counts $index] < [lindex $capacities $index]} {
      lset counts $index [expr {[lindex $counts $index] + 1}]
      incr left -1
    }
  }

  # List the slots in order, a group gap as empty slots
  set slot_pins {}
  foreach group $groups {
    if {$slot_pins ne ""} {
      lappend slot_pins {*}[lrepeat $gap {}]
    }
    lappend slot_pins {*}$group
  }
  set next 0
  foreach range $spans count $counts {
    lassign $range low high
    set along [snap_up [expr {($low + $high - ($count - 1) * $pitch) / 2.0}] $track_origin $track]
    foreach pin [lrange $slot_pins $next [expr {$next + $count - 1}]] {
      if {$pin ne ""} {
        switch $edge {
          west { set location [list 0.4 $along] }
          east { set location [list [expr {$side - 0.4}] $along] }
          north { set location [list $along [expr {$side - 0.4}]] }
          south { set location [list $along 0.4] }
          notch_south { set location [list $along [expr {$notch_y - 0.4}]] }
          notch_north { set location [list $along [expr {$notch_y + 0.4}]] }
          notch_east { set location [list [expr {$notch_x + 0.4}] $along] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
        lappend placed $pin
      }
      set along [expr {$along + $pitch}]
    }
    incr next $count
  }
  puts [format "floorplan: %d pins on the %s edge at %.2f um" [llength $pins] $edge $pitch]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    error "floorplan: port [$bterm getName] is missing from $pin_file"
  }
}

write_stage floorplan
