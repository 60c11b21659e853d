source [file join $::env(FLOW_DIR) lib stage.tcl]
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

# GLOBAL PLACEMENT
set_routing_layers -signal M2-M7 -clock M4-M7
set place_density 0.55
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

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set order {}
  foreach entry [lrange $by_x $first $last] {
    lassign $entry x y flop
    set row [expr {$y / $band}]
    lappend order [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  set order [lsort -integer -index 1 $order]
  set order [lsort -integer -decreasing -index 0 $order]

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

# REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
report_design_area
estimate_parasitics -placement
report_stage_timing place

save_stage place
