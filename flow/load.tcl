# Stage loading

source [file join [file dirname [info script]] settings.tcl]
source $::env(PNR_HOOKS)
set_thread_count $::env(THREADS)

proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  set ::libraries_read $::env(LIB_FILES)
}

# The SRAM LEFs are the run-time copies that carry gate areas for the antenna checks
proc read_netlist {} {
  global platform_dir sram_lef_dir delay_master coef_master design
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  read_lef $sram_lef_dir/$delay_master.lef
  read_lef $sram_lef_dir/$coef_master.lef
  read_libraries
  read_verilog $::env(NETLIST)
  link_design $design
}

proc read_stage {name} {
  global results
  read_db $results/$name.odb
  read_libraries
}

proc write_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}

# Time both modes at the slow and the fast corner.
# The modes and scenes are made before the constraints are read, so that the port budgets of each
# SDC measure the tree at every corner. A session that read constraints into its default mode
# (before the clock tree) loses them at the first set_mode.
proc read_timing {} {
  global platform_dir
  set libraries [lsort -unique [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)]]
  foreach lib $libraries {
    if {![info exists ::libraries_read] || $lib ni $::libraries_read} {
      read_liberty $lib
      lappend ::libraries_read $lib
    }
  }
  set_mode func
  set_mode shift
  foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  }
  set ::svc_scan_free 1
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  set_mode func
  source $platform_dir/setRC.tcl
  set_dont_use $::env(DONT_USE)
}

# Repair the nets of test_mode with its case analysis lifted. Both modes hold the pin constant,
# so the timer gives these nets no slew, but sign-off holds them to the limit all the same.
# The case analysis stays lifted, so this comes after the stage's timing repair and reports.
proc repair_constant_nets {estimate} {
  global slew_margin cap_margin
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports test_mode]
  }
  set_mode func
  estimate_parasitics -$estimate
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
}

# Legalize; conb_1 next to some cells breaks npc.2, so it gets a site on either side
proc legalize {} {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  check_placement -verbose
}

# Worst slack, total negative slack and hold slack of each scene
proc report_scenes {stage} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts [format "%s: %-10s setup %7.3f ns, tns %9.3f ns, hold %7.3f ns" $stage $scene \
      [worst_slack -scene $scene -max] [total_negative_slack -scene $scene -max] [worst_slack -scene $scene -min]]
  }
}

# Scan twin of a flip-flop master, or nothing for a cell without one
proc scan_twin {master_name} {
  if {![regsub {^(sky130_fd_sc_hd__)(e?df)} $master_name {\1s\2} twin]} {
    return {}
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return {}
  }
  return $twin
}

# Standard-cell area in um2, without taps, fill and decap
proc cell_area {} {
  set area 0
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    if {[string match {*__tap*} [$master getName]] || [string match {*__fill*} [$master getName]] || [string match {*__decap*} [$master getName]]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

# Microns to database units, on the 5 nm manufacturing grid
proc dbu {microns} {
  return [expr {5 * round($microns * 200.0)}]
}

# Smallest value at or above a number that lies on a grid of origin and pitch
proc snap_up {value origin pitch} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-9) * $pitch}]
}
