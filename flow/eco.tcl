# Functional ECO of a routed svc database

source [file join [file dirname [info script]] load.tcl]
read_db $::env(START_DB)
read_libraries
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_timing

source [file join [file dirname [info script]] eco_timing.tcl]
report_extracted start
set registers $::env(ECO_REGISTERS)
puts "eco: start $::env(START_DB), reference $::env(ECO_NETLIST)"
puts "eco: registers whose next state the patch changes: $registers"

# Read the cells of the patched netlist
# The synthesized netlist is flat: one module, cell instances with named pins, no assigns.
set source [open $::env(ECO_NETLIST)]
set text [read $source]
close $source
set reference [dict create]
foreach {found master name body} [regexp -all -inline {\n\s*(sky130_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set pins [dict create]
  foreach {pin_found pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
    dict set pins $pin [string map {"\\" ""} $net]
  }
  dict set reference [string map {"\\" ""} $name] [list $master $pins]
}
unset text
puts "eco: [dict size $reference] cells in the patched netlist"
if {[dict size $reference] == 0} {
  error "eco: no cells read from $::env(ECO_NETLIST)"
}

proc output_pin {master_name pin} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set mterm [$master findMTerm $pin]
  if {$mterm eq "NULL"} {
    error "eco: $master_name has no pin $pin"
  }
  return [expr {[$mterm getIoType] eq "OUTPUT"}]
}

proc sequential {master_name} {
  set master [$::db findMaster $master_name]
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {__(s?e?df|dl|sdlclkp|dlclkp)} $master_name]
}

# Find the driver of each net of the patched netlist
# The macros' bus pins are not split, so a cone that reaches a macro's output stops with an error
# at that net.
set drivers [dict create]
dict for {name cell} $reference {
  lassign $cell master pins
  if {[[$db findMaster $master] isBlock]} {
    continue
  }
  dict for {pin net} $pins {
    if {[output_pin $master $pin]} {
      dict set drivers $net [list $name $pin]
    }
  }
}

# Collect the combinational fan-in cone of each changed register
# The cone stops at registers, macros, clock gates and ports, which the layout has under the
# same names.
set cone {}
set leaves {}
set pending {}
set targets {}
foreach register $registers {
  set matches [lsearch -all -inline -glob [dict keys $reference] "$register\$*"]
  if {[llength $matches] != 1} {
    error "eco: register $register matches [llength $matches] cells of the patched netlist"
  }
  set cell [lindex $matches 0]
  set net [dict get [lindex [dict get $reference $cell] 1] D]
  lappend targets $cell $net
  lappend pending $net
}
set visited [dict create]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $visited $net]} {
    continue
  }
  dict set visited $net 1
  if {![dict exists $drivers $net]} {
    lappend leaves $net
    continue
  }
  lassign [dict get $drivers $net] name pin
  lassign [dict get $reference $name] master pins
  if {[sequential $master]} {
    lappend leaves $net
    continue
  }
  lappend cone $name
  dict for {input input_net} $pins {
    if {![output_pin $master $input]} {
      lappend pending $input_net
    }
  }
}
puts "eco: cone of [llength $cone] cells and [llength $leaves] inputs"

# Find the layout's net for each input of the cone
# A net that drives exactly one buffer, beside its antenna diodes, is taken behind that buffer:
# every input port of the layout, and registers that the layout's repair buffered at their output.
# A weak register that drove the new logic's wire itself, beside its buffer, came out at 0.76 ns
# of slew against 0.75 ns in the reduced revision.
proc behind_buffer {layout} {
  set loads [lmap iterm [$layout getITerms] {
    if {![$iterm isInputSignal] || [string match *__diode* [[[$iterm getInst] getMaster] getName]]} continue
    set iterm
  }]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    if {[regexp {__(buf|clkbuf)_} [[[$load getInst] getMaster] getName]]} {
      foreach iterm [[$load getInst] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $layout
}

proc layout_net {net} {
  global drivers reference block
  if {[dict exists $drivers $net]} {
    lassign [dict get $drivers $net] name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: the layout has no cell $name"
    }
    set layout [[$inst findITerm $pin] getNet]
    if {$layout eq "NULL"} {
      error "eco: $name/$pin drives no net in the layout"
    }
    return [behind_buffer $layout]
  }
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    error "eco: $net is neither driven in the patched netlist nor a port of the layout"
  }
  return [behind_buffer [$bterm getNet]]
}

set nets [dict create]
foreach net $leaves {
  dict set nets $net [layout_net $net]
}

# Record the places of the start and the pins of each net
# A net is routed again when its pins differ from the start's at the end.
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

# Start incremental global routing before the netlist changes
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Copy the cone into the layout
# New cells and nets take the prefix eco_ and a number.
set added {}
set number 0
foreach name $cone {
  set master [lindex [dict get $reference $name] 0]
  set inst [odb::dbInst_create $block [$db findMaster $master] eco_cell_$number]
  dict set copies $name $inst
  lappend added $inst
  incr number
}
set number 0
foreach name $cone {
  lassign [dict get $reference $name] master pins
  set inst [dict get $copies $name]
  dict for {pin net} $pins {
    if {![dict exists $nets $net]} {
      set layout [odb::dbNet_create $block eco_net_$number]
      incr number
      dict set nets $net $layout
    }
    [$inst findITerm $pin] connect [dict get $nets $net]
  }
}

# Move each changed register to its new next-state net
set old_nets {}
foreach {cell net} $targets {
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "eco: the layout has no register $cell"
  }
  set iterm [$inst findITerm D]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $net]
  puts "eco: $cell takes [[dict get $nets $net] getName]"
}

# Remove the cells that drive nothing now
# Only combinational cells are removed, starting from the registers' old next-state nets.
set removed {}
set pending [lmap net $old_nets {$net getName}]
while {[llength $pending] > 0} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver eq {} || [sequential [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$input getSigType] ni {POWER GROUND} && ![$iterm isOutputSignal]} {
      lappend pending [$input getName]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "eco: [llength $added] cells of the cone added, [llength $removed] removed"
puts "eco: removed [lsort -dictionary $removed]"

# Place each new cell at the mean of the cells that it joins
# Cells that join only new cells take their places from the rounds before.
set placed [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ($neighbour in $added && ![dict exists $placed [$neighbour getName]])} {
          continue
        }
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      set x [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
if {[dict size $placed] != [llength $added]} {
  error "eco: [expr {[llength $added] - [dict size $placed]}] new cells have no placed neighbour"
}

# Legalize the new cells alone
# Every cell of the start is locked, so that only the new cells move.
proc legalize_new {} {
  global block start_places
  foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  legalize
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} {
      continue
    }
    lassign [dict get $start_places $name] location status
    $inst setPlacementStatus $status
    if {$location ne [$inst getLocation]} {
      incr moved
      puts "eco: start cell $name moved"
    }
  }
  if {$moved > 0} {
    error "eco: legalization moved $moved cells of the start"
  }
}
legalize_new

# Repair slew, load and setup on the new logic alone
# The cells of the start and every net whose pins did not change are held, so the repair can only
# size the new cells and buffer the nets that the edit touched. The cone's cells come from
# synthesis at small sizes, and some of them drive wires across the fabric logic.
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set held_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
# The new nets route around the start's held wiring, so their wires come out longer than the
# placement estimate. At the flow's margin of 20% they reached 0.98 ns of slew against 0.75 ns, so
# the new logic keeps half of each limit in hand.
set eco_margin 50
estimate_parasitics -placement
repair_design -slew_margin $eco_margin -cap_margin $eco_margin
repair_timing -setup -setup_margin $setup_margin
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    $inst setDoNotTouch [lindex [dict get $start_places [$inst getName]] 2]
  }
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
legalize_new

# Give every new cell the prefix eco_
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} {
    if {![string match eco_* [$inst getName]]} {
      $inst rename eco_[$inst getName]
    }
    lappend added [$inst getName]
  }
}
puts "eco: [llength $added] cells added after repair"

# Take the wires off the nets whose pins changed
# flow/eco_route.tcl routes them with every other wire held in place.
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} {
    continue
  }
  lappend rerouted $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set rerouted [lsort -dictionary $rerouted]
puts "eco: [llength $rerouted] nets to route: $rerouted"
global_connect
global_route -end_incremental

# Write the lists for the run record and the edited design
set list [open $results/eco_changes.txt w]
puts $list "added [lsort -dictionary $added]"
puts $list "removed [lsort -dictionary $removed]"
puts $list "rerouted $rerouted"
close $list
write_db $results/eco_edit.odb
write_def $results/eco_edit.def
