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
set free [expr {$core_l - $macro_area}]
puts [format "floorplan: S %.2f um, notch %.2f x %.2f um (%.3f S^2), channels %.2f um" \
  $side $notch_x [expr {$side - $notch_y}] [expr {$notch_x * ($side - $notch_y) / $side / $side}] $channel]
puts [format "floorplan: L core %.0f um2, macros %.0f um2, free %.0f um2, projected utilization %.1f%%" \
  $core_l $macro_area $free [expr {100 * $projected / $free}]]

if {$die_side ne "" && (abs($notch_x - [lindex $notch_frozen 0]) > 0.001 || abs($side - $notch_y - [lindex $notch_frozen 1]) > 0.001)} {
  error "floorplan: the notch differs from the frozen one, $notch_frozen"
}

# Die and rows: the L of the square less the notch at the northwest corner
set die_outline [list 0 0 $side 0 $side $side $notch_x $side $notch_x $notch_y 0 $notch_y]
set core_outline [list $core_margin_x $core_margin_y [expr {$side - $core_margin_x}] $core_margin_y \
  [expr {$side - $core_margin_x}] [expr {$side - $core_margin_y}] $notch_core_x [expr {$side - $core_margin_y}] \
  $notch_core_x $notch_core_y $core_margin_x $notch_core_y]
initialize_floorplan -site $site -die_area $die_outline -core_area $core_outline
source $platform_dir/make_tracks.tcl

# Place the delay macros upright in facing pairs, port 0 into each channel, above the tie rows.
# The row is lifted so that the macros' pins, which lie on a 0.68 um grid, meet met3 tracks.
set delay_y [snap_up [expr {$core_margin_y + $tie_rows * 2.72 + $halo}] 0.15 0.68]
foreach inst $delay_macros x [row_positions $channel] orient {MYR90 R270 MYR90 R270} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $delay_y]
  $inst setPlacementStatus FIRM
}

# Stack the coefficient macros flat against the notch, port 0 facing south
set coef_x [snap_up [expr {$notch_x + $halo}] $core_margin_x 0.46]
set coef_lo_y [snap_up $notch_y 0.15 0.68]
set coef_top [expr {$coef_lo_y + 2 * $coef_h + $coef_channel}]
set top_rows [expr {$side - $core_margin_y - $coef_top - $halo}]
if {$top_rows > 0 && $top_rows < $tap_row_min} {
  set coef_lo_y [expr {$coef_lo_y + floor($top_rows / 0.68) * 0.68}]
}
set coef_hi_y [expr {$coef_lo_y + $coef_h + $coef_channel}]
foreach inst [list $coef_lo $coef_hi] y [list $coef_lo_y $coef_hi_y] {
  $inst setOrient MY
  $inst setLocation [dbu $coef_x] [dbu $y]
  $inst setPlacementStatus FIRM
}
if {$coef_x + $coef_w > $side - $east_keepout || $coef_hi_y + $coef_h > $side - $core_margin_y} {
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
foreach pair {0 2} {
  set west_edge [expr {[lindex $positions $pair] + $delay_w}]
  set east_edge [lindex $positions [expr {$pair + 1}]]
  set mouth [odb::dbBlockage_create $block [dbu $west_edge] [dbu [expr {$row_top - $mouth_depth}]] \
    [dbu $east_edge] [dbu [expr {$row_top + $halo + $mouth_reach}]]]
  $mouth setSoft
}
set coef_east [expr {$coef_x + $coef_w}]
set mouth [odb::dbBlockage_create $block [dbu [expr {$coef_east - $mouth_depth}]] [dbu [expr {$coef_lo_y + $coef_h}]] \
  [dbu [expr {$coef_east + $halo + $mouth_reach}]] [dbu $coef_hi_y]]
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
set dead_end [odb::dbBlockage_create $block [dbu $notch_core_x] [dbu [expr {$coef_lo_y + $coef_h}]] \
  $port0_west [dbu $coef_hi_y]]
$dead_end setSoft

# Take the rows out of the west part of the dead end where the settings ask for it, so that no
# cell is placed there
if {$dead_end_cut > 0} {
  set dead_end_east [dbu [snap_up [expr {$notch_core_x + $dead_end_cut}] $core_margin_x 0.46]]
  set dead_end_rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [dbu $coef_hi_y] || [$box yMax] <= [dbu [expr {$coef_lo_y + $coef_h}]] || [$box xMin] >= $dead_end_east} {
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

# Keep global placement out of the rows east of the macro row, above the tie rows. They lead only
# north, through an opening as wide as the strip, and the logic that filled them overflowed global
# routing where they meet the passage. The reduced revision's strip removes these rows anyway.
set row_east [expr {[lindex $positions end] + $delay_w + $halo}]
set east_rows [odb::dbBlockage_create $block [dbu $row_east] [dbu [expr {$core_margin_y + $tie_rows * 2.72}]] \
  [dbu [expr {$side - $core_margin_x}]] [dbu $row_top]]
$east_rows setSoft

# Edge spans for the pins, from the macro and notch positions
set pair_gap_centre [expr {([lindex $positions 1] + $delay_w + [lindex $positions 2]) / 2.0}]
set span(west) [list [expr {$row_top + $halo}] $notch_core_y]
set span(east) [list $notch_y [expr {$side - $core_margin_y}]]
set span(north) [list [expr {$coef_east + $halo}] [expr {$side - $east_keepout}]]
set span(south) [list [expr {$pair_gap_centre - $pair_gap / 2 - 5}] [expr {$pair_gap_centre + $pair_gap / 2 + 5}]]
set span(notch_south) [list [expr {$notch_x - 20}] [expr {$notch_x - 4}]]
set span(notch_east) [list [expr {$notch_y + 4}] [expr {$notch_y + 20}]]

# Read the pin order
set pin_groups [dict create]
set source [open $pin_file]
while {[gets $source line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line edge group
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

# Place the pins of each edge on tracks, centred in its span, with gaps between groups where they fit
set placed {}
dict for {edge groups} $pin_groups {
  set vertical [expr {$edge in {north south notch_south}}]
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
  lassign $span($edge) low high
  foreach gap [list $pin_group_gap 0] {
    set slots [expr {[llength $pins] + ([llength $groups] - 1) * $gap}]
    set tracks [expr {min($pin_tracks_max, int(floor(($high - $low) / ($slots * $track))))}]
    if {$tracks >= $pin_tracks_min} {
      break
    }
  }
  if {$tracks < $pin_tracks_min} {
    error "floorplan: [llength $pins] pins do not fit the $edge edge"
  }
  set pitch [expr {$tracks * $track}]
  set along [snap_up [expr {($low + $high - ($slots - 1) * $pitch) / 2.0}] $track_origin $track]
  foreach group $groups {
    foreach pin $group {
      switch $edge {
        west { set location [list 0.4 $along] }
        east { set location [list [expr {$side - 0.4}] $along] }
        north { set location [list $along [expr {$side - 0.4}]] }
        south { set location [list $along 0.4] }
        notch_south { set location [list $along [expr {$notch_y - 0.4}]] }
        notch_east { set location [list [expr {$notch_x + 0.4}] $along] }
      }
      place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
      lappend placed $pin
      set along [expr {$along + $pitch}]
    }
    set along [expr {$along + $gap * $pitch}]
  }
  puts [format "floorplan: %d pins on the %s edge at %.2f um" [llength $pins] $edge $pitch]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    error "floorplan: port [$bterm getName] is missing from $pin_file"
  }
}

write_stage floorplan
