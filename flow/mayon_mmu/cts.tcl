source [file join $::env(FLOW_DIR) lib stage.tcl]
source [file join $::env(FLOW_DIR) lib query.tcl]
open_stage

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set root_net [$clock_port getNet]

# MACRO CLOCK PINS
# The macros join the register tree after it is built, so the tree builder does not give them
# a tree of their own that arrives well before their registers.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] eq $root_net
        && [[$term getMTerm] getSigType] eq "CLOCK"} {
      lappend macro_clocks $term
      $term disconnect
    }
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# CLOCK GATES
# Placement puts a clock gate by the logic of its enable, which can be far from its registers
# (a bank's request gate beside the arbiter). Each gate moves to the middle of its registers,
# so that the gated branches stay short, and repair then times the enables.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$term getInst] ne $gate} {
      lassign [[$term getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count} {
    $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
}

# The gates come from synthesis in LVT, which at the slow corner's low supply is about five
# times slower than at the fast one, against under two for the SLVT tree buffers. Balanced at
# the slow corner, the gated registers then came 40 to 60 ps early at the fast one and failed
# hold against their neighbours. The gates take SLVT, at twice the drive of synthesis's cell:
# with ICGx2 a gate took 40 to 48 ps into its tree at SS, and the gated branches set the
# insertion delay of the whole tree. The divider's gate stays as it is, since the
# constraints find it by its cell.
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
foreach gate $gates {
  if {![string match u_clock_reset* [$gate getName]]} {
    $gate swapMaster $gate_master
  }
}
detailed_placement

# TRUNK
# clk comes in at mid-height on the west edge. The trunk runs east along the middle of the
# die, one buffer a stop: the control end with bank 0, bank 1, the centre, bank 2 and bank 3.
# Each stop drives the next one and the taps of its columns, which stand beside it, so that
# the trunk's nets stay short and each tap drives the wire out to its region. A bank has one
# tap. Each half of the centre holds thousands of registers and gets one tap in its north and
# one in its south half; both halves share one stop, which saves the east of the die a stop
# of about 40 ps. With a stop a column and the taps at their regions, the latest registers
# came 431 ps after the port (signoff's SS parasitics).
set clock_cell BUFx12_ASAP7_75t_SL
set trunk_cell BUFx16f_ASAP7_75t_SL
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

proc macro_box {path} {
  return [[find_macro $path] getBBox]
}

set bank_edges {}
foreach bank {0 1 2 3} {
  set west [[macro_box [list u_lookup u_bank_$bank u_tlb_a0]] xMin]
  set east [[macro_box [list u_lookup u_bank_$bank u_tlb_b0]] xMax]
  lappend bank_edges [list $west $east]
}
set centre_west [lindex $bank_edges 1 1]
set centre_east [lindex $bank_edges 2 0]
set centre_middle [expr {($centre_west + $centre_east) / 2}]

# Columns as {name east-edge}, west to east. A column runs from the last one's edge.
set columns [list \
  bank0 [expr {([lindex $bank_edges 0 1] + [lindex $bank_edges 1 0]) / 2}] \
  bank1 $centre_west \
  centre_west $centre_middle \
  centre_east $centre_east \
  bank2 [expr {([lindex $bank_edges 2 1] + [lindex $bank_edges 3 0]) / 2}] \
  bank3 [[$block getDieArea] xMax]]
set split_columns {centre_west centre_east}

proc tap_of {x y} {
  foreach {name edge} $::columns {
    if {$x < $edge} {
      break
    }
  }
  if {$name in $::split_columns} {
    return ${name}_[expr {$y < $::middle_y ? "south" : "north"}]
  }
  return $name
}

# Sinks of the port net go to a tap of their place. Clock gates and free registers get
# separate taps, because the tree builder does not balance a gated branch against registers
# on the same net. The divider's gate has a tap of its own, since clk_axi may arrive later.
set taps {}
foreach term [$root_net getITerms] {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    lassign [[$term getInst] getLocation] x y
  }
  set inst [$term getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set kind gates
  } else {
    set kind registers
  }
  if {[string match u_clock_reset* [$inst getName]] && $kind eq "gates"} {
    set kind divider
  }
  dict lappend taps [tap_of $x $y]_$kind [list $term $x $y]
}

proc place_cell {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] \
    [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

proc clock_cell {name x y {cell ""}} {
  if {$cell eq ""} {
    set cell $::clock_cell
  }
  set inst [odb::dbInst_create $::block [$::db findMaster $cell] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  place_cell $inst $x $y
  return $inst
}

set stop_groups {bank0 bank1 {centre_west centre_east} bank2 bank3}
set trunk_input $root_net
set trunk_nets {}
set tap_nets {}
set stop 0
foreach group $stop_groups {
  set names {}
  foreach column $group {
    lappend names {*}[lsort [lsearch -all -inline -glob [dict keys $taps] ${column}_*]]
  }
  if {![llength $names]} {
    continue
  }
  set points {}
  foreach name $names {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink [dict get $taps $name] {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set count [llength [dict get $taps $name]]
    dict set points $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
  }
  set stop_x [expr {[tcl::mathop::+ {*}[lmap {name point} $points {lindex $point 0}]] / [dict size $points]}]

  set trunk [clock_cell clock_trunk_$stop $stop_x $middle_y $trunk_cell]
  [$trunk findITerm A] connect $trunk_input
  set trunk_input [[$trunk findITerm Y] getNet]
  foreach column $group {
    dict set trunk_nets $column $trunk_input
    dict set stop_xs $column $stop_x
  }

  dict for {name point} $points {
    lassign $point x y count
    set tap [clock_cell clock_tap_$name $stop_x $middle_y]
    [$tap findITerm A] connect $trunk_input
    set tap_net [[$tap findITerm Y] getNet]
    foreach sink [dict get $taps $name] {
      set term [lindex $sink 0]
      $term disconnect
      $term connect $tap_net
    }
    lappend tap_nets $tap_net
    puts [format "tap %-18s %5d sinks at %6.1f %6.1f um" $name $count \
      [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  incr stop
}
puts "trunk stops: $stop"

# The trunk runs on M6 and M7 at twice the width and spacing there, M4 and M5 at twice the
# spacing only, since their width table allows no double width.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M4:M7 *2}
dict for {column net} $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers M6-M7 [lsort -unique [lmap net [dict values $trunk_nets] {$net getName}]]

# Nets behind the clock gates, the divider's among them, get trees only when listed.
set gated_nets [lmap gate $gates {[$gate findITerm GCLK] getNet}]
puts "gated clock nets: [llength $gated_nets]"

detailed_placement

# REGISTER TREES
# The gated branches are built first, so that the tree under each tap sees the time behind
# its clock gates and balances its own registers against them.
set_wire_rc -clock -layer M5
set_cts_config -buf_list {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set max_skew 40
clock_tree_synthesis -clk_nets [lmap net $gated_nets {$net getName}] -max_skew $max_skew \
  -apply_ndr none
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] -max_skew $max_skew \
  -apply_ndr none

# MACRO CLOCK PINS BACK
# The macros of a column share a tap of their own beside its stop, with its own tree. The tap
# balance below then brings them in line with their registers.
set macro_taps {}
foreach term $macro_clocks {
  set column [string map {_north "" _south ""} [tap_of {*}[lrange [$term getAvgXY] 1 2]]]
  dict lappend macro_taps $column $term
}
set macro_nets {}
dict for {column sinks} $macro_taps {
  set tap [clock_cell clock_tap_${column}_macros [dict get $stop_xs $column] $middle_y]
  [$tap findITerm A] connect [dict get $trunk_nets $column]
  foreach sink $sinks {
    $sink connect [[$tap findITerm Y] getNet]
  }
  lappend macro_nets [[$tap findITerm Y] getNet]
  puts "macro tap $column: [llength $sinks] clock pins"
}
detailed_placement
clock_tree_synthesis -clk_nets [lmap net $macro_nets {$net getName}] -max_skew $max_skew \
  -apply_ndr none
set tap_nets [concat $tap_nets $macro_nets]

# TAP BALANCE
# The taps' trees are built one at a time, not against each other, and the trunk reaches the
# west taps first. Each tap that lies early gets a chain of delay buffers ahead of its tap
# buffer, until its latest register is within a few picoseconds of the latest of all.
proc clock_pins_below {net} {
  set pins {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      lappend pins [get_pins [$inst getName]/[[$term getMTerm] getName]]
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend pins {*}[clock_pins_below [$other getNet]]
      }
    }
  }
  return $pins
}

proc tap_latency {tap} {
  set latest 0.0
  foreach pin [dict get $::tap_pins $tap] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

set tap_pins {}
foreach net $tap_nets {
  set tap [[$net getFirstOutput] getInst]
  dict set tap_pins $tap [clock_pins_below $net]
}

# A delay net is named without the brackets and dots of its gate's name. The extracted SPEF
# writes a bracket inside a net name as an escaped underscore, which the timer then cannot read.
set delay_cell BUFx2_ASAP7_75t_SL
proc delay_ahead {inst count {pin A}} {
  lassign [$inst getLocation] x y
  set name [$inst getName]_delay
  regsub -all {[^A-Za-z0-9_]} $name _ net_name
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins [$inst getName]/$pin] \
      -buffer_name $name -net_name ${net_name}_net \
      -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
  }
}

set tolerance 8.0
set step 16.0

# GATE BALANCE
# A tap's tree reaches its clock gates, not the trees below them, so the registers of one gate
# could come 50 ps before those of another on the same tap: bank 2's row registers at 310 ps
# and its fill registers, whose gate lies in the centre, at 362, which failed setup from fill
# to row by 8 ps after routing. Each gate whose latest register lies early against the latest
# register of its tap gets delay buffers ahead of its clock pin, before the taps are balanced.
proc gates_below {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend found $inst
    } elseif {![$master isBlock] && ![$master isSequential]} {
      lappend found {*}[gates_below [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

estimate_parasitics -placement
set gate_padded 0
set gate_count 0
foreach net $tap_nets {
  set tap [[$net getFirstOutput] getInst]
  set target [tap_latency $tap]
  foreach gate [gates_below $net] {
    set latest 0.0
    foreach pin [clock_pins_below [[$gate findITerm GCLK] getNet]] {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    set count [expr {int(($target - $latest) / $step)}]
    incr gate_count
    if {$target - $latest < $tolerance || $count < 1} {
      continue
    }
    delay_ahead $gate $count CLK
    incr gate_padded $count
  }
}
puts "gate balance: $gate_count gates, delay buffers $gate_padded"
detailed_placement
# The macros' typical view asks 50 ps of hold at every corner, which their input registers,
# balanced with them, met only with several buffers a pin at the fast corner. Their trees end
# this much ahead of the registers, which the write and address paths can spare at the slow
# corner, and their read paths gain it.
set macro_lead 60.0
estimate_parasitics -placement
for {set round 0} {$round < 4} {incr round} {
  set latency [dict map {tap pins} $tap_pins {tap_latency $tap}]
  set latest [tcl::mathfunc::max {*}[dict values [dict filter $latency script {tap time} {
    expr {![string match *_divider [$tap getName]]}
  }]]]
  set padded 0
  dict for {tap time} $latency {
    set target [expr {[string match *_macros [$tap getName]] ? $latest - $macro_lead : $latest}]
    set count [expr {int(($target - $time) / $step)}]
    if {$target - $time < $tolerance || $count < 1} {
      continue
    }
    delay_ahead $tap $count
    incr padded $count
  }
  puts "tap balance round $round: latest [format %.1f $latest] ps, delay buffers $padded"
  dict for {tap time} $latency {
    puts [format "  %-28s %6.1f ps" [$tap getName] $time]
  }
  if {!$padded} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock clk
report_clock_latency -clock clk_axi

# PORT BUDGETS AND REPAIR
# The constraints are read again now that the tree stands, so that the port delays count from
# the mean arrival of the registers.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing cts
report_worst_slack -min
report_tns -min
report_design_area

# SHIFT MODE HOLD
# Shift has its own constraints, with the gates held open and the scan ports on clk, and its
# hold is repaired here on the same estimates. They replace the functional ones for the rest
# of this step, and the later steps read the functional ones again.
set_mode shift
read_sdc [file join $::env(FLOW_DIR) constraints shift.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin 20
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -min

save_stage cts
