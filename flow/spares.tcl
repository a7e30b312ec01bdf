# Spare cells of svc

source [file join [file dirname [info script]] load.tcl]
read_db $::env(START_DB)
read_libraries
set block [ord::get_db_block]
set db [ord::get_db]
puts "spares: start $::env(START_DB)"

# Place the cells for wire length alone when the start is not placed yet (SPARE_EARLY=1), so that
# the denser clusters find the registers that they serve. Only fixed cells then take sites.
set early [expr {[info exists ::env(SPARE_EARLY)] && $::env(SPARE_EARLY)}]
if {$early} {
  global_placement -density $place_density
}

# Cluster recipes
# A general cluster covers the usual late fixes: inversions, gating terms, a select and a retimed
# bit. The compare cluster beside the AHB slave and the settings hand-over holds the zero tests of
# two 16-bit register fields and the gates to set a field against two bounds or a constant. The datapath cluster beside the
# axis logic holds adders' parts and selects. Wide ORs have an output stage and wide NORs and
# NANDs come at twice the drive, since a NOR4 of the smallest size gives 0.9 ns of transition at
# the slow corner into 10 fF. Gates whose output leaves a cluster drive through its buffers.
set recipes {
  general {
    inv_2 2 buf_2 2 nand2_2 1 nor2_2 1 nand3_1 1 nor3_1 1 a21oi_2 1 o21ai_2 1
    mux2_2 1 xor2_1 1 and4_2 1 dfrtp_1 1
  }
  compare {
    inv_2 2 buf_2 2 nand2_2 2 nor2_2 2 or4_1 8 nor4_2 2 nand4_2 1 a21oi_2 1 o21ai_2 1 xnor2_1 2
    mux2_2 1 dfrtp_1 1
  }
  datapath {
    inv_2 2 buf_2 2 nand2_1 2 nor2_1 2 xor2_1 2 xnor2_1 2 maj3_1 1 a21oi_1 2 o21ai_1 2
    mux2_1 2 a22oi_1 1 dfrtp_1 2
  }
}
set tie_master sky130_fd_sc_hd__conb_1

# Find the macros and the channels between them
# A channel is the gap between two neighbouring macros of a row or a column, and no spare goes
# there, since it carries the macros' wiring.
set dbu_um [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu_um}]
}
set delay_macros {}
set coef_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $delay_master {lappend delay_macros $inst} \
    $coef_master {lappend coef_macros $inst}
}
if {[llength $delay_macros] != 4 || [llength $coef_macros] != 2} {
  error "spares: found [llength $delay_macros] delay and [llength $coef_macros] coefficient macros"
}
set delay_macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $delay_macros]
set coef_macros [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $coef_macros]
set channels {}
foreach left [lrange $delay_macros 0 end-1] right [lrange $delay_macros 1 end] {
  set a [$left getBBox]
  set b [$right getBBox]
  lappend channels [list [$a xMax] [$a yMin] [$b xMin] [$a yMax]]
}
set a [[lindex $coef_macros 0] getBBox]
set b [[lindex $coef_macros 1] getBBox]
lappend channels [list [$a xMin] [$a yMax] [$a xMax] [$b yMin]]

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] $row]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [::tcl::mathfunc::min {*}[dict keys $rows]]
set taken [dict create]
set wiring [dict create]
set run_cache [dict create]
proc take {x0 y0 x1 y1 {kind cell}} {
  global taken wiring run_cache row_height row_base
  set y [expr {$row_base + max(0, ($y0 - $row_base) / $row_height) * $row_height}]
  for {} {$y < $y1} {incr y $row_height} {
    if {$y + $row_height <= $y0} {
      continue
    }
    if {$kind eq "cell"} {
      dict lappend taken $y [list $x0 $x1]
      dict unset run_cache $y
    } else {
      dict lappend wiring $y [list $x0 $x1 $kind]
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {$early && ![$inst isFixed]} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    take [expr {[$box xMin] - [dbu $halo]}] [expr {[$box yMin] - [dbu $halo]}] \
      [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMax] + [dbu $halo]}]
    continue
  }
  set pad [expr {[[$inst getMaster] getName] eq $tie_master ? $site_width : 0}]
  take [expr {[$box xMin] - $pad}] [$box yMin] [expr {[$box xMax] + $pad}] [$box yMax]
}

# Read the nets that an earlier round of this stage routed past the slew limit or the antenna rule
# No spare goes under their wire on li1 or met1 in this round, so that they keep their routes.
set kept_nets [dict create]
if {[info exists ::env(SPARE_KEEP_OFF)] && [file exists $::env(SPARE_KEEP_OFF)]} {
  set source [open $::env(SPARE_KEEP_OFF)]
  foreach line [split [string trim [read $source]] \n] {
    set name [string map {\\[ [ \\] ]} [string trim $line]]
    if {$name eq ""} {
      continue
    }
    if {[$block findNet $name] eq "NULL"} {
      error "spares: no net $name, which $::env(SPARE_KEEP_OFF) names"
    }
    dict set kept_nets $name 1
  }
  close $source
}
puts "spares: [dict size $kept_nets] nets whose wire no spare may cover"

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set wired 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set kept [dict exists $kept_nets [$net getName]]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$kept && $layer in {li1 met1}} {
      take [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    } elseif {$layer in {li1 met1 met2}} {
      take [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $layer
      incr wired
    }
  }
}
puts "spares: $wired wire shapes on li1, met1 and met2 over the rows"

set core [$block getCoreArea]
# Move a point out of the macros, their halos and the channels to the nearest row
# Soft blockages steer the global placer's density and do not bind spares, except those at the
# channels' mouths.
proc overlapping {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
set keepouts $channels
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set mouth 0
  foreach channel $channels {
    if {[overlapping $area $channel]} {
      set mouth 1
    }
  }
  if {![$blockage isSoft] || $mouth} {
    lappend keepouts $area
  }
}
foreach inst [concat $delay_macros $coef_macros] {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - [dbu $halo]}] [expr {[$box yMin] - [dbu $halo]}] \
    [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMax] + [dbu $halo]}]]
}
foreach keepout $keepouts {
  take {*}$keepout
}
proc on_row {x y} {
  global rows row_base row_height keepouts
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  set row_y [expr {$row_base + (($y - $row_base) / $row_height) * $row_height}]
  if {$y < $row_base || ![dict exists $rows $row_y]} {
    return 0
  }
  foreach segment [dict get $rows $row_y] {
    lassign $segment x0 x1
    if {$x >= $x0 && $x < $x1} {
      return 1
    }
  }
  return 0
}
proc settle {point {reach 1000}} {
  lassign $point x y
  set step [dbu 1]
  for {set distance 0} {$distance <= [dbu $reach]} {incr distance $step} {
    foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
      set px [expr {$x + $dx * $distance}]
      set py [expr {$y + $dy * $distance}]
      if {[on_row $px $py]} {
        return [list $px $py]
      }
    }
  }
  return {}
}
# Place the clusters on a grid
# The grid's pitch is half the delay macros' pitch. Its columns pass the mouths of the delay
# channels and one of its rows the east mouth of the coefficient channel, so the registers in the
# channels are served from their ends. Every grid point on a row outside the macros, their halos,
# the blockages and the channels takes a cluster, which puts rows of clusters in the middle strip,
# the east column, the south rows and the rows above the upper coefficient macro.
set first [[lindex $delay_macros 0] getBBox]
set second [[lindex $delay_macros 1] getBBox]
set pitch [expr {([$second xMin] - [$first xMin]) / 2}]
set column0 [expr {([$first xMax] + [$second xMin]) / 2}]
while {$column0 - $pitch > [$core xMin]} {
  set column0 [expr {$column0 - $pitch}]
}
set row0 [expr {([lindex $channels end 1] + [lindex $channels end 3]) / 2}]
while {$row0 - $pitch > [$core yMin]} {
  set row0 [expr {$row0 - $pitch}]
}
set clusters {}
set column 0
for {set x $column0} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
  set row 0
  for {set y $row0} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
    set point [settle [list $x $y] [expr {[um $pitch] / 10}]]
    if {$point ne {}} {
      lappend clusters [list g${column}_$row general {*}$point]
    }
    incr row
  }
  incr column
}

# Add the denser clusters at the registers of the logic that they serve
# The hand-over's fabric side lies around the lower coefficient macro, so its cluster is moved to
# the nearest rows.
proc centroid {patterns} {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        break
      }
    }
  }
  if {[llength $xs] == 0} {
    error "spares: no register matches $patterns"
  }
  return [list [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

foreach {name recipe patterns} {
  regs compare {u_ahb.* u_regs.*}
  handover compare {u_cdc.held_* u_cdc.req* u_cdc.response_data*}
  merge datapath {u_merge.* u_unwrap_*}
  grid datapath {u_grid.*}
} {
  set point [settle [centroid $patterns]]
  if {$point eq {}} {
    error "spares: no row within 1 mm of the registers of $patterns"
  }
  lappend clusters [list $name $recipe {*}$point]
}
puts "spares: [llength $clusters] clusters, grid pitch [format %.1f [um $pitch]] um"
foreach cluster $clusters {
  lassign $cluster name recipe x y
  puts [format "spares: cluster %-8s %-8s at (%.1f, %.1f) um" $name $recipe [um $x] [um $y]]
}


# Free runs of a row at height y, as site-aligned intervals
proc free_runs {y} {
  global rows taken site_width run_cache
  if {[dict exists $run_cache $y]} {
    return [dict get $run_cache $y]
  }
  set runs {}
  if {![dict exists $rows $y]} {
    return {}
  }
  set occupied [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  foreach segment [dict get $rows $y] {
    lassign $segment x0 x1 orient row
    set start $x0
    foreach interval $occupied {
      lassign $interval a b
      if {$b <= $start || $a >= $x1} {
        continue
      }
      set a [expr {$x0 + int(floor(double($a - $x0) / $site_width)) * $site_width}]
      if {$a - $start >= $site_width} {
        lappend runs [list $start $a $orient]
      }
      set start [expr {max($start, $x0 + int(ceil(double($b - $x0) / $site_width)) * $site_width)}]
    }
    if {$x1 - $start >= $site_width} {
      lappend runs [list $start $x1 $orient]
    }
  }
  dict set run_cache $y $runs
  return $runs
}

# Extra cost of a span of a row under signal wiring
# A net with wire on li1 or met1 over a spare must be routed again for the spare's pins, and one
# on met2 may have to be, so such sites count as further away.
set wiring_cost [dict create li1 [dbu 30] met1 [dbu 30] met2 [dbu 10]]
proc wiring_under {y a b} {
  global wiring wiring_cost
  set cost 0
  if {[dict exists $wiring $y]} {
    foreach span [dict get $wiring $y] {
      lassign $span x0 x1 kind
      if {$x0 < $b && $x1 > $a} {
        set cost [expr {max($cost, [dict get $wiring_cost $kind])}]
      }
    }
  }
  return $cost
}

# Put each cluster's cells into the free sites nearest its point
# The widest cells go first, and each takes the free position of least cost.
set reach_step [dbu 20]
set reach_max [dbu 200]
set placed {}
set cluster_cells [dict create]
proc place_cell {name master_name cx cy pad} {
  global db block rows site_width reach_step reach_max row_height
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  set width [expr {[$master getWidth] + 2 * $pad}]
  for {set reach $reach_step} {$reach <= $reach_max} {incr reach $reach_step} {
    set best {}
    dict for {y segments} $rows {
      if {abs($y + $row_height / 2 - $cy) > $reach} {
        continue
      }
      foreach run [free_runs $y] {
        lassign $run a b orient
        if {$b - $a < $width || $b < $cx - $reach || $a > $cx + $reach} {
          continue
        }
        set x [expr {min(max($cx - $width / 2, $a), $b - $width)}]
        set x [expr {$a + (($x - $a) / $site_width) * $site_width}]
        set cost [expr {abs($x + $width / 2 - $cx) + abs($y + $row_height / 2 - $cy)}]
        incr cost [wiring_under $y $x [expr {$x + $width}]]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $x $y $orient]
        }
      }
    }
    if {$best ne {}} {
      lassign $best cost x y orient
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation [expr {$x + $pad}] $y
      $inst setPlacementStatus PLACED
      take $x $y [expr {$x + $width}] [expr {$y + $row_height}]
      return $inst
    }
  }
  error "spares: no free sites within [format %.0f [expr {$reach_max / 1000.0}]] um of the point of $name"
}

foreach cluster $clusters {
  lassign $cluster cluster_name recipe cx cy
  set cells {}
  dict for {cell count} [dict get $recipes $recipe] {
    for {set number 0} {$number < $count} {incr number} {
      lappend cells sky130_fd_sc_hd__$cell
    }
  }
  set cells [lsort -command {apply {{a b} {
    expr {[[$::db findMaster $b] getWidth] - [[$::db findMaster $a] getWidth]}
  }}} $cells]
  set members [list [place_cell spare_${cluster_name}_tie $tie_master $cx $cy $site_width]]
  set number 0
  foreach master_name $cells {
    lappend members [place_cell [format spare_%s_%02d $cluster_name $number] $master_name $cx $cy 0]
    incr number
  }
  dict set cluster_cells $cluster_name [list $recipe $cx $cy $members]
}

# Tie every input of each cluster to its tie cell's low output
# The flip-flops' clock, data and reset pins are tied too, so each holds 0 and takes no clock.
set tie_nets {}
set spare_count 0
set spare_area 0
set list [open $results/spare_cells.txt w]
puts $list "# cluster recipe x_um y_um cell master x_um y_um"
dict for {cluster_name cluster} $cluster_cells {
  lassign $cluster recipe cx cy members
  set net [odb::dbNet_create $block spare_${cluster_name}_low]
  lappend tie_nets [$net getName]
  foreach inst $members {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    puts $list [format "%s %s %.2f %.2f %s %s %.2f %.2f" $cluster_name $recipe [um $cx] [um $cy] \
      [$inst getName] [$master getName] [um $x] [um $y]]
    if {[$master getName] eq $tie_master} {
      [$inst findITerm LO] connect $net
      continue
    }
    incr spare_count
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
  }
}
close $list

# Leave the function's cells unplaced again, since their places only served the centroids
if {$early} {
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && ![string match spare_* [$inst getName]]} {
      $inst setPlacementStatus UNPLACED
    }
  }
}
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
global_connect
if {!$early} {
  check_placement -verbose
}
puts [format "spares: %d spare cells of %.1f um2 in %d clusters, each with its tie cell" \
  $spare_count $spare_area [dict size $cluster_cells]]

# Write the edited design
if {$early} {
  # Fix the clusters ahead of global placement, and keep repair off them and their tie nets
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
    }
  }
  foreach net_name $tie_nets {
    [$block findNet $net_name] setDoNotTouch 1
  }
  write_db $results/spared.odb
  write_def $results/spared.def
} else {
  # Record the nets to route
  set list [open $results/eco_changes.txt w]
  puts $list "added [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match spare_* [$inst getName]] ? [$inst getName] : [continue]}
  }]]"
  puts $list "removed"
  puts $list "pins [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match spare_* [$inst getName]] ? [$inst getName] : [continue]}
  }]]"
  puts $list "rerouted [lsort -dictionary $tie_nets]"
  close $list
  write_db $results/eco_edit.odb
  write_def $results/eco_edit.def
}
