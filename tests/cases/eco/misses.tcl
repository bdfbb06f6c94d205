# Misses of a routed lane database on its own extraction, for the ECO's bad case

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_CHECK).odb $::env(ECO_CHECK).sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/$::env(ECO_CHECK)_check.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

report_check_types -max_slew -max_capacitance -max_fanout -violators
set hold 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  if {[get_property $path slack] < 0} {
    incr hold
  }
}
set counts [dict create slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
  fanout [sta::max_fanout_violation_count] hold $hold]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco check: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]

set failed 0
dict for {kind count} $counts {
  puts "eco check: $kind $count"
  if {$count > 0} {
    puts "eco check: FAIL $kind"
    set failed 1
  }
}
if {![design_is_routed]} {
  puts "eco check: FAIL unrouted nets"
  set failed 1
}

# Slack against the database before the faults, when given
if {[info exists ::env(ECO_REFERENCE)]} {
  set reference [open $::env(ECO_REFERENCE)]
  regexp {eco check: setup (\S+) ns, hold (\S+) ns} [read $reference] -> setup_reference hold_reference
  close $reference
  set tolerance $::env(ECO_SLACK_TOLERANCE)
  foreach {kind slack reference} [list setup $setup_slack $setup_reference hold $hold_slack $hold_reference] {
    if {$slack < $reference - $tolerance} {
      puts [format "eco check: FAIL %s slack %.3f ns against %.3f ns before the faults" $kind $slack $reference]
      set failed 1
    }
  }
}
exit $failed
