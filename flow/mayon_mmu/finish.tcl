source [file join $::env(FLOW_DIR) lib stage.tcl]
source [file join $::env(FLOW_DIR) lib query.tcl]

set ::clock_tree_built 1
open_stage
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set checks [open [stage_file final checks.rpt] w]
proc note {name value} {
  puts $::checks "$name $value"
  puts "check $name $value"
}

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

# PLACEMENT
set placement_faults [catch {check_placement -verbose -report_file_name [stage_file final placement.rpt]}]
note placement_faults $placement_faults

# MACROS
# A macro is legal when it is placed and fixed, lies inside the core on the site grid, and
# overlaps no other macro.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal_macros 0
foreach inst $macros {
  set box [$inst getBBox]
  set fault [expr {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
    || ([$box xMin] - [$core xMin]) % round(0.054 * $dbu) != 0}]
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      set fault 1
    }
  }
  if {$fault} {
    puts "illegal macro [$inst getName] at [$box xMin] [$box yMin] ([$inst getPlacementStatus])"
    incr illegal_macros
  }
}
note macros [llength $macros]
note illegal_macros $illegal_macros

# SUPPLIES
set unconnected_supplies 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr unconnected_supplies
    }
  }
}
note unconnected_supply_pins $unconnected_supplies
foreach net_name {VDD VSS} {
  note grid_faults_$net_name [catch {check_power_grid -net $net_name \
    -error_file [stage_file final grid_$net_name.rpt]}]
}

# ROUTING
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
note unrouted_nets $unrouted
note wiring_faults [check_wiring]
drt::check_drc -output_file [stage_file final drc.rpt]
set report [open [stage_file final drc.rpt]]
note router_violations [regexp -all {violation type:} [read $report]]
close $report

# CONSTRAINTS
# The constraints are read once more with the object queries wrapped, so that a name which
# matches nothing is counted.
set ::unmatched 0
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::all_$command
  proc ::$command {args} [string map [list @ $command] {
    set found [::all_@ {*}$args]
    if {![llength $found] && "-quiet" ni $args && "-of_objects" ni $args} {
      puts "matches nothing: @ $args"
      incr ::unmatched
    }
    return $found
  }]
}
read_constraints
note unmatched_constraints $::unmatched
set_propagated_clock [all_clocks]

# check_setup prints nothing when every endpoint is constrained and clocked.
check_setup -verbose > [stage_file final check_setup.rpt]
set report [open [stage_file final check_setup.rpt]]
set gaps [llength [lsearch -all -regexp [split [read $report] "\n"] {\S}]]
close $report
note unconstrained_or_unclocked $gaps

# TIMING ON EXTRACTED WIRES
proc note_slacks {mode} {
  foreach {kind side corner} {setup max ss hold min ff hold min ss} {
    with_output_to_variable text {report_checks -path_delay $side -corner $corner -format slack_only}
    set slacks [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text]
    if {![llength $slacks]} {
      error "no $kind slack in $mode at $corner in: $text"
    }
    set worst [tcl::mathfunc::min {*}[lmap {line slack} $slacks {set slack}]]
    note slack:$kind/$mode/[string toupper $corner] [format %.2f $worst]
  }
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
note_slacks func
report_stage_timing final
report_clock_skew
report_design_area

# SHIFT MODE
# The shift constraints replace the functional ones in a mode of their own, on the same
# extracted wires, and their names and endpoints are checked as the functional ones were.
set_mode shift
set ::unmatched 0
read_sdc [file join $::env(FLOW_DIR) constraints shift.sdc]
note unmatched_constraints_shift $::unmatched
set_propagated_clock [all_clocks]
check_setup -verbose > [stage_file final check_setup_shift.rpt]
set report [open [stage_file final check_setup_shift.rpt]]
set gaps [llength [lsearch -all -regexp [split [read $report] "\n"] {\S}]]
close $report
note unconstrained_or_unclocked_shift $gaps
note_slacks shift
report_checks -path_delay min -corner ff -group_path_count 20 -format end \
  > [stage_file final shift.timing.rpt]
close $checks

# OUTPUTS
save_stage finish
file copy -force [stage_file finish odb] [stage_file final odb]
file copy -force [stage_file finish def] [stage_file final def]
write_verilog -remove_cells {FILLER* TAPCELL*} [stage_file final v]
exec [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}] \
  [file join $::env(FLOW_DIR) merge_gds.py] --def [stage_file final def] \
  --out [stage_file final gds] --platform $platform \
  --lef $tech_lef {*}[concat $cell_lefs $macro_lefs] \
  --allow-empty {fake.*} >@ stdout 2>@ stderr
