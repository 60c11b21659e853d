source [file join $::env(FLOW_DIR) lib stage.tcl]
source [file join $::env(FLOW_DIR) lib query.tcl]
open_stage

set block [ord::get_db_block]
set db [ord::get_db]

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.0 -halo_width_y 2.0
global_connect

# SCAN FLOPS
# The first stage of each reset synchroniser stays a plain flop. It is found as the flop whose
# data input the reset port reaches through buffers alone.
proc reset_first_stages {ports} {
  set found {}
  foreach port $ports {
    set nets [list [[$::block findBTerm $port] getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^DFFHQN} $master] && [[$term getMTerm] getName] eq "D"} {
          lappend found [$inst getName]
        } elseif {[regexp {^BUFx} $master]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  return $found
}

set unscanned [reset_first_stages {rst_n axi_aresetn}]
puts "left out of scan: $unscanned"
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_S?L)$} [[$inst getMaster] getName] -> drive suffix]
      || $name in $unscanned} {
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set twin [$db findMaster SDFHx${drive}_$suffix]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  lappend scan_flops $scan
}
global_connect
puts "scan flops: [llength $scan_flops]"

# The scan flops may now be sized like any other cell.
unset_dont_use [get_lib_cells */SDFHx*]

# PLACEMENT REGIONS
# The control end west of bank 0 holds the control port, counters and clock and reset logic
# beside their pins, which nothing else pulls there. The core-domain control stays free: its
# sweep and accept signals enter logic in every bank and in the walk cache, and from the west
# end they pulled the bank arbiter and the walk cache's address register after them. The
# placer keeps every other cell out of a region's box, so each box is sized to its cells.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_low [expr {[$core yMin] / double($dbu)}]
set core_high [expr {[$core yMax] / double($dbu)}]
set core_middle [expr {($core_low + $core_high) / 2}]
set macro_halo 2.0
proc macro_edge {path side} {
  return [expr {[[[find_macro $path] getBBox] $side] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set control_east [expr {[macro_edge {u_lookup u_bank_0 u_tlb_a0} xMin] - $macro_halo}]
keep_in_region control [list [expr {[$core xMin] / double($dbu)}] $core_low $control_east $core_high] \
  [with_fanin_cones [insts_matching {^u_axi\. ^u_counters\. ^u_clock_reset\.}]]

# Placed freely, a fill register drifts toward the bank it feeds, and the walker select in
# front of it then carries the wire. The registers alone sit in two bands just south of
# mid-height in the centre, those of banks 0 and 1 west of the middle and the others east.
# Their select logic stays free among the walkers: boxed with it, the walkers' 7,000 fill
# wires met at the box's edges.
set centre_west [expr {[macro_edge {u_lookup u_bank_1 u_tlb_b0} xMax] + $macro_halo}]
set centre_east [expr {[macro_edge {u_lookup u_bank_2 u_tlb_a0} xMin] - $macro_halo}]
set centre_x [expr {($centre_west + $centre_east) / 2}]
set band_width 50.0
set band_density 0.50
foreach {side banks} {west {0 1} east {2 3}} {
  set registers [insts_matching [lmap bank $banks {format {^u_miss\.g_fill_arb\[%d\]\.u_fill_arb\.} $bank}]]
  set band_height [expr {[cells_area $registers] / $band_density / $band_width}]
  set left [expr {$side eq "west" ? $centre_x - $band_width : $centre_x}]
  keep_in_region fill_$side [list $left [expr {$core_middle - $band_height}] \
    [expr {$left + $band_width}] $core_middle] $registers
}

# GLOBAL PLACEMENT
set_routing_layers -signal M2-M7 -clock M4-M7
# The centre holds the walkers, walk table, miss queue, fill arbiters and the lookup front end,
# about 59% of its free area. Below that density its logic spills across the bank columns
# beside it, and walkers split over the cut then overflow the strips above and below the stacks.
set place_density 0.62
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# A scan output is tied low in the netlist, through a buffer. The cells left driving nothing
# once the chain takes the port are removed.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        return
      }
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Sixteen chains of equal length, each a slice of the block from west to east, walked in
# bands that alternate direction. SDFH has only QN, so every chain inverts.
set chain_count 16
set band [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
set by_x {}
foreach flop $scan_flops {
  lappend by_x [list [lindex [$flop getLocation] 0] [lindex [$flop getLocation] 1] $flop]
}
set by_x [lsort -integer -index 0 $by_x]
set total [llength $by_x]
set chain_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  # The flops of one clock gate follow each other, each group walked in the bands, and the
  # groups in the order of their first flop. A hop inside a group then shares the gate's
  # branch of the clock tree, and hold is not spent on the skew between branches. The flops
  # on the clock itself are grouped by half of the die, as the tree's taps are.
  set groups {}
  foreach entry [lrange $by_x $first $last] {
    lassign $entry x y flop
    set row [expr {$y / $band}]
    set clock_net [[$flop findITerm CLK] getNet]
    set group [$clock_net getName]
    if {[$clock_net getBTermCount] > 0} {
      append group [expr {$y < $chain_middle ? "_south" : "_north"}]
    }
    dict lappend groups $group [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  set walks {}
  dict for {group members} $groups {
    set members [lsort -integer -index 1 $members]
    set members [lsort -integer -decreasing -index 0 $members]
    lappend walks [list [lindex $members 0 0] [lindex $members 0 1] $members]
  }
  set walks [lsort -integer -index 1 $walks]
  set walks [lsort -integer -decreasing -index 0 $walks]
  set order [concat {*}[lmap walk $walks {lindex $walk 2}]]

  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach entry $order {
    set flop [lindex $entry 2]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  set out [$block findBTerm scan_out\[$chain\]]
  set tied [$out getNet]
  $out disconnect
  $out connect $previous
  remove_unloaded $tied
}
puts "scan chains: $chain_count of [expr {$total / $chain_count}] to [expr {($total + $chain_count - 1) / $chain_count}] flops"

# PLACEMENT WITH CHAINS
global_placement -incremental -timing_driven -density $place_density

# SCAN ENABLE TREE
# Repair leaves the nets of a port under case analysis alone, so scan_en gets a tree here.
# Whatever buffers placement gave the net are taken out first. Each level halves its sinks
# along their longer side until a cluster is small enough for one buffer at its centre.
set scan_net [[$block findBTerm scan_en] getNet]
set sinks {}
set old_buffers {}
set nets [list $scan_net 0]
while {[llength $nets] > 0} {
  set nets [lassign $nets net inverted]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master kind]} {
      lappend old_buffers $inst
      lappend nets [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]
    } elseif {$inverted} {
      error "scan_en reaches [$inst getName] inverted"
    } else {
      lassign [$inst getLocation] x y
      lappend sinks [list $x $y $term]
    }
  }
}
foreach entry $sinks {
  set term [lindex $entry 2]
  $term disconnect
  $term connect $scan_net
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

proc halve {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
  set half [expr {[llength $items] / 2}]
  return [concat [halve [lrange $items 0 [expr {$half - 1}]] $limit] \
    [halve [lrange $items $half end] $limit]]
}

proc buffer_level {level items limit master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set drivers {}
  set index 0
  foreach cluster [halve $items $limit] {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $cluster {lindex $item 0}]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / double([llength $cluster]))}]
    set buffer [odb::dbInst_create $block $master scan_en_buffer_${level}_$index]
    set net [odb::dbNet_create $block scan_en_${level}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    foreach item $cluster {
      set term [lindex $item 2]
      if {[$term getNet] ne "NULL"} {
        $term disconnect
      }
      $term connect $net
    }
    lappend drivers [list $x $y [$buffer findITerm A]]
    incr index
  }
  puts "scan_en level $level: $index $master_name"
  return $drivers
}

set drivers [buffer_level leaf $sinks 24 BUFx4f_ASAP7_75t_L]
set drivers [buffer_level branch $drivers 16 BUFx8_ASAP7_75t_L]
set drivers [buffer_level trunk $drivers 8 BUFx12f_ASAP7_75t_L]
# Above the trunk buffers, which lie along the whole die, each level pairs its neighbours, so
# that no net reaches more than about 150 um from its driver. One root over all of them left
# 0.36 ns edges at the far ends at SS. These nets keep to M6 and M7.
set upper_levels {spine upper root}
foreach level $upper_levels {
  set drivers [buffer_level $level $drivers 2 BUFx12f_ASAP7_75t_L]
  if {[llength $drivers] == 1} {
    break
  }
}
foreach item $drivers {
  [lindex $item 2] connect $scan_net
}

# The tree is held as built. Under the functional constraints scan_en is constant, and a later
# repair took the root down to BUFx2 behind a slew buffer, which left 344 um of wire with a
# 0.55 ns edge at SS. The buffers keep their size and their nets take no new buffers.
set scan_tree_cells {}
set scan_tree_nets {}
foreach inst [$block getInsts] {
  if {[string match scan_en_buffer_* [$inst getName]]} {
    lappend scan_tree_cells [$inst getName]
    lappend scan_tree_nets [[[$inst findITerm Y] getNet] getName]
  }
}
set_dont_touch [get_cells $scan_tree_cells]
set_dont_touch [get_nets $scan_tree_nets]
set_net_routing -layers M6-M7 [lsearch -all -inline -regexp $scan_tree_nets \
  "^scan_en_([join $upper_levels |])_"]
puts "scan_en tree held: [llength $scan_tree_cells] buffers"
puts "old scan_en buffers removed: [llength $old_buffers], sinks: [llength $sinks]"
global_connect

# PORT BUFFERS
# Every port that switches meets one buffer first, so that the specification's driver and load
# see a known cell. test_mode is constant under the functional constraints, which buffer_ports
# leaves out, and scan_en already drives the root of its own tree.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net test_mode -buffer_name test_mode_buffer \
  -net_name test_mode_buffered

# REPAIR
estimate_parasitics -placement
repair_design -case_ports

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
report_design_area
estimate_parasitics -placement
report_stage_timing place

save_stage place
