# Reduced outline of svc

source [file join [file dirname [info script]] load.tcl]

# Start from the base's final database, whose netlist is the frozen one, or from the base's routed
# design before the balance of its trees (BASE_DB), since this revision builds its own trees
read_db $::env(BASE_DB)
read_libraries
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Measure the base's free area: the L core of the rows, less the notch and the macros
set notch_corner {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch_corner $point
  }
}
if {$notch_corner eq ""} {
  error "reduced: the die of $::env(BASE_DB) has no notch corner"
}
lassign $notch_corner notch_x notch_y
set notch_core_x [expr {$notch_x + [dbu $core_margin_x]}]
set notch_core_y [expr {$notch_y - [dbu $core_margin_y]}]
set rows_x0 [$die xMax]
set rows_y0 [$die yMax]
set rows_x1 0
set rows_y1 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_x0 [expr {min($rows_x0, [$box xMin])}]
  set rows_y0 [expr {min($rows_y0, [$box yMin])}]
  set rows_x1 [expr {max($rows_x1, [$box xMax])}]
  set rows_y1 [expr {max($rows_y1, [$box yMax])}]
}
set dbu_per_um [$block getDbUnitsPerMicron]
set core_height [expr {double($rows_y1 - $rows_y0) / $dbu_per_um}]
set core_l [expr {double($rows_x1 - $rows_x0) * ($rows_y1 - $rows_y0) - double($notch_core_x - $rows_x0) * ($rows_y1 - $notch_core_y)}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
  }
}
set free [expr {($core_l - $macro_area) / $dbu_per_um / $dbu_per_um}]

# Size the strip in whole sites, so that the new edge stays on the site grid
set site_step [[lindex [$block getRows] 0] getSpacing]
set strip_needed [expr {$strip_share * $free / $core_height}]
set strip_sites [expr {int(ceil($strip_needed * $dbu_per_um / $site_step))}]
set shift [expr {$strip_sites * $site_step}]
set strip [expr {double($shift) / $dbu_per_um}]
puts [format "reduced: base free area %.0f um2, core height %.2f um, %.0f%% of the free area is %.2f um" \
  $free $core_height [expr {100 * $strip_share}] $strip_needed]
puts [format "reduced: strip of %d sites, %.2f um (%.2f%% of the free area)" \
  $strip_sites $strip [expr {100 * $strip * $core_height / $free}]]

# Take out fill, taps and antenna diodes; the later stages insert their own
set removed [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    dict incr removed [$master getType]
    odb::dbInst_destroy $inst
  }
}
dict for {type count} $removed {
  puts "reduced: removed $count cells of type $type"
}

# Take out the wiring, the supply grid with its pins, and the tree's routing rules
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  odb::dbNet_destroySWires $net
  $net setNonDefaultRule NULL
  $net setDoNotTouch 0
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# Take out the clock trees, buffers and inverters alike, and hang every sink on its root net:
# the clock port, or the output of a clock gate. The trees are built again on the new placement.
proc tree_sinks {net root parity} {
  global tree_cells
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {__(clkbuf|clkinv|clkdlybuf|buf|inv|dlygate|dlymetal|bufbuf)} $master_name]} {
      dict set tree_cells [$inst getName] $inst
      set next_parity [expr {[string match *inv* $master_name] ? 1 - $parity : $parity}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$output getNet] $root $next_parity]
        }
      }
    } else {
      if {$parity} {
        error "reduced: [$inst getName] takes its clock inverted"
      }
      lappend sinks [list $iterm $root]
      if {[regexp {__s?dlclkp} $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set gated [[$inst findITerm GCLK] getNet]
        lappend sinks {*}[tree_sinks $gated $gated 0]
      }
    }
  }
  return $sinks
}
foreach clock {sample_clk fabric_clk} {
  set tree_cells [dict create]
  set root [[$block findBTerm $clock] getNet]
  set sinks [tree_sinks $root $root 0]
  foreach sink $sinks {
    lassign $sink iterm root_net
    if {[$iterm getNet] ne $root_net} {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  dict for {name inst} $tree_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      $iterm disconnect
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
  puts "reduced: $clock tree of [dict size $tree_cells] cells taken out, [llength $sinks] sinks on their roots"
}

# Take out the remaining buffers, which placement and repair size and insert again
set cells_before [llength [$block getInsts]]
remove_buffers
puts "reduced: [expr {$cells_before - [llength [$block getInsts]]}] buffers taken out"

# Move the east die and core edges west by the strip
set die_x [expr {[$die xMax] - $shift}]
set core_x [expr {[$core xMax] - $shift}]

# Set the narrower L through the floorplan command. It makes rows of its own, so the base's rows
# are put back in their place, to be cut below.
set saved_rows [lmap row [$block getRows] {
  list [$row getName] [$row getSite] [[$row getBBox] xMin] [[$row getBBox] yMin] [$row getOrient] [$row getSiteCount] [$row getSpacing]
}]
proc microns {args} {
  return [lmap value $args {expr {$value / 1000.0}}]
}
initialize_floorplan -site $site \
  -die_area [microns 0 0 $die_x 0 $die_x [$die yMax] $notch_x [$die yMax] $notch_x $notch_y 0 $notch_y] \
  -core_area [microns [$core xMin] [$core yMin] $core_x [$core yMin] $core_x [$core yMax] \
    $notch_core_x [$core yMax] $notch_core_x $notch_core_y [$core xMin] $notch_core_y]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach saved $saved_rows {
  lassign $saved name row_site x y orient count step
  odb::dbRow_create $block $name $row_site $x $y $orient HORIZONTAL $count $step
}

# Cut the rows at the new core edge; a piece under the tap row minimum goes, as in the floorplan
set rows_cut 0
set dropped_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $core_x} {
    continue
  }
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set step [$row getSpacing]
  set count [expr {($core_x - [$box xMin]) / $step}]
  set y [$box yMin]
  set x [$box xMin]
  odb::dbRow_destroy $row
  incr rows_cut
  if {$count > 0 && $count * $step >= [dbu $tap_row_min]} {
    odb::dbRow_create $block $name $row_site $x $y $orient HORIZONTAL $count $step
  } else {
    lappend dropped_rows $corners
  }
}
puts "reduced: $rows_cut rows cut at x = [expr {$core_x / 1000.0}] um"

# Take out the spare clusters that reach into the strip, each with its tie net. The others keep
# their fixed places.
set cut_clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_(tie|\d+)$} [$inst getName] found cluster] && [[$inst getBBox] xMax] > $core_x} {
    lappend cut_clusters $cluster
  }
}
set cut_clusters [lsort -unique $cut_clusters]
set cut_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_(tie|\d+)$} [$inst getName] found cluster] && $cluster in $cut_clusters} {
    odb::dbInst_destroy $inst
    incr cut_cells
  }
}
foreach cluster $cut_clusters {
  odb::dbNet_destroy [$block findNet spare_${cluster}_low]
}
puts "reduced: [llength $cut_clusters] spare clusters of $cut_cells cells in the strip taken out"

# Keep the base's places as the start of placement, and leave the cells of the strip and of the
# dropped rows to be placed among them. The chains were ordered on these places, so their wires
# stay short.
set dropped_west $core_x
foreach dropped $dropped_rows {
  set dropped_west [expr {min($dropped_west, [lindex $dropped 0])}]
}
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set off_rows [expr {[$box xMax] > $core_x}]
  foreach dropped [expr {[$box xMax] > $dropped_west ? $dropped_rows : {}}] {
    lassign $dropped x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      set off_rows 1
    }
  }
  if {$off_rows} {
    $inst setPlacementStatus NONE
    incr unplaced
  } else {
    $inst setPlacementStatus PLACED
  }
}
puts "reduced: $unplaced cells in the strip or on dropped rows left to be placed"

# Clip the blockages that reach into the strip
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] <= $core_x} {
    continue
  }
  set soft [$blockage isSoft]
  set corners [list [$box xMin] [$box yMin] [expr {min([$box xMax], $core_x)}] [$box yMax]]
  odb::dbBlockage_destroy $blockage
  if {[lindex $corners 2] > [lindex $corners 0]} {
    set clipped [odb::dbBlockage_create $block {*}$corners]
    if {$soft} {
      $clipped setSoft
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] xMax] > $die_x} {
    error "reduced: an obstruction reaches into the strip"
  }
}

# Keep global placement out of the tie rows under the delay macros. They are a dead end that
# only the channels and the block's edges lead out of, and at the lower density that the strip
# needs, the cells spread into them loaded both channels. The port-1 ties are moved into these
# rows after global placement, and the legalizer may still use them.
set tie_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $delay_master} {
    set tie_top [expr {min($tie_top, [[$inst getBBox] yMin] - [dbu $halo])}]
  }
}
[odb::dbBlockage_create $block [$core xMin] [$core yMin] $core_x $tie_top] setSoft

# Keep global placement out of the corner below the lower coefficient macro's east edge, as out of
# the channels' mouths. Every route between the east column and the rest of the block turns
# there, and repair buffers on those routes crowded it.
set coef_low ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $coef_master && ($coef_low eq "" || [[$inst getBBox] yMin] < [[$coef_low getBBox] yMin])} {
    set coef_low $inst
  }
}
set coef_box [$coef_low getBBox]
set corner [odb::dbBlockage_create $block \
  [expr {[$coef_box xMax] - [dbu $mouth_depth]}] [expr {[$coef_box yMin] - [dbu [expr {$halo + $mouth_reach}]]}] \
  [expr {[$coef_box xMax] + [dbu [expr {$halo + $mouth_reach}]]}] [expr {[$coef_box yMin] + [dbu $mouth_depth]}]]
$corner setSoft
puts [format "reduced: tie rows up to %.2f um and the corner below the east edge of %s kept free of global placement" \
  [expr {$tie_top / 1000.0}] [$coef_low getName]]

# Make the tracks again for the narrower die
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
source $platform_dir/make_tracks.tcl

# Move the east pins west with the edge, at the same heights and in the same shapes
set east_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    set on_east 0
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box xMax] == [$die xMax]} {
        set on_east 1
      }
    }
    if {!$on_east} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    foreach entry $boxes {
      lassign $entry layer x0 y0 x1 y1
      odb::dbBox_create $moved $layer [expr {$x0 - $shift}] $y0 [expr {$x1 - $shift}] $y1
    }
    $moved setPlacementStatus $status
    lappend east_pins [$bterm getName]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[[$bpin getBBox] xMax] > $die_x} {
      error "reduced: pin [$bterm getName] lies in the strip"
    }
  }
}
puts "reduced: [llength $east_pins] east pins moved west by $strip um"

# Set the scan chains aside for global placement: write each scan data pin with the pin or port
# that drives it, and free the pin. Placement joins them again. The driver is traced back through
# buffers and inverter pairs, which placement may take out.
proc chain_driver {net} {
  set found {}
  set parity 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$parity ? $found : [list port [$bterm getName]]}]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "reduced: scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {!$parity} {
      set found [list pin [$inst getName] [[$driver getMTerm] getName]]
    }
    set master_name [[$inst getMaster] getName]
    if {[regexp {__(clk)?inv_} $master_name]} {
      set parity [expr {1 - $parity}]
    } elseif {![regexp {__(buf|clkbuf|dlygate|clkdlybuf|dlymetal)} $master_name]} {
      return $found
    }
    set net [[$inst findITerm A] getNet]
  }
}
set links [open $results/scan_links.txt w]
set freed 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data ne "NULL" && [$scan_data getNet] ne "NULL"} {
    puts $links [list [$inst getName] {*}[chain_driver [$scan_data getNet]]]
    $scan_data disconnect
    incr freed
  }
}
close $links
puts "reduced: $freed scan data pins set aside in $results/scan_links.txt"

# Keep the frozen logic: later steps may size, buffer and clone, never rebuild logic
keep_logic

puts [format "reduced: die %.2f x %.2f um, core edge at %.2f um" \
  [expr {$die_x / 1000.0}] [expr {[$die dy] / 1000.0}] [expr {$core_x / 1000.0}]]
write_stage scan
