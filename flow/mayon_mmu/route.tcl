source [file join $::env(FLOW_DIR) lib stage.tcl]
source [file join $::env(FLOW_DIR) lib query.tcl]

# The tree stands, so the port budgets count from its mean arrival.
set ::clock_tree_built 1
open_stage
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Signals stay on M1 to M7, M1 only for pin access. Clocks keep to M4 and above.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -congestion_report_file [stage_file route congestion.rpt] -verbose

# TIMING REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 12
detailed_placement
check_placement
global_route -congestion_report_file [stage_file route congestion.rpt] -verbose
estimate_parasitics -global_routing
report_stage_timing route_global
report_worst_slack -min

# ANTENNAS
# ASAP7's technology LEF has no antenna rules, so this finds nothing on this kit.
set antenna_count [check_antennas]
puts "antenna violations on global routes: $antenna_count"

# DETAILED ROUTE
detailed_route -output_drc [stage_file route drc.rpt] -bottom_routing_layer M2 \
  -top_routing_layer M7 -verbose 1

# The router's own checker writes its markers to a file, counted here.
proc router_violations {report} {
  drt::check_drc -output_file $report
  set text [read [set file [open $report]]]
  close $file
  return [regexp -all {violation type:} $text]
}

set violations [router_violations [stage_file route drc.rpt]]
puts "router violations after detailed routing: $violations"
if {$violations > 0} {
  finish_route
  set violations [router_violations [stage_file route drc.rpt]]
  puts "router violations after mending: $violations"
}

save_stage route

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage_timing route
report_worst_slack -min
report_tns -min
