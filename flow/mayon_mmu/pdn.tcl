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

# M7 OVER THE REGISTER FILES
# A prefetch-buffer register file draws about 11 mA on each rail, and with M7 straps of a net
# 10.75 um apart its current ran up to 20 um along one strap from the chip's feed: the drop
# was 6 to 7%. Over each macro narrower than two strap pitches, the M7 straps of both nets
# are doubled to a 5.38 um pitch over it and its halo. The added straps run the core's height, like the others,
# so the chip's M8 straps feed them too. A place too close to another M7 shape is skipped.
set m7_pitch [expr {round(10.752 * $dbu)}]
set m7_spacing [expr {round(0.2 * $dbu)}]
set m7_shapes {}
foreach net_name {VDD VSS} {
  foreach strap [straps [$block findNet $net_name] $m7] {
    lappend m7_shapes [list $net_name {*}$strap]
  }
}
set added_m7 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set own [lsort -integer -index 0 [straps $net $m7]]
  set low [tcl::mathfunc::min {*}[lmap strap $own {lindex $strap 2}]]
  set high [tcl::mathfunc::max {*}[lmap strap $own {lindex $strap 3}]]
  set full [lsearch -all -inline -index 3 -integer $own $high]
  set first [lindex [lsort -integer -index 0 $full] 0]
  set width [expr {[lindex $first 1] - [lindex $first 0]}]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box getDX] >= 2 * $m7_pitch} {
      continue
    }
    set start [expr {[lindex $first 0] + $m7_pitch / 2}]
    set step [expr {([$box xMin] - $halo_dbu - $start) / $m7_pitch}]
    for {set left [expr {$start + $step * $m7_pitch}]} {$left < [$box xMax] + $halo_dbu} {incr left $m7_pitch} {
      set right [expr {$left + $width}]
      if {$left < [$box xMin] - $halo_dbu || $right > [$box xMax] + $halo_dbu} {
        continue
      }
      set clear 1
      foreach shape $m7_shapes {
        lassign $shape other other_left other_right
        if {$other eq $net_name && $other_left == $left} {
          set clear -1
          break
        }
        if {$other_left < $right + $m7_spacing && $other_right > $left - $m7_spacing} {
          set clear 0
        }
      }
      if {$clear < 0} {
        continue
      }
      if {!$clear} {
        puts "no added M7 strap of $net_name at [expr {$left / double($dbu)}] um over [$inst getName]"
        continue
      }
      odb::dbSBox_create $wire $m7 $left $low $right $high STRIPE
      lappend m7_shapes [list $net_name $left $right $low $high]
      incr added_m7
    }
  }
}
puts "M7 straps added over the register files: $added_m7"

# Even so the current of a macro ran along one or two straps for up to 10 um from the feed,
# and the drop stood at 3.5%. M7 may be at most 0.64 um wide, so each strap over and beside
# these macros gets a second strap of its net 0.8 um to one side, where no strap of the other
# net comes closer than the spacing. The bars below join the two.
set pair_offset [expr {round(0.8 * $dbu)}]
# With the second strap's vias over a macro's pin edge, the router left 32 violations at
# the pins (clone-5), so the pair goes to the side away from the edge.
set pin_zone [expr {round(1.2 * $dbu)}]
set companions {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set own [straps $net $m7]
  set low [tcl::mathfunc::min {*}[lmap strap $own {lindex $strap 2}]]
  set high [tcl::mathfunc::max {*}[lmap strap $own {lindex $strap 3}]]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] || [$box getDX] >= 2 * $m7_pitch} {
      continue
    }
    foreach strap $own {
      lassign $strap strap_left strap_right strap_low strap_high
      set middle [expr {($strap_left + $strap_right) / 2}]
      if {$strap_low != $low || $strap_high != $high || [dict exists $companions $net_name,$strap_left]
          || $middle < [$box xMin] - $halo_dbu || $middle > [$box xMax] + $halo_dbu} {
        continue
      }
      set found 0
      foreach offset [list $pair_offset [expr {-$pair_offset}]] {
        set left [expr {$strap_left + $offset}]
        set right [expr {$strap_right + $offset}]
        set clear 1
        foreach shape $m7_shapes {
          lassign $shape other other_left other_right
          if {$other_left < $right + $m7_spacing && $other_right > $left - $m7_spacing} {
            set clear 0
          }
        }
        foreach edge [list [$box xMin] [$box xMax]] {
          if {$left < $edge + $pin_zone && $right > $edge - $pin_zone} {
            set clear 0
          }
        }
        if {$clear} {
          set found 1
          break
        }
      }
      if {!$found} {
        continue
      }
      odb::dbSBox_create $wire $m7 $left $low $right $high STRIPE
      lappend m7_shapes [list $net_name $left $right $low $high]
      dict set companions $net_name,$strap_left [list $left $right]
    }
  }
}
puts "M7 straps paired over the register files: [dict size $companions]"

# The bars under the M7 straps come twice a pitch, the side bars below between them.
set bar_step [expr {$bar_pitch / 2}]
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
      set row [expr {($low + $margin - $first_bar + $bar_step - 1) / $bar_step}]
      for {set y [expr {$first_bar + $row * $bar_step}]} {$y + $bar_height + $margin <= $high} {incr y $bar_step} {
        if {[info exists placed($left,$y)]} {
          continue
        }
        set placed($left,$y) 1
        set vias [list $v5 $m5_x $v6 $m7_x]
        set bar_right $right
        if {[dict exists $companions $net_name,$left]} {
          lassign [dict get $companions $net_name,$left] pair_left pair_right
          lappend vias $v6 [expr {($pair_left + $pair_right) / 2}]
          set bar_right [expr {max($right, $pair_right)}]
        }
        set bar_left [expr {[dict exists $companions $net_name,$left]
          ? min($left, $pair_left) : $left}]
        odb::dbSBox_create $wire $m6 $bar_left $y $bar_right [expr {$y + $bar_height}] STRIPE
        set middle [expr {$y + $bar_height / 2}]
        foreach {via x} $vias {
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

# M5 STRAPS BETWEEN M7 STRAPS
# A register-file macro is 8.36 um wide, so it can lie between two M7 straps of a net, with
# the only M5 strap of that net over its pins and no M6 left over it. That strap then fed
# the macro from the core grid 40 um away, and the drop reached 31%. Each such strap gets
# bars to the nearest M7 straps of its net on both sides that lie inside the macro's halo.
# The bars of the two nets sit in rows of their own between the rows above, so that no bar
# crosses one of the other net.
set side_phases [list VSS [expr {$bar_pitch / 4}] VDD [expr {3 * $bar_pitch / 4}]]
set side_count 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set v5 [grid_via $net M5]
  set v6 [grid_via $net M6]
  set v5_half [expr {([$v5 xMax] - [$v5 xMin]) / 2}]
  set m5_straps [straps $net $m5]
  set m7_straps [straps $net $m7]
  set wire [odb::dbSWire_create $net ROUTED]
  set phase [dict get $side_phases $net_name]

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set west [expr {[$box xMin] - $halo_dbu}]
    set east [expr {[$box xMax] + $halo_dbu}]
    set low [expr {[$box yMin] - $halo_dbu}]
    set high [expr {[$box yMax] + $halo_dbu}]
    set inside {}
    foreach top $m7_straps {
      lassign $top left right
      if {$left >= $west && $right <= $east} {
        lappend inside [list $left $right]
      }
    }
    set done {}
    foreach strap $m5_straps {
      lassign $strap m5_left m5_right
      set m5_x [expr {($m5_left + $m5_right) / 2}]
      if {$m5_x < [$box xMin] || $m5_x > [$box xMax] || $m5_x in $done} {
        continue
      }
      lappend done $m5_x
      set covered 0
      set targets {}
      foreach top $inside {
        lassign $top left right
        if {$m5_x >= $left && $m5_x <= $right} {
          set covered 1
        }
      }
      if {$covered} {
        continue
      }
      foreach side {west east} {
        set best {}
        foreach top $inside {
          lassign $top left right
          set distance [expr {$side eq "west" ? $m5_x - $right : $left - $m5_x}]
          if {$distance > 0 && ($best eq {} || $distance < [lindex $best 0])} {
            set best [list $distance $left $right]
          }
        }
        if {$best ne {}} {
          lappend targets [lrange $best 1 2]
        }
      }
      set row [expr {($low + $margin - $first_bar - $phase + $bar_pitch - 1) / $bar_pitch}]
      for {set y [expr {$first_bar + $phase + $row * $bar_pitch}]} {$y + $bar_height + $margin <= $high} {incr y $bar_pitch} {
        set middle [expr {$y + $bar_height / 2}]
        foreach target $targets {
          lassign $target left right
          set bar_left [expr {min($left, $m5_x - $v5_half)}]
          set bar_right [expr {max($right, $m5_x + $v5_half)}]
          odb::dbSBox_create $wire $m6 $bar_left $y $bar_right [expr {$y + $bar_height}] STRIPE
          set m7_x [expr {($left + $right) / 2}]
          foreach {via x} [list $v5 $m5_x $v6 $m7_x] {
            set origin [$via getViaXY]
            set dx [expr {[lindex $origin 0] - ([$via xMin] + [$via xMax]) / 2}]
            set dy [expr {[lindex $origin 1] - ([$via yMin] + [$via yMax]) / 2}]
            odb::dbSBox_create $wire [$via getBlockVia] [expr {$x + $dx}] [expr {$middle + $dy}] STRIPE
          }
          incr side_count
        }
      }
    }
  }
}
puts "M5 to M7 side bars over the macros: $side_count"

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
