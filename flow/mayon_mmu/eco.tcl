source [file join $::env(FLOW_DIR) lib stage.tcl]

# The ECO writes a database of its own. It refuses to run without the changed netlist,
# or into the folder of the base database, which it must not overwrite.
if {![info exists ::env(ECO_NETLIST)] || ![file exists $::env(ECO_NETLIST)]} {
  error "ECO_NETLIST names no netlist of the changed RTL"
}
if {[file normalize [file dirname $::env(STAGE_INPUT)]] eq [file normalize $::env(RESULTS_DIR)]} {
  error "the ECO would write into the folder of its base database"
}

set ::clock_tree_built 1
open_stage
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open [stage_file eco report.rpt] w]
proc note {name value} {
  puts $::report "$name $value"
  puts "eco $name $value"
}

# CHANGED LOGIC
# The netlist of this database is compared with the synthesized netlist of the changed RTL,
# and the edits come back as Tcl lists: new registers, new cells, and routed nets whose
# loads move to a new net.
set base_netlist [stage_file eco base.v]
set edits [stage_file eco edits.tcl]
write_verilog -remove_cells {FILLER* TAPCELL*} $base_netlist
set liberty {}
foreach vt {LVT SLVT} {
  foreach group {INVBUF_@_SS_nldm_220122.lib.gz SIMPLE_@_SS_nldm_211120.lib.gz
                 AO_@_SS_nldm_211120.lib.gz OA_@_SS_nldm_211120.lib.gz SEQ_@_SS_nldm_220123.lib} {
    lappend liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list @ $vt] $group]
  }
}
lappend liberty {*}$macro_libs
exec python3 [file join $::env(FLOW_DIR) eco_netlist.py] --top $::env(DESIGN) \
  --base $base_netlist --new $::env(ECO_NETLIST) --out $edits --liberty {*}$liberty \
  > [stage_file eco netlist.log] 2>@ stderr
source $edits

remove_fillers
global_route -start_incremental

# NETS
# A reference is a net of the new netlist, a routed net, or the complement of a routed one.
# Of several routed nets with the wanted value the one whose driver is closest is taken,
# and hold buffers' outputs only where nothing else has the value.
set new_nets {}
set place_at {}
set touched_names {}
set added {}
set inverters {}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

proc new_net {name} {
  if {![dict exists $::new_nets $name]} {
    dict set ::new_nets $name [odb::dbNet_create $::block eco_net_[string trim $name _]]
  }
  return [dict get $::new_nets $name]
}

proc nearest_net {names near} {
  set best NULL
  set best_cost {}
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set driver [driver_of $net]
    set cost 0
    if {$driver ne "NULL" && [llength $near]} {
      lassign [location $driver] x y
      set cost [expr {abs($x - [lindex $near 0]) + abs($y - [lindex $near 1])}]
      if {[string match hold* [$driver getName]]} {
        set cost [expr {$cost + 1000000000}]
      }
    }
    if {$best eq "NULL" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq "NULL"} {
    error "none of the nets $names is in the database"
  }
  return $best
}

proc resolve {reference near} {
  lassign $reference kind target
  switch -- $kind {
    new { return [new_net $target] }
    tie {
      set master [expr {$target ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set index [llength $::added]
      set tie [odb::dbInst_create $::block [$::db findMaster $master] eco_tie_$index]
      set output [odb::dbNet_create $::block eco_tie_net_$index]
      [$tie findITerm [expr {$target ? "H" : "L"}]] connect $output
      dict set ::place_at eco_tie_$index $near
      lappend ::added $tie
      lappend ::touched_names [$output getName]
      return $output
    }
    base { return [nearest_net $target $near] }
    inverted {
      set source [nearest_net $target $near]
      if {![dict exists $::inverters [$source getName]]} {
        set index [dict size $::inverters]
        set inverter [odb::dbInst_create $::block [$::db findMaster INVx1_ASAP7_75t_L] eco_inverter_$index]
        set output [odb::dbNet_create $::block eco_inverted_$index]
        [$inverter findITerm A] connect $source
        set driver [driver_of $source]
        dict set ::place_at eco_inverter_$index [expr {$driver eq "NULL" ? $near : [location $driver]}]
        [$inverter findITerm Y] connect $output
        lappend ::added $inverter
        lappend ::touched_names [$source getName] [$output getName]
        dict set ::inverters [$source getName] $output
      }
      return [dict get $::inverters [$source getName]]
    }
  }
  error "unknown reference $reference"
}

# ANCHORS
# A first anchor of each new cell is the mean of its loads (the pins of the routed net
# that it replaces, or the anchors of the new cells that read it) and of the routed nets
# it reads.
set anchor {}
proc add_point {name point} {
  dict lappend ::anchor $name $point
}
proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

foreach item $eco_substitutions {
  lassign $item net_name reference
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "routed net $net_name is not in the database"
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      add_point [lindex $reference 1] [location [$term getInst]]
    }
  }
}
foreach item $eco_endpoints {
  lassign $item kind inst_name pin reference
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "endpoint $inst_name $pin is not in the database"
  }
  if {[lindex $reference 0] eq "new"} {
    add_point [lindex $reference 1] [location $inst]
  }
}
foreach item $eco_registers {
  lassign $item name master pins
  set sibling [$block findInst [lindex [dict get $eco_clock_siblings $name] 0]]
  dict for {pin reference} $pins {
    if {$pin ne "QN" && [lindex $reference 0] eq "new" && $sibling ne "NULL"} {
      add_point [lindex $reference 1] [location $sibling]
    }
  }
}
set load_points $anchor
set waiting $eco_cells
while {[llength $waiting]} {
  set next {}
  foreach item $waiting {
    lassign $item name master pins
    set outputs {}
    dict for {pin reference} $pins {
      if {[[[$db findMaster $master] findMTerm $pin] getIoType] eq "OUTPUT"} {
        lappend outputs [lindex $reference 1]
      }
    }
    set points {}
    foreach output $outputs {
      if {[dict exists $anchor $output]} {
        lappend points {*}[dict get $anchor $output]
      }
    }
    if {![llength $points]} {
      lappend next $item
      continue
    }
    # The cell sits between its loads and the routed nets that it reads, so that no
    # single new wire spans the whole distance from the sources to the loads.
    dict for {pin reference} $pins {
      if {[lindex $reference 0] in {base inverted}} {
        set source [$block findNet [lindex $reference 1 0]]
        if {$source ne "NULL" && [driver_of $source] ne "NULL"} {
          lappend points [location [driver_of $source]]
        }
      }
    }
    set point [mean_point $points]
    dict set anchor cell:$name $point
    dict for {pin reference} $pins {
      if {[lindex $reference 0] eq "new" && [lindex $reference 1] ni $outputs} {
        add_point [lindex $reference 1] $point
      }
    }
  }
  if {[llength $next] == [llength $waiting]} {
    error "new cells without loads: [lmap item $next {lindex $item 0}]"
  }
  set waiting $next
}

# CENTROIDS
# Anchors taken from the loads back leave a cell deep in a copied tree far from the
# registers that it reads, and one wire then spans the die. Each new cell is moved to
# the median of every pin it connects to, routed pins fixed and new cells as they stand,
# until the tree settles between its sources and its load. The median keeps a cell by
# most of its pins: with the mean, the one far threshold input in the AXI slave pulled
# the last stages of the count 130 um away from the walkers and the arbiter.
proc median_point {points} {
  set middle [expr {([llength $points] - 1) / 2.0}]
  set result {}
  foreach axis {0 1} {
    set values [lsort -integer [lmap point $points {lindex $point $axis}]]
    lappend result [expr {([lindex $values [expr {int(floor($middle))}]]
                           + [lindex $values [expr {int(ceil($middle))}]]) / 2}]
  }
  return $result
}
set cell_sources {}
set cell_outputs {}
set cell_inputs {}
set cell_driving {}
set cell_reading {}
foreach item $eco_cells {
  lassign $item name master pins
  dict set cell_sources $name {}
  dict set cell_outputs $name {}
  dict set cell_inputs $name {}
  dict for {pin reference} $pins {
    lassign $reference kind target
    if {[[[$db findMaster $master] findMTerm $pin] getIoType] eq "OUTPUT"} {
      dict lappend cell_outputs $name $target
      dict set cell_driving $target $name
    } elseif {$kind eq "new"} {
      dict lappend cell_inputs $name $target
      dict lappend cell_reading $target $name
    } elseif {$kind in {base inverted}} {
      set source [$block findNet [lindex $target 0]]
      if {$source ne "NULL" && [driver_of $source] ne "NULL"} {
        dict lappend cell_sources $name [location [driver_of $source]]
      }
    }
  }
}
set register_outputs {}
foreach item $eco_registers {
  lassign $item name master pins
  set sibling [$block findInst [lindex [dict get $eco_clock_siblings $name] 0]]
  if {$sibling ne "NULL" && [dict exists $pins QN] && [lindex [dict get $pins QN] 0] eq "new"} {
    dict set register_outputs [lindex [dict get $pins QN] 1] [location $sibling]
  }
}
for {set round 0} {$round < 50} {incr round} {
  foreach item $eco_cells {
    set name [lindex $item 0]
    set points [dict get $cell_sources $name]
    foreach net [dict get $cell_outputs $name] {
      if {[dict exists $load_points $net]} {
        lappend points {*}[dict get $load_points $net]
      }
      if {[dict exists $cell_reading $net]} {
        foreach other [dict get $cell_reading $net] {
          lappend points [dict get $anchor cell:$other]
        }
      }
    }
    foreach net [dict get $cell_inputs $name] {
      if {[dict exists $cell_driving $net]} {
        lappend points [dict get $anchor cell:[dict get $cell_driving $net]]
      } elseif {[dict exists $register_outputs $net]} {
        lappend points [dict get $register_outputs $net]
      }
    }
    if {[llength $points]} {
      dict set anchor cell:$name [median_point $points]
    }
  }
}

# NEW REGISTERS
# A new register is the scan twin of the synthesized flop. It takes the clock leaf, scan
# enable and chain position of the first register of its own clock, so that it sits on an
# existing leaf and an existing chain.
set registers_added 0
foreach item $eco_registers {
  lassign $item name master pins
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_S?L)$} $master -> drive suffix]} {
    error "no scan twin for $master of $name"
  }
  set sibling NULL
  foreach other [dict get $eco_clock_siblings $name] {
    set sibling [$block findInst $other]
    if {$sibling ne "NULL" && [$sibling findITerm SI] ne "NULL"} {
      break
    }
  }
  if {$sibling eq "NULL"} {
    error "no scanned register shares the clock of $name"
  }
  # The database keeps a register's bit index escaped, as it reads the base's netlist: a name
  # with bare brackets is read back from the extraction as another instance, and its nets then
  # have no parasitics.
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] \
    [regsub -all {([][])} $name {\\\1}]]
  [$flop findITerm CLK] connect [[$sibling findITerm CLK] getNet]
  # The scan-enable tree is held against repair, which also bars new pins on its nets: the
  # hold is lifted for the connection and set again.
  set scan_enable [[$sibling findITerm SE] getNet]
  set held_enable [$scan_enable isDoNotTouch]
  $scan_enable setDoNotTouch 0
  [$flop findITerm SE] connect $scan_enable
  $scan_enable setDoNotTouch $held_enable
  set chain_in [$sibling findITerm SI]
  [$flop findITerm SI] connect [$chain_in getNet]
  $chain_in disconnect
  set link [odb::dbNet_create $block eco_scan_[incr registers_added]]
  $chain_in connect $link
  set point [location $sibling]
  dict set place_at [$flop getName] $point
  dict for {pin reference} $pins {
    switch -- $pin {
      CLK {}
      QN {
        set net [resolve $reference {}]
        [$flop findITerm QN] connect $net
        # the scan chain leaves from the same output
        foreach term [$link getITerms] {
          $term disconnect
          $term connect $net
        }
        odb::dbNet_destroy $link
      }
      default { [$flop findITerm $pin] connect [resolve $reference $point] }
    }
  }
  lappend added $flop
  foreach pin {SI QN CLK} {
    lappend touched_names [[[$flop findITerm $pin] getNet] getName]
  }
}

# NEW CELLS
foreach item $eco_cells {
  lassign $item name master pins
  set point [dict get $anchor cell:$name]
  set inst [odb::dbInst_create $block [$db findMaster $master] eco_[string trim $name _]]
  dict set place_at [$inst getName] $point
  dict for {pin reference} $pins {
    set net [resolve $reference $point]
    [$inst findITerm $pin] connect $net
    lappend touched_names [$net getName]
  }
  lappend added $inst
}
global_connect

# SUBSTITUTIONS
# The loads of a routed net move to the new net of the same function. What drove the
# routed net alone is removed, back to registers, macros and ports.
set removed 0
proc remove_dead {name} {
  set stack [list $name]
  while {[llength $stack]} {
    set stack [lassign $stack name]
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getBTermCount] > 0} {
      continue
    }
    set driver NULL
    set loaded 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } elseif {[$term isInputSignal]} {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set inputs {}
    set outputs {}
    set busy 0
    foreach term [$driver getITerms] {
      set other [$term getNet]
      if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$term isInputSignal]} {
        lappend inputs [$other getName]
      } elseif {[$term isOutputSignal]} {
        lappend outputs $other
        foreach load [$other getITerms] {
          if {[$load isInputSignal]} {
            set busy 1
          }
        }
      }
    }
    if {$busy} {
      continue
    }
    # A new cell can die here too, when the routed cell that it fed is removed.
    if {[lsearch -exact $::added $driver] >= 0} {
      set ::added [lsearch -all -inline -not -exact $::added $driver]
    } else {
      incr ::removed
    }
    odb::dbInst_destroy $driver
    foreach output $outputs {
      odb::dbNet_destroy $output
    }
    foreach input [lsort -unique $inputs] {
      lappend ::touched_names $input
      lappend stack $input
    }
  }
}

foreach item $eco_substitutions {
  lassign $item net_name reference
  set net [$block findNet $net_name]
  set target [resolve $reference {}]
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      $term disconnect
      $term connect $target
    }
  }
  lappend touched_names [$target getName] $net_name
  remove_dead $net_name
}
# ENDPOINTS
# A register D pin, clock-gate enable or macro input whose whole cone was copied reads
# the copy. Output ports are not rewired here.
foreach item $eco_endpoints {
  lassign $item kind inst_name pin reference
  if {$kind eq "port"} {
    error "output port $pin would need a new driver"
  }
  set inst [$block findInst $inst_name]
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "endpoint $inst_name has no pin $pin"
  }
  set old [$term getNet]
  set target [resolve $reference [location $inst]]
  $term disconnect
  $term connect $target
  lappend touched_names [$target getName]
  if {$old ne "NULL"} {
    set old_name [$old getName]
    lappend touched_names $old_name
    remove_dead $old_name
  }
}
note endpoints_rewired [llength $eco_endpoints]

set touched {}
foreach name [lsort -unique $touched_names] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend touched $net
  }
}

# PLACEMENT
# New cells start at their anchors and are legalised with every other cell locked.
foreach inst $added {
  lassign [dict get $place_at [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] in {PLACED}} {
    lappend statuses $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $statuses {
  $inst setPlacementStatus PLACED
}
check_placement
set farthest 0
foreach inst $added {
  lassign [dict get $place_at [$inst getName]] x y
  lassign [$inst getLocation] new_x new_y
  set farthest [expr {max($farthest, abs($new_x - $x) + abs($new_y - $y))}]
}
note legalised_farthest_um [format %.1f [expr {double($farthest) / $dbu}]]

# TIMING REPAIR
# The new cells come at their synthesis sizes, and some of their nets run far, from the
# arbiter to the banks and from the arbiter to the AXI slave. Slew, load and setup are
# repaired on placement estimates by sizing and buffering only, so that no other logic is
# rebuilt. Every cell that the repair adds, resizes or moves has its nets routed anew.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
estimate_parasitics -placement

# The nets that the new cells drive are repaired alone first, with a margin on slew and
# load, because placement estimates missed slews of 280 ps on them. Every other net is
# held: buffering the routed nets that the new cells read slowed the grant paths.
set repair_nets {}
foreach inst $added {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$term isOutputSignal] && [$net getSigType] ni {POWER GROUND CLOCK}} {
      dict set repair_nets [$net getName] 1
    }
  }
}
set held {}
foreach net [$block getNets] {
  if {![dict exists $repair_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design -slew_margin 40 -cap_margin 20
foreach net $held {
  $net setDoNotTouch 0
}
note nets_repaired_first [dict size $repair_nets]

repair_design
repair_timing -setup -setup_margin 10 -sequence "size,buffer" -skip_pin_swap -skip_gate_cloning -few_cells
detailed_placement
check_placement
set repaired 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master x y
    lassign [$inst getLocation] new_x new_y
    set resized [expr {$master ne [[$inst getMaster] getName]}]
    set shifted [expr {$x != $new_x || $y != $new_y}]
    if {!$resized && !$shifted} {
      continue
    }
    if {$shifted && [lsearch -exact $added $inst] < 0} {
      incr moved
    }
    if {$resized} {
      incr repaired
    }
  } else {
    lappend added $inst
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
note cells_added [llength $added]
note cells_resized $repaired
note cells_moved $moved
note cells_removed $removed
note substitutions [llength $eco_substitutions]

# ROUTING
# The touched nets lose their wires, and the router finishes them from their new guides.
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note nets_rerouted [llength $touched]
global_route -end_incremental
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc [stage_file eco drc.rpt] -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# SETUP ON EXTRACTED WIRES
# As in the base's fix stage: on the clone-8 base, the routed ECO met setup by 0.1 ps behind
# a new AO21x1 with a 190 ps edge. The cells of failing paths, with a margin, are sized and
# buffered on the extracted wires, and their nets routed again.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
note setup_before_fix [sta::format_time [sta::worst_slack_cmd max] 2]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
repair_timing -setup -setup_margin 10 -sequence "size,buffer" -skip_pin_swap -skip_gate_cloning \
  -few_cells
detailed_placement
check_placement
set fixed {}
set fix_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master x y
    lassign [$inst getLocation] new_x new_y
    if {$master eq [[$inst getMaster] getName] && $x == $new_x && $y == $new_y} {
      continue
    }
    if {[lsearch -exact $added $inst] < 0} {
      if {$master ne [[$inst getMaster] getName]} {
        incr repaired
      }
      if {$x != $new_x || $y != $new_y} {
        incr moved
      }
    }
  } else {
    lappend added $inst
  }
  incr fix_count
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend fixed $net
    }
  }
}
foreach net [lsort -unique $fixed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note cells_changed_by_fix $fix_count
global_route -end_incremental
detailed_route -output_drc [stage_file eco drc.rpt] -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
note cells_added_total [llength $added]
note cells_resized_total $repaired
note cells_moved_total $moved

set drc_report [open [stage_file eco drc.rpt]]
note router_violations [regexp -all {violation type:} [read $drc_report]]
close $drc_report

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage_timing eco
report_worst_slack -min
close $report

# OUTPUTS
save_stage eco
file copy -force [stage_file eco odb] [stage_file final odb]
file copy -force [stage_file eco def] [stage_file final def]
write_verilog -remove_cells {FILLER* TAPCELL*} [stage_file final v]
exec [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}] \
  [file join $::env(FLOW_DIR) merge_gds.py] --def [stage_file final def] \
  --out [stage_file final gds] --platform $platform \
  --lef $tech_lef {*}[concat $cell_lefs $macro_lefs] \
  --allow-empty {fake.*} >@ stdout 2>@ stderr
