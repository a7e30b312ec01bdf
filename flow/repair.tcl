# Design repair of svc after placement

source [file join [file dirname [info script]] load.tcl]
read_stage placed
read_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement
report_scenes placed

# Buffer every port that switches, so that no port meets logic directly
buffer_ports

# Repair slew, capacitance and fanout; this also builds the buffer tree of scan_en
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
global_connect
legalize

# Report the scan enable tree
# Buffers and inverters are told by their Liberty function and followed through whichever output
# pin they have, since the kit's names and pins vary (bufinv is an inverter that drives Y).
proc copy_kind {master_name} {
  foreach lib_cell [get_lib_cells -quiet */$master_name] {
    if {[$lib_cell is_buffer]} {
      return buffers
    }
    if {[$lib_cell is_inverter]} {
      return inverters
    }
  }
  return {}
}
set block [ord::get_db_block]
set scan_cells [dict create buffers 0 inverters 0]
set scan_levels 0
set front [list [[$block findBTerm scan_en] getNet]]
while {[llength $front] > 0} {
  incr scan_levels
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set kind [copy_kind [[$inst getMaster] getName]]
      if {![$iterm isInputSignal] || $kind eq {}} {
        continue
      }
      dict incr scan_cells $kind
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set front $next
}
puts [format "repair: scan_en tree of %d buffers and %d inverters in %d levels" \
  [dict get $scan_cells buffers] [dict get $scan_cells inverters] [expr {$scan_levels - 1}]]

# Report the repaired design
estimate_parasitics -placement
report_scenes repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Repair the nets of the constant test controls last
repair_constant_nets placement
legalize

write_stage repaired
