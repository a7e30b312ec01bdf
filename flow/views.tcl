# Timing views of svc at one corner

source [file join [file dirname [info script]] load.tcl]
set corner $::env(CORNER)
set views $results/views
read_db $results/final.odb
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}

# Refuse a session that holds another corner's cells.
# With two corners loaded, a view takes the slow corner's delays at the fast one and hides hold misses.
foreach lib [get_libs *] {
  set name [get_name $lib]
  if {[string match sky130_fd_sc_hd__* $name] && $name ne "sky130_fd_sc_hd__$corner"} {
    error "views: $name is loaded in the session of $corner"
  }
}
if {[llength [get_libs sky130_fd_sc_hd__$corner]] != 1} {
  error "views: the cells of $corner are not loaded"
}

# Make the sign-off modes and the mode of the timing view, one scene each at this corner
foreach mode {func shift view} {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty $::env(CORNER_LIB_FILES)
}
set_mode func

# Extract with the corner's rules; the timer takes the parasitics from the SPEF
set spef $views/${design}_$corner.spef
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $spef
read_spef $spef

# Read the constraints as sign-off does, with scan_en held in the functional mode.
# The view's SDC has no driving cell on the inputs, since the model would count its delay into every arc.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
read_sdc -mode view $::env(VIEW_SDC_FILE)
set_mode func
read_spef $spef

# Report timing at this corner
foreach mode {func shift} {
  set scene ${mode}_$corner
  puts [format "views: %-22s setup %7.3f ns, tns %9.3f ns, hold %7.3f ns, hold tns %9.3f ns" $scene \
    [worst_slack -scene $scene -max] [total_negative_slack -scene $scene -max] \
    [worst_slack -scene $scene -min] [total_negative_slack -scene $scene -min]]
  report_checks -path_delay max -scenes $scene -group_path_count 3 -format end
  report_checks -path_delay min -scenes $scene -group_path_count 3 -format end
}
report_checks -path_delay max -scenes func_$corner
report_checks -path_delay min -scenes func_$corner
report_clock_skew -scenes func_$corner
report_clock_skew -hold -scenes func_$corner
report_check_types -scenes func_$corner -max_slew -max_capacitance -max_fanout -violators

# Write the block's timing model of the functional mode; the make rule then writes in the corner's conditions
file mkdir $views/model
write_timing_model -scene view_$corner -library_name ${design}_$corner -cell_name $design $views/model/${design}_$corner.lib
