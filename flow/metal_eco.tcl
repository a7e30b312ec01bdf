# Metal-only ECO of svc: refuse a start with a ratio outside 16.0 to 64.0

source [file join [file dirname [info script]] load.tcl]
read_db $::env(START_DB)
read_libraries
set block [ord::get_db_block]
set db [ord::get_db]
puts "metal-eco: start $::env(START_DB)"

# Gate list of the change
# Release 1.1's refusal stands as its inverse, eco_cell_11, an OR4 of the terms that block a
# start (eco_cell_11/A and /D, the index compare at eco_cell_22/A and the write flag, which
# eco_cell_35 takes beside three GRID_STEP bits) and of the GRID_STEP bits. Its output
# feeds eco_cell_3/B1 and the inverter eco_cell_28, whose output feeds eco_cell_15/A2 and
# eco_cell_16/A1. The new logic compares RATIO with 0x1000 and 0x4000, ORs the result's inverse
# with the same start terms and NANDs that with eco_cell_11's output, so that the new net is the
# refusal of release 1.2. The inputs eco_cell_15/A2, eco_cell_16/A1 and eco_cell_28/A move to it,
# and eco_cell_3/B1 moves to eco_cell_28's output, its inverse.
#
# The list keeps the load that it adds to the start's nets small, since several of them were near
# the slew limit before the change. RATIO bits 14 and 15, which two gates read, are taken once
# each through a buffer. The list has no NOR4 and no XNOR, whose weak outputs drove short wires
# in the cluster at 1.09 and 0.95 ns of slew, so a multiplexer with one input low takes the AND
# of the two compares.
#
# Each line gives the gate, the spare's function, its input pins with their nets, and its output
# net. A net is a new one named by the list, a pin of the layout (CELL/PIN) whose net is taken, a
# register (REGISTER!) whose output is taken, or low, which leaves the pin on its cluster's tie
# net.
set gate_list {
  ratio_14       buf   {A u_regs.ratio[14]!}                                                           ratio_14
  ratio_15       buf   {A u_regs.ratio[15]!}                                                           ratio_15
  ratio_any_a    or4   {A u_regs.ratio[0]! B u_regs.ratio[1]! C u_regs.ratio[2]! D u_regs.ratio[3]!}    ratio_any_a
  ratio_any_b    or4   {A u_regs.ratio[4]! B u_regs.ratio[5]! C u_regs.ratio[6]! D u_regs.ratio[7]!}    ratio_any_b
  ratio_any_c    or4   {A u_regs.ratio[8]! B u_regs.ratio[9]! C u_regs.ratio[10]! D u_regs.ratio[11]!}  ratio_any_c
  ratio_any_d    or4   {A u_regs.ratio[12]! B u_regs.ratio[13]! C low D low}                            ratio_any_d
  ratio_low_bits or4   {A ratio_any_a B ratio_any_b C ratio_any_c D ratio_any_d}                        ratio_low_bits
  ratio_from_16  or4   {A ratio_any_d B ratio_14 C ratio_15 D low}                                      ratio_from_16
  ratio_to_64    a21oi {A1 ratio_14 A2 ratio_low_bits B1 ratio_15}                                      ratio_to_64
  ratio_inside   mux2  {A0 low A1 ratio_to_64 S ratio_from_16}                                          ratio_inside
  read_flag      inv   {A u_ahb.phase_write!}                                                          read_flag
  start_clear    or4   {A eco_cell_11/A B eco_cell_11/D C eco_cell_22/A D read_flag}                  start_clear
  ratio_pass     or4   {A start_clear B ratio_inside C low D low}                                      ratio_pass
  refused        nand2 {A eco_cell_11/X B ratio_pass}                                                  refused
}
# Move the refusal's readers
set rewired {eco_cell_15/A2 refused eco_cell_16/A1 refused eco_cell_28/A refused eco_cell_3/B1 eco_cell_28/Y}

# The gates take spares from the compare cluster beside the register file, each the free spare of
# its function nearest the cells that drive its inputs. Every function of the list is in that
# cluster, and a gate taken from the next cluster, 300 um further, drove the refusal at 1.44 ns of
# slew.
set clusters {regs}

# Record the pins of every net before the change
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}
set start_cells [llength [$block getInsts]]

# Find a net of the list
# Instance names carry the netlist's escapes before brackets, which are dropped to compare.
set new_nets [dict create]
proc find_net {name} {
  global block new_nets
  if {[regexp {^(.+)!$} $name found register]} {
    set matches [lmap inst [$block getInsts] {
      expr {[string first "$register\$" [string map {\\ {}} [$inst getName]]] == 0 ? $inst : [continue]}
    }]
    if {[llength $matches] != 1} {
      error "metal-eco: register $register matches [llength $matches] cells"
    }
    set net [[[lindex $matches 0] findITerm Q] getNet]
  } elseif {[regexp {^(.+)/(\w+)$} $name found cell pin]} {
    set inst [$block findInst $cell]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      error "metal-eco: no pin $name in the layout"
    }
    set net [[$inst findITerm $pin] getNet]
  } else {
    if {![dict exists $new_nets $name]} {
      dict set new_nets $name [odb::dbNet_create $block metal_eco_$name]
    }
    set net [dict get $new_nets $name]
  }
  if {$net eq "NULL"} {
    error "metal-eco: $name has no net"
  }
  return $net
}

# Take the free spare of a function nearest a point, from the clusters of the change
# A spare is free while its inputs are all on its cluster's tie net.
proc tie_net {inst} {
  regexp {^spare_(.+)_\d+$} [$inst getName] found cluster
  return [$::block findNet spare_${cluster}_low]
}
set used {}
proc take_spare {function x y} {
  global block clusters used
  set best {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name in $used || ![regexp "__${function}_\\d+\$" [[$inst getMaster] getName]]} {
      continue
    }
    set member 0
    foreach cluster $clusters {
      if {[regexp "^spare_${cluster}_\\d+\$" $name]} {
        set member 1
      }
    }
    if {!$member} {
      continue
    }
    set tie [tie_net $inst]
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
        set free 0
      }
    }
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$free && ($best eq {} || $distance < [lindex $best 0])} {
      set best [list $distance $inst]
    }
  }
  if {$best eq {}} {
    error "metal-eco: clusters $clusters have no free $function"
  }
  set inst [lindex $best 1]
  lappend used [$inst getName]
  return $inst
}

# Mean place of the cells that drive a gate's inputs
proc drivers_centre {nets} {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    error "metal-eco: a gate has no driven input"
  }
  return [list [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Find every net before any pin moves
set connections {}
foreach {gate function inputs output} $gate_list {
  set pins {}
  foreach {pin name} $inputs {
    lappend pins $pin [expr {$name eq "low" ? "low" : [find_net $name]}]
  }
  lappend connections $gate $function $pins [find_net $output]
}
set moves {}
foreach {pin name} $rewired {
  lassign [split $pin /] cell pin_name
  lappend moves [[$block findInst $cell] findITerm $pin_name] [find_net $name]
}

# Wire the spares
set spares {}
foreach {gate function pins output} $connections {
  set inputs [lmap {pin net} $pins {expr {$net eq "low" ? [continue] : $net}}]
  set inst [take_spare $function {*}[drivers_centre $inputs]]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "metal-eco: [$inst getName] has no pin $pin"
    }
    if {$net ne "low"} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && ![dict exists $pins $pin]} {
      error "metal-eco: $gate leaves input $pin of [$inst getName] unnamed"
    }
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  lappend spares [$inst getName]
  puts [format "metal-eco: %-14s %-6s on %-18s %s" $gate $function [$inst getName] [[$inst getMaster] getName]]
}

# Move the three gates' inputs to the new terms
foreach {iterm net} $moves {
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  puts "metal-eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from [$old_net getName] to [$net getName]"
}
if {[llength [$block getInsts]] != $start_cells} {
  error "metal-eco: the cell count changed"
}

# Take the wires off the nets that lost a pin
# A net that only gains pins keeps its wire, which the router extends to the new pins.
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
  set lost [expr {![dict exists $start_pins $name]}]
  if {!$lost} {
    set pins [net_pins $net]
    foreach pin [dict get $start_pins $name] {
      if {$pin ni $pins} {
        set lost 1
      }
    }
  }
  if {$lost && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set rerouted [lsort -dictionary $rerouted]
puts "metal-eco: [llength $spares] spares wired, [expr {[llength $moves] / 2}] inputs moved, [llength $rerouted] nets to route: $rerouted"

# Write the lists for the run record and the edited design
set list [open $results/eco_changes.txt w]
puts $list "added"
puts $list "removed"
puts $list "pins [lsort -dictionary $spares]"
puts $list "rerouted $rerouted"
close $list
write_db $results/eco_edit.odb
write_def $results/eco_edit.def
