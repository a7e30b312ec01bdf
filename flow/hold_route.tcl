# Routing of changed nets with every other wire held

source [file join [file dirname [info script]] load.tcl]
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_lef_dir/$delay_master.lef
read_lef $sram_lef_dir/$coef_master.lef
read_def $results/eco_edit.def
set block [ord::get_db_block]

# Read the nets to route and the cells whose pins change
set source [open $results/eco_changes.txt]
foreach line [split [read $source] \n] {
  switch -- [lindex $line 0] {
    rerouted {set changed [lrange $line 1 end]}
    pins {set pin_cells [lrange $line 1 end]}
  }
}
close $source
if {![info exists changed] || [llength $changed] == 0 || ![info exists pin_cells]} {
  error "hold-route: $results/eco_changes.txt lists no nets to route or no cells whose pins change"
}
set to_route [dict create]
foreach name $changed {
  dict set to_route $name 1
}

# Find the pins of those cells on the nets to route, with room for the router to reach them
set reach [dbu 0.14]
set areas {}
foreach name $pin_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "hold-route: no cell $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $to_route [$net getName]]} {
      continue
    }
    set box [$iterm getBBox]
    lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  # A cell with wiring of its own on met1, such as a flip-flop, takes its whole body
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq "met1"} {
      set box [$inst getBBox]
      lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] + 1}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] - 1}]]
      break
    }
  }
}
puts "hold-route: [llength $areas] pins to reach on [llength $pin_cells] cells"

proc overlaps {x0 y0 x1 y1} {
  foreach area $::areas {
    lassign $area ax0 ay0 ax1 ay1
    if {$x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1 && $y1 > $ay0} {
      return 1
    }
  }
  return 0
}

# Hold every other wire as special wiring
# The detailed router moves wires of other nets to make way, even fixed ones. It leaves special
# wiring alone. Only the nets with wire or vias on the release layers over those pins stay free,
# since those can shut them in, and a net with shapes on a held layer is never freed. A net to
# route that still has its wire only gains pins, and the router keeps that wire and adds to it,
# unless the wire reaches above the top layer, when it routes the net anew.
set access_layers $::env(RELEASE_LAYERS)
set held_layers $::env(HELD_LAYERS)
set top_layer $::env(TOP_LAYER)
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held_count 0
set boxes 0
set released {}
set extended {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  if {[dict exists $to_route [$net getName]]} {
    lappend extended [$net getName]
    continue
  }
  set box [$wire getBBox]
  if {[overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    set free 0
    set held 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set layers [list [[[$shape getTechVia] getBottomLayer] getName] [[[$shape getTechVia] getTopLayer] getName]]
        set layer [lindex $layers 0]
      } else {
        set layer [[$shape getTechLayer] getName]
        set layers [list $layer]
      }
      foreach name $layers {
        if {$name in $held_layers} {
          set held 1
        }
      }
      if {$layer in $access_layers && [overlaps [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        set free 1
      }
    }
    set free [expr {$free && !$held}]
    if {$free} {
      lappend released [$net getName]
      dict set to_route [$net getName] 1
      continue
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "hold-route: [$net getName] has a via that is not the technology's"
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held_count
}
puts "hold-route: $held_count nets held with $boxes shapes, [llength $released] nets free over those pins, [dict size $to_route] nets to route"
puts "hold-route: [llength $extended] of them keep their wire and only gain pins"
set list [open $results/eco_changes.txt a]
puts $list "free [lsort -dictionary $released]"
close $list

# Route the changed nets with new wire up to the top layer; the router mends their antennas with
# jumpers and diodes
# The global router checks every pin up to its top layer, the macros' too, so its range stays the
# flow's, and the layers above the top layer get no capacity.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set above 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {$above && [$layer getRoutingLevel] <= [[[[ord::get_db] getTech] findLayer $max_routing_layer] getRoutingLevel]} {
    set_global_routing_layer_adjustment [$layer getName] 1.0
  }
  if {[$layer getName] eq $top_layer} {
    set above 1
  }
}
global_route
set drc_report $results/route_drc.rpt
# Where the stage may add no cell, antennas are cured with metal bridges alone
set antenna_cure [expr {$::env(ROUTER_CELLS) ? {} : {-bridge_antennas}}]
detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations {*}$antenna_cure
set unrouted {}
foreach name [dict keys $to_route] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "hold-route: nets left without wire: $unrouted"
}
# Drop the held wiring before writing, since only the routed nets are taken from this design.
# Some held shapes are patches that DEF cannot give as special wires.
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    $net destroySWires
  }
}
write_def $results/eco_route.def

# Splice the new wiring into the edited design's DEF
# Each net of the NETS section is one statement from its '- name' line to the ';' that ends it.
proc read_nets {file} {
  set source [open $file]
  set nets [dict create]
  set in_nets 0
  set statement {}
  while {[gets $source line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
      continue
    }
    if {!$in_nets} {
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    append statement $line \n
    if {[regexp {;\s*$} $line]} {
      regexp {^\s*-\s+(\S+)} $statement found name
      dict set nets $name $statement
      set statement {}
    }
  }
  close $source
  return $nets
}
set routed [read_nets $results/eco_route.def]

# Find the cells that the router added, the antenna diodes
proc read_components {file} {
  set source [open $file]
  set components [dict create]
  set inside 0
  while {[gets $source line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)} $line found name]} {
      dict set components $name $line
    }
  }
  close $source
  return $components
}
set edited_components [read_components $results/eco_edit.def]
set diodes {}
dict for {name line} [read_components $results/eco_route.def] {
  if {![dict exists $edited_components $name]} {
    lappend diodes $line
  }
}
puts "hold-route: [llength $diodes] cells added by the router"
if {[llength $diodes] > 0 && !$::env(ROUTER_CELLS)} {
  error "hold-route: the router added cells, which this stage may not: [lmap line $diodes {lindex $line 1}]"
}
set source [open $results/eco_edit.def]
set target [open $results/eco_routed.def w]
set in_nets 0
set statement {}
set spliced 0
while {[gets $source line] >= 0} {
  if {[regexp {^COMPONENTS (\d+)} $line found count]} {
    set line "COMPONENTS [expr {$count + [llength $diodes]}] ;"
  } elseif {[regexp {^END COMPONENTS} $line]} {
    foreach diode $diodes {
      puts $target $diode
    }
  } elseif {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    append statement $line \n
    if {[regexp {;\s*$} $line]} {
      regexp {^\s*-\s+(\S+)} $statement found name
      if {[dict exists $to_route $name]} {
        set statement [dict get $routed $name]
        incr spliced
      }
      puts -nonewline $target $statement
      set statement {}
    }
    continue
  }
  puts $target $line
}
close $source
close $target
if {$spliced != [dict size $to_route]} {
  error "hold-route: spliced $spliced of [dict size $to_route] nets"
}
puts "hold-route: wiring of $spliced nets spliced into $results/eco_routed.def"
