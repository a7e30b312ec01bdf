# Metal-only ECO of svc: refuse a start with a ratio outside 16.0 to 64.0

source [file join [file dirname [info script]] load.tcl]
read_db $::env(START_DB)
read_libraries
set block [ord::get_db_block]
set db [ord::get_db]
puts "metal-eco: start $::env(START_DB)"

# Gate list of the change
# The release 1.1 refusal is eco_cell_3, an AND of the start term (the write of CTRL with ENABLE
# set, pins A and D and part of B) and the zero-pitch compare (parts of B and C). The new logic
# compares RATIO with 0x1000 and 0x4000, gates the result with the same start term, and ORs it into
# the refusal, whose loads it takes over. The start term's address compare is made again from the
# slave's index registers, since the small gate that makes it in release 1.1 cannot drive the
# wire to the cluster within the slew limit. Each line gives the gate, the spare's function, its
# input pins with their nets, and its output net. A net is a new one named by the list, a pin of
# the layout (CELL/PIN) whose net is taken, a register (REGISTER!) whose output is taken, or low,
# which leaves the pin on the cluster's tie net.
set gate_list {
  ratio_any_a    or4   {A u_regs.ratio[0]! B u_regs.ratio[1]! C u_regs.ratio[2]! D u_regs.ratio[3]!}    ratio_any_a
  ratio_any_b    or4   {A u_regs.ratio[4]! B u_regs.ratio[5]! C u_regs.ratio[6]! D u_regs.ratio[7]!}    ratio_any_b
  ratio_any_c    or4   {A u_regs.ratio[8]! B u_regs.ratio[9]! C u_regs.ratio[10]! D u_regs.ratio[11]!}  ratio_any_c
  ratio_any_d    or4   {A u_regs.ratio[12]! B u_regs.ratio[13]! C low D low}                            ratio_any_d
  ratio_low_bits or4   {A ratio_any_a B ratio_any_b C ratio_any_c D ratio_any_d}                        ratio_low_bits
  ratio_from_16  or4   {A ratio_any_d B u_regs.ratio[14]! C low D low}                                  ratio_from_16
  ratio_to_64    a21oi {A1 u_regs.ratio[14]! A2 ratio_low_bits B1 u_regs.ratio[15]!}                    ratio_to_64
  ratio_outside  nand2 {A ratio_from_16 B ratio_to_64}                                                 ratio_outside
  start_ratio_n  nand2 {A eco_cell_3/A B ratio_outside}                                                start_ratio_n
  index_other    or4   {A u_ahb.phase_index[0]! B u_ahb.phase_index[1]! C u_ahb.phase_index[2]! D u_ahb.phase_index[3]!} index_other
  refuse_ratio   nor4  {A eco_cell_14/A B index_other C eco_cell_26/C D start_ratio_n}                 refuse_ratio
  refuse_n       nor2  {A eco_cell_3/X B refuse_ratio}                                                 refuse_n
  refuse         inv   {A refuse_n}                                                                    refuse
}
# The loads of the release 1.1 refusal move to the new one
set takeover {eco_cell_3/X refuse}
set cluster regs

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

# Take a free spare of a function from the cluster
# A spare is free while its inputs are all on its cluster's tie net.
set tie_net [$block findNet spare_${cluster}_low]
if {$tie_net eq "NULL"} {
  error "metal-eco: no tie net of cluster $cluster"
}
set used {}
proc take_spare {function} {
  global block cluster tie_net used
  foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    if {![string match spare_${cluster}_* $name] || $name in $used
        || ![regexp "__${function}_\\d+\$" [[$inst getMaster] getName]]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
        set free 0
      }
    }
    if {$free} {
      lappend used $name
      return $inst
    }
  }
  error "metal-eco: cluster $cluster has no free $function"
}

# Find every net before any pin moves
set connections {}
foreach {gate function inputs output} $gate_list {
  set pins {}
  foreach {pin name} $inputs {
    lappend pins $pin [expr {$name eq "low" ? $tie_net : [find_net $name]}]
  }
  lappend connections $gate $function $pins [find_net $output]
}
lassign $takeover from to
set old_net [find_net $from]
set new_net [find_net $to]
set moved [lmap iterm [$old_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

# Wire the spares
set spares {}
foreach {gate function pins output} $connections {
  set inst [take_spare $function]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "metal-eco: [$inst getName] has no pin $pin"
    }
    if {$net ne $tie_net} {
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

# Move the loads of the release 1.1 refusal to the new one
foreach iterm $moved {
  $iterm disconnect
  $iterm connect $new_net
  puts "metal-eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from [$old_net getName] to [$new_net getName]"
}
if {[llength [$block getInsts]] != $start_cells} {
  error "metal-eco: the cell count changed"
}

# Take the wires off the nets whose pins changed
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
puts "metal-eco: [llength $spares] spares wired, [llength $moved] loads moved, [llength $rerouted] nets to route: $rerouted"

# Write the lists for the run record and the edited design
set list [open $results/eco_changes.txt w]
puts $list "added"
puts $list "removed"
puts $list "pins [lsort -dictionary $spares]"
puts $list "rerouted $rerouted"
close $list
write_db $results/eco_edit.odb
write_def $results/eco_edit.def
