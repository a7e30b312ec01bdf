# Timing of the ECO stages

# Time the routed design on extracted wires, the slow scenes with the slow corner's rules and the
# fast scenes with the fast corner's
proc report_extracted {stage} {
  global results
  foreach {rules scenes} [list $::env(RC_RULES_SLOW) {func_slow shift_slow} $::env(RC_RULES_FAST) {func_fast shift_fast}] {
    extract_parasitics -ext_model_file $rules
    write_spef $results/$stage.spef
    read_spef $results/$stage.spef
    foreach scene $scenes {
      puts [format "%s: %-10s setup %7.3f ns, tns %9.3f ns, hold %7.3f ns" $stage $scene \
        [worst_slack -scene $scene -max] [total_negative_slack -scene $scene -max] [worst_slack -scene $scene -min]]
    }
  }
  file delete $results/$stage.spef
}
