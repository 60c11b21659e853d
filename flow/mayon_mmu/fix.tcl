source [file join $::env(FLOW_DIR) lib stage.tcl]
source [file join $::env(FLOW_DIR) lib query.tcl]

# SETUP ON THE ROUTED DATABASE
# Repair on global routes leaves a few paths that miss once the wires are extracted: on
# clone-8, bank 2's row registers missed by 4.3 ps from its fill registers, whose clock gate
# stands in the centre, 45 ps later in the tree than the row registers' gate. Those paths are
# mended here on the extracted wires, by sizing and buffering the cells of failing paths
# alone, and only the nets of the cells that change are routed again.
set ::clock_tree_built 1
open_stage
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts "setup before the fix: [sta::format_time [sta::worst_slack_cmd max] 2] ps"
report_worst_slack -min

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
repair_timing -setup -setup_margin 8 -sequence "size,buffer" -skip_pin_swap -skip_gate_cloning \
  -few_cells

# Sign-off's extraction reads some nets slightly slower than this one: on clone-9 the output
# of a hold buffer came to 322.4 ps against the 320 ps slew limit there and passed here.
# Nets within 5% of a slew or load limit are repaired on the extracted wires as well.
repair_design -slew_margin 5 -cap_margin 5

# HOLD AT THE SCAN INPUTS
# A scan input has no minimum delay after the mean clock arrival, and its chain head can sit on a
# late leaf. Sign-off reads these paths up to 18 ps tighter at FF than this extraction, so every
# chain head gets a buffer beside it, which the paths' setup margin easily pays for.
set dbu [$block getDbUnitsPerMicron]
foreach port [get_ports scan_in*] {
  set heads [get_pins -quiet [get_fanout -from $port -endpoints_only -flat]]
  if {[llength $heads] != 1} {
    error "[get_full_name $port] reaches [llength $heads] endpoints, expected one chain head"
  }
  set index [regsub -all {[^0-9]} [get_full_name $port] ""]
  set head [[$block findITerm [get_full_name $heads]] getInst]
  set location [lmap value [$head getLocation] {expr {double($value) / $dbu}}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_full_name $heads] -location $location \
    -buffer_name scan_hold_$index -net_name scan_hold_$index
}
detailed_placement
check_placement

# Every cell that the repair added, resized or moved has its nets routed again.
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master x y
    lassign [$inst getLocation] new_x new_y
    if {$master eq [[$inst getMaster] getName] && $x == $new_x && $y == $new_y} {
      continue
    }
  }
  incr changed
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "cells changed by the fix: $changed, nets routed again: [llength $touched]"
global_route -end_incremental
detailed_route -output_drc [stage_file fix drc.rpt] -bottom_routing_layer M2 \
  -top_routing_layer M7 -verbose 1

proc router_violations {report} {
  drt::check_drc -output_file $report
  set text [read [set file [open $report]]]
  close $file
  return [regexp -all {violation type:} $text]
}
set violations [router_violations [stage_file fix drc.rpt]]
puts "router violations after the fix: $violations"
if {$violations > 0} {
  finish_route
  set violations [router_violations [stage_file fix drc.rpt]]
  puts "router violations after mending: $violations"
}

save_stage fix

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage_timing fix
report_worst_slack -min
report_tns -min
