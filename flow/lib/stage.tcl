proc stage_file {name suffix} {
  return [file join $::env(RESULTS_DIR) $name.$suffix]
}

proc open_stage {} {
  read_db $::env(STAGE_INPUT)
  uplevel #0 [list source [file join $::env(FLOW_DIR) $::env(DESIGN) setup.tcl]]
  read_constraints
}

proc read_constraints {} {
  set sdc $::env(SDC_FILE)
  if {![file exists $sdc]} {
    puts "WARNING: no constraints at $sdc, timing is not judged in this run"
    return
  }
  read_sdc $sdc
  set ::timed 1
}

proc save_stage {name} {
  write_db [stage_file $name odb]
  write_def [stage_file $name def]
}

proc report_stage_timing {name} {
  if {![info exists ::timed]} {
    return
  }
  set report [stage_file $name timing.rpt]
  puts "setup at ss: wns [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
        tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
  report_worst_slack -max
  report_tns -max
  report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded > $report
  report_checks -path_delay max -corner ss -group_path_count 200 -format end >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_file $name drv.rpt]
}
