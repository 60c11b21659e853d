set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# TARGETS
set utilization_range {0.60 0.64}
set aspect_range {4.5 5.5}
set halo_um 2.0
set chain_count 16
set chain_spread 3 ;# flops between the longest and the shortest chain
set top_layer M7
set clk_offset_um 5.0 ;# from mid-height
set centre_offset 0.10 ;# share of the width
set pin_sides {
  {^lsu[01]_} north
  {^l2_} south
  {^(axi_|scan_)} west
  {^(clk|clk_axi_phase|rst_n|axi_aresetn|test_mode)$} west
}

set def_file [setting DEF_FILE $root/build/mayon_mmu/place.def]
# A routed database (stepping B's, whose ECO has no placement of its own) has its hold buffers
# and fill, so the utilization target, which holds at placement, is only reported there.
set utilization_stage [setting UTILIZATION_STAGE placed]
set flow_dir [setting FLOW_SCRIPT_DIR $root/flow/mayon_mmu]
set routing_settings [setting ROUTING_SETTINGS [lsort [glob -nocomplain $flow_dir/*.tcl]]]
set ::env(PLATFORM_DIR) [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]

set misses {}
set shown {}

proc miss {item text} {
  lappend ::misses $item
  dict incr ::shown $item
  if {[dict get $::shown $item] <= 5} {
    puts "  miss $item: $text"
  }
}

proc finish {verdict text} {
  puts "floorplan: $verdict $text"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {$utilization_stage ni {placed routed}} {
  finish FAIL "UTILIZATION_STAGE is $utilization_stage, not placed or routed"
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Buffers and inverters are passed through when a chain or an enable is traced.
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc repeater_pins {inst} {
  set in {}
  set out {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      lappend in $term
    } elseif {[$term isOutputSignal]} {
      lappend out $term
    }
  }
  return [list $in $out]
}

# Scan inputs and output ports that a net reaches through repeaters
proc chain_sinks {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT" && [string match scan_out* [$term getName]]} {
        lappend found [list port [$term getName]]
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[regexp {^SDFH} [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst]} {
        foreach out [lindex [repeater_pins $inst] 1] {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $found
}

# The port that drives a net through repeaters alone, or nothing
proc driving_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq {} || ![is_repeater $driver]} {
      return {}
    }
    set net [[lindex [repeater_pins $driver] 0 0] getNet]
  }
  return {}
}

proc main {} {
  global def_file

  # READ
  if {![file readable $def_file]} {
    finish FAIL "no DEF at $def_file"
  }
  set ::layout_only 1
  source [file join $::root flow mayon_mmu setup.tcl]
  read_def $def_file
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    finish FAIL "no design read from $def_file"
  }
  set ::dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]

  # DEF TEXT
  # Header counts are held against what was read, and the wires of ordinary nets give the
  # layers used once routed.
  set declared [dict create]
  set section {}
  set wire_layers [dict create]
  set scan_section 0
  set file [open $def_file]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(COMPONENTS|PINS|NETS|SPECIALNETS|SCANCHAINS)\s+(\d+)\s*;} $line -> name count]} {
      dict set declared $name $count
      set section $name
      if {$name eq "SCANCHAINS"} {
        set scan_section 1
      }
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $section} {
      set section {}
    } elseif {$section eq "NETS"} {
      foreach {match layer} [regexp -all -inline {(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|\mNEW)\s+(\S+)} $line] {
        dict incr wire_layers $layer
      }
    }
  }
  close $file
  foreach {name actual} [list COMPONENTS [llength [$block getInsts]] PINS [llength [$block getBTerms]] \
                             NETS [llength [$block getNets]]] {
    if {![dict exists $declared $name]} {
      finish FAIL "no $name section in $def_file"
    }
    if {$name ne "NETS" && [dict get $declared $name] != $actual} {
      finish FAIL "$name declares [dict get $declared $name], $actual were read"
    }
  }

  # AREA
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set cell_area 0.0
  set macro_area 0.0
  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
      miss placement "[$inst getName] is not placed"
    }
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [$master getWidth] * double([$master getHeight])}]
      lappend macros $inst
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
      lappend cells $inst
    }
  }
  set core_area [expr {[$core dx] * double([$core dy])}]
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  lassign $::utilization_range low high
  if {$::utilization_stage eq "placed" && ($utilization < $low || $utilization > $high)} {
    miss utilization [format "%.1f%% of the core, target %.0f%% to %.0f%%" \
      [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
  }

  set aspect [expr {[$die dx] / double([$die dy])}]
  lassign $::aspect_range low high
  if {$aspect < $low || $aspect > $high} {
    miss aspect [format "die %.1f by %.1f um is %.2f to 1, target %.1f to %.1f" \
      [um [$die dx]] [um [$die dy]] $aspect $low $high]
  }

  # HALOS
  set halo [expr {round($::halo_um * $::dbu)}]
  set keepouts {}
  foreach macro $macros {
    lassign [box [$macro getBBox]] x0 y0 x1 y1
    lappend keepouts [list $macro [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] \
      [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]
  }
  set in_halo 0
  foreach inst [concat $cells $macros] {
    set bounds [box [$inst getBBox]]
    foreach keepout $keepouts {
      lassign $keepout macro area
      if {$macro ne $inst && [overlaps $bounds $area]} {
        incr in_halo
        miss halo "[$inst getName] within $::halo_um um of [$macro getName]"
      }
    }
  }

  # PIN SIDES
  lassign [box $die] die_x0 die_y0 die_x1 die_y1
  set groups [dict create]
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$term getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
      miss pins "$name is not placed"
      continue
    }
    lassign [box [$term getBBox]] x0 y0 x1 y1
    set side inside
    if {$x0 <= $die_x0} {
      set side west
    } elseif {$x1 >= $die_x1} {
      set side east
    } elseif {$y0 <= $die_y0} {
      set side south
    } elseif {$y1 >= $die_y1} {
      set side north
    }
    set planned {}
    foreach {pattern edge} $::pin_sides {
      if {[regexp $pattern $name]} {
        set planned $edge
        break
      }
    }
    if {$planned eq {}} {
      miss pins "$name has no planned side"
    } elseif {$side ne $planned} {
      miss pins "$name on the $side side, planned $planned"
    }
    if {![regexp {^(lsu0|lsu1|l2|axi|scan)_} $name -> group]} {
      set group $name
    }
    dict lappend groups $group [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  foreach group {lsu0 lsu1 l2 axi scan} {
    if {![dict exists $groups $group]} {
      miss pins "no $group pins"
      dict set groups $group {}
    }
  }
  foreach name {clk clk_axi_phase rst_n axi_aresetn test_mode scan_en} {
    if {[$block findBTerm $name] eq "NULL"} {
      miss pins "no $name pin"
    }
  }
  foreach {group} {lsu0 lsu1 l2} {
    set xs [lmap pin [dict get $groups $group] {lindex $pin 0}]
    dict set span $group [list [tcl::mathfunc::min {*}$xs 1e12] [tcl::mathfunc::max {*}$xs -1e12]]
  }
  set lookup_middle [expr {([lindex [dict get $span lsu0] 0] + [lindex [dict get $span lsu1] 1]) / 2.0}]
  set l2_middle [expr {([lindex [dict get $span l2] 0] + [lindex [dict get $span l2] 1]) / 2.0}]
  set die_middle [expr {($die_x0 + $die_x1) / 2.0}]
  foreach {group middle} [list lookup $lookup_middle l2 $l2_middle] {
    if {abs($middle - $die_middle) > $::centre_offset * [$die dx]} {
      miss pins [format "%s pins centred at x %.1f um, the die's middle is %.1f um" \
        $group [um $middle] [um $die_middle]]
    }
  }
  if {[lindex [dict get $span lsu0] 1] > [lindex [dict get $span lsu1] 0]} {
    miss pins "lsu0 pins reach east of lsu1 pins"
  }
  foreach pin [expr {[dict exists $groups clk] ? [dict get $groups clk] : {}}] {
    set offset [expr {[lindex $pin 1] - ($die_y0 + $die_y1) / 2.0}]
    if {abs($offset) > $::clk_offset_um * $::dbu} {
      miss pins [format "clk %.1f um from mid-height" [um $offset]]
    }
  }

  # MACRO ORIENTATION
  # Each pair of columns faces its pins into the channel between them. The prefetch-buffer
  # macros sit in that channel.
  set roles [dict create]
  foreach bank {0 1 2 3} {
    foreach macro {tlb_a0 tlb_a1 tlb_b0 tlb_b1} {
      dict set roles "u_lookup.u_bank_$bank.u_$macro" [list face bank$bank]
    }
    foreach macro {pb_tag pb_data} {
      dict set roles "u_lookup.u_bank_$bank.u_$macro" [list inside bank$bank]
    }
  }
  foreach macro {wc_0 wc_1} {
    dict set roles "u_miss.u_walk_cache.u_$macro" [list face walk_cache]
  }
  set placed [dict create]
  foreach macro $macros {
    set path [regsub {[./\\]+u_macro$} [$macro getName] {}]
    regsub -all {[/\\]+} $path . path
    if {![dict exists $roles $path]} {
      miss macros "[$macro getName] has no planned place"
      continue
    }
    if {[dict exists $placed $path]} {
      miss macros "two macros for $path"
    }
    dict set placed $path $macro
    if {[$macro getOrient] ni {R0 MY}} {
      miss orientation "[$macro getName] in [$macro getOrient], planned R0 or MY"
    }
  }
  set channels [dict create]
  dict for {path role} $roles {
    if {![dict exists $placed $path]} {
      miss macros "no macro for $path"
      continue
    }
    lassign $role kind group
    if {$kind eq "face"} {
      lassign [box [[dict get $placed $path] getBBox]] x0 y0 x1 y1
      dict lappend channels $group [expr {($x0 + $x1) / 2.0}]
    }
  }
  dict for {path role} $roles {
    if {![dict exists $placed $path]} {
      continue
    }
    lassign $role kind group
    set macro [dict get $placed $path]
    lassign [box [$macro getBBox]] x0 y0 x1 y1
    set centre [expr {($x0 + $x1) / 2.0}]
    set columns [dict get $channels $group]
    set channel [expr {([tcl::mathfunc::min {*}$columns] + [tcl::mathfunc::max {*}$columns]) / 2.0}]
    if {$kind eq "inside"} {
      if {$x0 < [tcl::mathfunc::min {*}$columns] || $x1 > [tcl::mathfunc::max {*}$columns]} {
        miss macros "[$macro getName] lies outside the channel of $group"
      }
      continue
    }
    set pin_x {}
    foreach term [$macro getITerms] {
      if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [box [$term getBBox]] px0 py0 px1 py1
      lappend pin_x [expr {($px0 + $px1) / 2.0}]
    }
    set pins [expr {[tcl::mathop::+ {*}$pin_x] / double([llength $pin_x])}]
    if {($pins - $centre) * ($channel - $centre) <= 0} {
      miss orientation "[$macro getName] in [$macro getOrient] turns its pins away from the channel"
    }
  }

  # ROUTING LAYERS
  set top_level [[$tech findLayer $::top_layer] getRoutingLevel]
  set signal_settings 0
  foreach script $::routing_settings {
    if {![file readable $script]} {
      finish FAIL "cannot read $script"
    }
    set text [read [set file [open $script]]]
    close $file
    foreach line [split $text \n] {
      if {[regexp {^\s*#} $line]} {
        continue
      }
      foreach {match option range} [regexp -all -inline -- {(-signal|-clock)\s+(\S+)} $line] {
        if {![regexp {set_routing_layers} $line]} {
          continue
        }
        if {![regexp {^(\w+)-(\w+)$} $range -> bottom upper]
            || [$tech findLayer $upper] eq "NULL"} {
          finish FAIL "cannot read the layers '$range' in [file tail $script]"
        }
        set level [[$tech findLayer $upper] getRoutingLevel]
        if {$option eq "-signal"} {
          incr signal_settings
          if {$level != $top_level} {
            miss layers "[file tail $script] routes signals up to $upper, planned $::top_layer"
          }
        } elseif {$level > $top_level} {
          miss layers "[file tail $script] routes clocks up to $upper, above $::top_layer"
        }
      }
      foreach {match layer} [regexp -all -inline -- {-(?:top|max)_routing_layer\s+(\S+)} $line] {
        set found [$tech findLayer $layer]
        if {$found eq "NULL" || [$found getRoutingLevel] > $top_level} {
          miss layers "[file tail $script] sets a top routing layer of $layer"
        }
      }
    }
  }
  if {$signal_settings == 0} {
    miss layers "no set_routing_layers -signal in [llength $::routing_settings] flow scripts"
  }
  set wires 0
  dict for {layer count} $wire_layers {
    set found [$tech findLayer $layer]
    if {$found eq "NULL"} {
      finish FAIL "unknown wire layer $layer in the NETS section"
    }
    incr wires $count
    if {[$found getRoutingLevel] > $top_level} {
      miss layers "$count signal wires on $layer, above $::top_layer"
    }
  }
  set routed [expr {$wires > 0 ? "$wires wires" : "not routed"}]

  # SCAN CHAINS
  # The flow stitches chains in the database and writes no SCANCHAINS section, so the chains are
  # traced from each scan_in port along SI pins.
  set on_chain [dict create]
  set lengths {}
  for {set chain 0} {$chain < $::chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      miss chains "no scan_in\[$chain\]"
      continue
    }
    set net [$port getNet]
    set length 0
    while 1 {
      set sinks [chain_sinks $net]
      if {[llength $sinks] != 1} {
        set where [expr {$net eq "NULL" ? "an unconnected pin" : [$net getName]}]
        miss chains "chain $chain reaches [llength $sinks] scan pins or ports after $length flops, at $where"
        break
      }
      lassign [lindex $sinks 0] kind object
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$chain\]"} {
          miss chains "chain $chain ends at $object"
        }
        break
      }
      if {[dict exists $on_chain $object]} {
        miss chains "chain $chain meets [$object getName] a second time"
        break
      }
      dict set on_chain $object $chain
      incr length
      set net [[$object findITerm QN] getNet]
    }
    lappend lengths $length
  }
  set longest [tcl::mathfunc::max {*}$lengths 0]
  set shortest [tcl::mathfunc::min {*}$lengths $longest]
  if {$longest - $shortest > $::chain_spread} {
    miss chains "chains of $shortest to $longest flops, planned within $::chain_spread"
  }

  set scan_flops 0
  set unscanned {}
  set enable_ok [dict create]
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} {
      incr scan_flops
      if {![dict exists $on_chain $inst]} {
        miss chains "[$inst getName] is on no chain"
      }
      set enable [[$inst findITerm SE] getNet]
      if {![dict exists $enable_ok $enable]} {
        dict set enable_ok $enable [expr {[driving_port $enable] eq "scan_en"}]
      }
      if {![dict get $enable_ok $enable]} {
        miss chains "[$inst getName] has SE off scan_en"
      }
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      set port [driving_port [[$inst findITerm D] getNet]]
      if {$port ni {rst_n axi_aresetn}} {
        miss chains "[$inst getName] ($master) is a flop outside scan"
      } else {
        dict lappend unscanned $port [$inst getName]
      }
    }
  }
  foreach port {rst_n axi_aresetn} {
    if {![dict exists $unscanned $port] || [llength [dict get $unscanned $port]] != 1} {
      miss chains "$port has no single unscanned synchroniser stage"
    }
  }

  # RESULT
  set figures [format "utilization %.1f%%%s, aspect %.2f, %d cells in halos, %d chains of %d to %d of %d scan flops, wires %s%s" \
    [expr {100 * $utilization}] [expr {$::utilization_stage eq "routed" ? " (routed, not judged)" : ""}] $aspect $in_halo [llength $lengths] $shortest $longest $scan_flops \
    $routed [expr {$scan_section ? ", SCANCHAINS section not used" : ""}]]
  if {[llength $::misses] > 0} {
    set counts {}
    dict for {item count} $::shown {
      lappend counts "$item $count"
    }
    finish FAIL "misses: [join $counts {, }]; $figures"
  }
  finish PASS $figures
}

if {[catch main message]} {
  finish FAIL "check stopped: $message"
}
