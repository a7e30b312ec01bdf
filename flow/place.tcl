# Placement of svc

source [file join [file dirname [info script]] load.tcl]
# A revision with a stage between the power grid and placement names its database in PLACE_START
read_stage [expr {[info exists ::env(PLACE_START)] ? $::env(PLACE_START) : "pdn"}]

# Time the functional mode with scan_en left free, so that the shift paths are timed too
set ::svc_scan_free 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Place globally, timing- and routability-driven where the settings ask for it
# A start database with the same cells in less room may give its own density (PLACE_DENSITY)
if {[info exists ::env(PLACE_DENSITY)]} {
  set place_density $::env(PLACE_DENSITY)
}
set place_args [list -density $place_density]
if {$timing_driven} {
  lappend place_args -timing_driven
  if {$place_keep_resize ne ""} {
    lappend place_args -keep_resize_below_overflow $place_keep_resize
  }
}
if {$routability_driven} {
  lappend place_args -routability_driven
}
# A start database that is already placed goes on from its places (PLACE_INCREMENTAL=1)
if {[info exists ::env(PLACE_INCREMENTAL)] && $::env(PLACE_INCREMENTAL)} {
  lappend place_args -incremental
}
global_placement {*}$place_args

# Stitch the scan chains on the placed flip-flops. A start database that brings its own chains
# lists each scan data pin with the port or pin that drives it in SCAN_LINKS; they are joined
# again here, so that global placement was not pulled along the old chains.
if {[info exists ::env(SCAN_LINKS)]} {
  set block [ord::get_db_block]
  set links [open $::env(SCAN_LINKS)]
  set joined 0
  while {[gets $links line] >= 0} {
    lassign $line inst_name kind driver pin
    if {$kind eq "port"} {
      set net [[$block findBTerm $driver] getNet]
    } else {
      set net [[[$block findInst $driver] findITerm $pin] getNet]
    }
    [[$block findInst $inst_name] findITerm SCD] connect $net
    incr joined
  }
  close $links
  puts "place: $joined scan data pins joined to their chains again"
} else {
  source [file join [file dirname [info script]] scan_stitch.tcl]
}

# Give each tie output its own cell next to its load
foreach port {LO HI} {
  repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/$port
}

# Pull the ties of the delay macros' port 1 into the tie rows on the side that port 1 faces, one
# row in from the band's outer edge
set block [ord::get_db_block]
set core_y [[$block getCoreArea] yMin]
set band [expr {[dbu $halo] + $tie_rows * 2720}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $delay_master} {
    continue
  }
  set box [$inst getBBox]
  lassign [[$inst findITerm csb1] getAvgXY] found pin_x pin_y
  if {$pin_y < ([$box yMin] + [$box yMax]) / 2} {
    set tie_row_y [expr {$core_y + int(ceil(([$box yMin] - $band - $core_y) / 2720.0)) * 2720}]
  } else {
    set tie_row_y [expr {$core_y + int(floor(([$box yMax] + $band - 2720 - $core_y) / 2720.0)) * 2720}]
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^(csb1|clk1|addr1)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match *__conb* [[[$driver getInst] getMaster] getName]]} {
        [$driver getInst] setLocation [[$iterm getBBox] xMin] $tie_row_y
      }
    }
  }
}

# Connect the supplies of the cells added since the grid
global_connect

# Legalize; conb_1 next to some cells breaks npc.2, so it gets a site on either side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# Estimate timing on placement wires
estimate_parasitics -placement
check_setup -unconstrained_endpoints -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Report the functional paths alone too, since scan_en drives every flip-flop unbuffered until repair
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_tns
report_checks -path_delay max -format end -group_path_count 5

write_stage placed
write_verilog $results/placed.v
