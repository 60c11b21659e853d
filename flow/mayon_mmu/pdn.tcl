source [file join $::env(FLOW_DIR) lib stage.tcl]
open_stage

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M7 carries the block's supply pins. The chip feeds it where its M8 straps cross. Each M7
# strap lies over an M5 strap of its net, both centred on their tracks, 4 nm apart. Offsets
# give the centre of the first (ground) strap from the core's corner.
# V6 cuts at the grid's own 34 nm spacing break the deck's 45 nm rule, so they are spread out.
set v6_cut_pitch {0.34 0.08}
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.568 -pitch 5.376 -offset 0.852
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.376 -offset 0.536
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.144 -pitch 10.752 -offset 0.856
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# MACRO GRIDS
# A macro grid that joins M5 to M7 takes M6 over its macro and halo away from the core grid,
# which leaves M6 to the buses there. It places no vias itself, because M5 and M7 run parallel.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_names -halo 2.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M7} -cut_pitch $v6_cut_pitch

pdngen

# M5 TO M7 OVER THE MACROS
# M5 and M7 both run north-south, so over the macros each M7 strap meets the M5 strap below it
# through a short M6 bar and two vias. The bars sit in rows shared by all macros, so that the
# M6 tracks they take are the same few across the block. The vias are copies of those that the
# grid made where an M6 strap crosses.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bar_pitch [expr {round(10.752 * $dbu)}]
set bar_height [expr {round(0.288 * $dbu)}]
set halo_dbu [expr {round(2.0 * $dbu)}]
set margin [expr {round(1.0 * $dbu)}]
set first_bar [expr {[[$block getCoreArea] yMin] + round(0.024 * $dbu) - $bar_height / 2}]
set m5 [[ord::get_db_tech] findLayer M5]
set m6 [[ord::get_db_tech] findLayer M6]
set m7 [[ord::get_db_tech] findLayer M7]

proc grid_via {net bottom} {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL"
          && [[[$box getBlockVia] getBottomLayer] getName] eq $bottom
          && [$box getDY] == $::bar_height} {
        return $box
      }
    }
  }
  error "no $bottom via of the grid on [$net getName]"
}

proc straps {net layer} {
  set found {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDY] > [$box getDX]} {
        lappend found [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  return $found
}

set bar_count 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set v5 [grid_via $net M5]
  set v6 [grid_via $net M6]
  set m5_straps [straps $net $m5]
  set m7_straps [straps $net $m7]
  set wire [odb::dbSWire_create $net ROUTED]

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set low [expr {[$box yMin] - $halo_dbu}]
    set high [expr {[$box yMax] + $halo_dbu}]
    foreach top $m7_straps {
      lassign $top left right
      if {$right < [$box xMin] - $halo_dbu || $left > [$box xMax] + $halo_dbu} {
        continue
      }
      set below {}
      foreach strap $m5_straps {
        if {[lindex $strap 0] >= $left && [lindex $strap 1] <= $right} {
          set below $strap
        }
      }
      if {$below eq {}} {
        continue
      }
      set m5_x [expr {([lindex $below 0] + [lindex $below 1]) / 2}]
      set m7_x [expr {($left + $right) / 2}]
      set row [expr {($low + $margin - $first_bar + $bar_pitch - 1) / $bar_pitch}]
      for {set y [expr {$first_bar + $row * $bar_pitch}]} {$y + $bar_height + $margin <= $high} {incr y $bar_pitch} {
        if {[info exists placed($left,$y)]} {
          continue
        }
        set placed($left,$y) 1
        odb::dbSBox_create $wire $m6 $left $y $right [expr {$y + $bar_height}] STRIPE
        set middle [expr {$y + $bar_height / 2}]
        foreach {via x} [list $v5 $m5_x $v6 $m7_x] {
          set origin [$via getViaXY]
          set dx [expr {[lindex $origin 0] - ([$via xMin] + [$via xMax]) / 2}]
          set dy [expr {[lindex $origin 1] - ([$via yMin] + [$via yMax]) / 2}]
          odb::dbSBox_create $wire [$via getBlockVia] [expr {$x + $dx}] [expr {$middle + $dy}] STRIPE
        }
        incr bar_count
      }
    }
  }
}
puts "M5 to M7 bars over the macros: $bar_count"

check_power_grid -net VDD
check_power_grid -net VSS

# CHIP FEED POINTS
# The chip's M8 straps run east-west over the core at 40 um for each net, VSS and VDD 20 um
# apart, so that every cell lies within 20 um of a feed of either net along its M7 strap. The
# IR analysis feeds the grid where an M8 strap crosses an M7 strap of its own net. The points
# are written in the form of the sign-off configuration's power sources.
set chip_pitch 40.0
set chip_offsets {VSS 10.0 VDD 30.0}
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set sources [open [stage_file pdn sources.toml] w]
puts $sources "# Generated by flow/mayon_mmu/pdn.tcl from [file tail [stage_file pdn odb]]:\
  M8 straps every $chip_pitch um per net, VSS at $chip_pitch k + [dict get $chip_offsets VSS],\
  VDD at $chip_pitch k + [dict get $chip_offsets VDD] (um from the die's south edge)."
puts $sources {[power]}
dict for {net_name offset} $chip_offsets {
  set points {}
  set m7_straps [lsort -integer -index 0 [straps [$block findNet $net_name] $m7]]
  for {set y $offset} {$y < $die_top} {set y [expr {$y + $chip_pitch}]} {
    set y_dbu [expr {round($y * $dbu)}]
    foreach strap $m7_straps {
      lassign $strap left right low high
      if {$y_dbu >= $low && $y_dbu <= $high} {
        lappend points [format {["M7", %.3f, %.3f]} [expr {($left + $right) / 2.0 / $dbu}] $y]
      }
    }
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
  puts "chip feed points on $net_name: [llength $points]"
}
close $sources

save_stage pdn
