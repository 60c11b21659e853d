source [file join $::env(FLOW_DIR) lib stage.tcl]
source [file join $::env(FLOW_DIR) lib query.tcl]
open_stage

# GLOBAL ROUTE
# M2 loses most to pin access and the rails, M3 and M4 to the grid's via stacks.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -congestion_report_file [stage_file groute congestion.rpt] -allow_congestion -verbose
file copy -force [stage_file groute congestion.rpt] [stage_file groute.unrepaired congestion.rpt]
estimate_parasitics -global_routing
report_stage_timing groute.unrepaired

# REPAIR ON GLOBAL ROUTES
# The placement's estimate misses the detours around the crowded middle of the centre, where
# the walkers, fill selects and line capture meet. Slew, load and setup are repaired again on
# the global routes, and the nets that changed are routed anew.
global_route -start_incremental
repair_design
repair_timing -setup
detailed_placement
global_route -end_incremental
write_guides [stage_file groute guide]

# M6 AT THE CENTRE
# Nets whose guides cross the gaps between banks 1 and 2 and the centre, east to west. On M6
# they are split between the macro stacks and the strips above and below them.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set m6_pitch [$m6 getPitchY]
set stack_top [[[find_macro {u_lookup u_bank_1 u_tlb_b0}] getBBox] yMax]
set stack_bottom [[[find_macro {u_lookup u_bank_1 u_tlb_b1}] getBBox] yMin]
set cuts [dict create \
  west [expr {([[[find_macro {u_lookup u_bank_1 u_tlb_b0}] getBBox] xMax] \
    + [[[find_macro {u_miss u_walk_cache u_wc_0}] getBBox] xMin]) / 2}] \
  east [expr {([[[find_macro {u_miss u_walk_cache u_wc_1}] getBBox] xMax] \
    + [[[find_macro {u_lookup u_bank_2 u_tlb_a0}] getBBox] xMin]) / 2}]]

set report [open [stage_file groute m6_cut.rpt] w]
puts $report [format "%-5s %-7s %6s %6s %6s" cut region nets tracks use%]
dict for {side x} $cuts {
  set crossing [dict create stack {} strips {} M2 {} M4 {} M6 {}]
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      if {[$box xMin] > $x || [$box xMax] <= $x || $layer ni {M2 M4 M6}} {
        continue
      }
      dict lappend crossing $layer [$net getName]
      if {$layer ne "M6"} {
        continue
      }
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      set region [expr {$middle > $stack_bottom && $middle < $stack_top ? "stack" : "strips"}]
      dict lappend crossing $region [$net getName]
    }
  }
  set stack_tracks [expr {($stack_top - $stack_bottom) / $m6_pitch}]
  set strip_tracks [expr {([[$block getCoreArea] dy] - ($stack_top - $stack_bottom)) / $m6_pitch}]
  foreach region {stack strips} tracks [list $stack_tracks $strip_tracks] {
    set count [llength [lsort -unique [dict get $crossing $region]]]
    puts $report [format "%-5s %-7s %6d %6d %6.1f" $side "M6 $region" $count $tracks \
      [expr {100.0 * $count / $tracks}]]
  }
  foreach layer {M2 M4} {
    puts $report [format "%-5s %-7s %6d" $side $layer \
      [llength [lsort -unique [dict get $crossing $layer]]]]
  }
  puts $report [format "%-5s %-7s %6d" $side "any" \
    [llength [lsort -unique [concat {*}[dict values $crossing]]]]]
}
close $report
puts [read [open [stage_file groute m6_cut.rpt]]]

# TIMING
estimate_parasitics -global_routing
report_stage_timing groute

save_stage groute
