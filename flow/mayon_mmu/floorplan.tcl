source [file join $::env(FLOW_DIR) lib stage.tcl]
source [file join $::env(FLOW_DIR) lib query.tcl]
source [file join $::env(FLOW_DIR) $::env(DESIGN) setup.tcl]

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA
# Flops are counted at the area of their scan twin, because the swap comes after this step.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_S?L)$} $name -> drive suffix]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_$suffix]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# OUTLINE
# The die is a 5:1 rectangle whose core holds the cells and macros at the utilization target,
# with room for taps and for the buffers that repair and the clock tree add. Its height solves
# (5 h - 2 m) (h - 2 m) = core area. DIE_WIDTH and DIE_HEIGHT fix the outline at the freeze.
set utilization 0.62
set cell_growth 1.10
set aspect 5.0
set core_margin 1.08
set site_width 0.054
set row_height 0.27

set core_need [expr {($cell_area * $cell_growth + $macro_area) / $utilization}]
set die_height [expr {(12 * $core_margin
  + sqrt(144 * $core_margin ** 2 - 20 * (4 * $core_margin ** 2 - $core_need))) / 10}]
if {[info exists ::env(DIE_HEIGHT)] && $::env(DIE_HEIGHT) ne ""} {
  set die_height $::env(DIE_HEIGHT)
}
set core_rows [expr {int(round(($die_height - 2 * $core_margin) / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]

set die_width [expr {$aspect * $die_height}]
if {[info exists ::env(DIE_WIDTH)] && $::env(DIE_WIDTH) ne ""} {
  set die_width $::env(DIE_WIDTH)
}
set core_sites [expr {int(round(($die_width - 2 * $core_margin) / $site_width))}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
puts [format "cells %.0f um2 as scan flops, macros %.0f um2, die %.2f x %.2f um (%.3f:1),\
  utilization %.1f%% with %.0f%% growth" $cell_area $macro_area $die_width $die_height \
  [expr {$die_width / $die_height}] \
  [expr {100 * ($cell_area * $cell_growth + $macro_area) / ($core_width * $core_height)}] \
  [expr {100 * ($cell_growth - 1)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] \
    [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
set sram_width 33.25
set sram_height 46.8
set regfile_width 8.36
set regfile_height 33.6
set halo 2.0
set stack_gap 5.0 ;# rows for taps between stacked macros
set channel_width 30.0 ;# face to face inside a bank
set back_gap [expr {2 * $halo}]

# The control end is sized for its logic, flops counted as scan flops. Its placement region
# keeps other cells out, and the counters' carry chains stretched along a strip filled to half.
set control_density 0.35
set control_cells [with_fanin_cones [insts_matching {^u_axi\. ^u_counters\. ^u_clock_reset\.}]]
set control_width [expr {[cells_area $control_cells] * 1.1 / $control_density / $core_height + $halo}]

set bank_width [expr {2 * $sram_width + $channel_width}]
set centre_width [expr {$core_width - $control_width - 4 * $bank_width - 4 * $back_gap - $halo}]
set centre_channel [expr {$centre_width - 2 * $sram_width}]
if {$centre_channel < 40} {
  error "core of $core_width um leaves the centre $centre_channel um between the walk-cache macros"
}

# Macros sit on the rows and on the site grid, and their M4 pins on the M4 tracks. In x the
# step is 0.432 um, a whole number of sites and of 48 nm track pitches, so every macro keeps
# the track phase of the core's edge. On the site grid alone, the prefetch-buffer macros of
# banks 1 and 3 fell off that phase and the router could not reach their pins cleanly.
set macro_step 0.432
proc snap_x {x} {
  set x0 $::core_margin
  return [expr {$x0 + round(($x - $x0) / $::macro_step) * $::macro_step}]
}

proc snap_y {y} {
  set y0 $::core_margin
  set base [expr {int(floor(($y - $y0) / $::row_height))}]
  for {set step 0} {$step < 16} {incr step} {
    foreach row [list [expr {$base - $step}] [expr {$base + $step + 1}]] {
      set candidate [expr {round(($y0 + $row * $::row_height) * 1000)}]
      if {$candidate % 48 == 0} {
        return [expr {$candidate / 1000.0}]
      }
    }
  }
  error "no row near $y meets the M4 tracks"
}

proc put_macro {path x y orient} {
  set inst [find_macro $path]
  place_macro -macro_name [$inst getName] -location [list [snap_x $x] [snap_y $y]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set stack_bottom [expr {$core_margin + ($core_height - 2 * $sram_height - $stack_gap) / 2}]
set stack_top [expr {$stack_bottom + $sram_height + $stack_gap}]
set core_middle [expr {$core_margin + $core_height / 2}]

# Each bank faces its west column (MY) and east column (R0) into the channel.
proc put_bank {bank x} {
  set west [list u_lookup u_bank_$bank]
  put_macro [concat $west u_tlb_a0] $x $::stack_top MY
  put_macro [concat $west u_tlb_a1] $x $::stack_bottom MY
  set east_x [expr {$x + $::sram_width + $::channel_width}]
  put_macro [concat $west u_tlb_b0] $east_x $::stack_top R0
  put_macro [concat $west u_tlb_b1] $east_x $::stack_bottom R0

  set pb_x [expr {$x + $::sram_width + ($::channel_width - $::regfile_width) / 2}]
  set pb_gap [expr {$::stack_gap / 2}]
  put_macro [concat $west u_pb_tag] $pb_x [expr {$::core_middle + $pb_gap}] R0
  put_macro [concat $west u_pb_data] $pb_x \
    [expr {$::core_middle - $pb_gap - $::regfile_height}] MY
}

set x [expr {$core_margin + $control_width}]
foreach bank {0 1} {
  put_bank $bank $x
  set x [expr {$x + $bank_width + $back_gap}]
}

# The walk-cache macros flank the north half of the centre, pins inward.
set centre_x $x
set walk_cache_y $stack_top
put_macro {u_miss u_walk_cache u_wc_0} $centre_x $walk_cache_y MY
put_macro {u_miss u_walk_cache u_wc_1} [expr {$centre_x + $centre_width - $sram_width}] \
  $walk_cache_y R0
set centre_middle [expr {$centre_x + $centre_width / 2}]
set x [expr {$centre_x + $centre_width + $back_gap}]

foreach bank {2 3} {
  put_bank $bank $x
  set x [expr {$x + $bank_width + $back_gap}]
}
cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $halo -halo_width_y $halo
puts [format "control end %.2f um wide, centre %.2f um wide at x %.2f, %.2f um between its macros" \
  $control_width $centre_width $centre_x $centre_channel]

# PINS
set lookup_span 30.0
set l2_span 80.0
set north_begin [expr {$centre_middle - $lookup_span}]
set_io_pin_constraint -pin_names [get_ports lsu0_*] \
  -region top:$north_begin-$centre_middle
set_io_pin_constraint -pin_names [get_ports lsu1_*] \
  -region top:$centre_middle-[expr {$centre_middle + $lookup_span}]
set_io_pin_constraint -pin_names [get_ports l2_*] \
  -region bottom:[expr {$centre_middle - $l2_span / 2}]-[expr {$centre_middle + $l2_span / 2}]

# The west pins keep to the middle of the edge, so that the control port's read select and
# the counters behind it stay together rather than spreading along the whole control end.
set west_span 60.0
set west_ports [get_ports {axi_* clk_axi_phase rst_n axi_aresetn scan_* test_mode}]
set_io_pin_constraint -pin_names $west_ports \
  -region left:[expr {$core_middle - $west_span / 2}]-[expr {$core_middle + $west_span / 2}]
set_io_pin_constraint -pin_names [get_ports clk] \
  -region left:[expr {$core_middle - 1}]-[expr {$core_middle + 1}]
place_pins -hor_layers M4 -ver_layers M5 -exclude right:*

save_stage floorplan
