set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# TARGETS
set limits [dict create clk 380.0 clk_axi 450.0]
set port_groups [dict create lookup {lsu0_* lsu1_*} l2 {l2_*} axi {axi_*}]

set def_file [setting DEF_FILE $root/build/mayon_mmu/final.def]
set spef_file [setting SPEF_FILE ""]
set sdc_file [setting SDC_FILE $root/flow/constraints/func.sdc]
set ::env(PLATFORM_DIR) [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]

proc finish {verdict text} {
  puts "insertion: $verdict $text"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc main {} {
  global def_file spef_file sdc_file

  # READ
  foreach file [list $def_file $sdc_file] {
    if {![file readable $file]} {
      finish FAIL "cannot read $file"
    }
  }
  set ::layout_only 1
  source [file join $::root flow mayon_mmu setup.tcl]
  unset ::layout_only
  read_def $def_file
  if {[ord::get_db_block] eq "NULL"} {
    finish FAIL "no design read from $def_file"
  }
  source [file join $::root flow mayon_mmu setup.tcl]
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]

  # The figure is the nominal SS insertion, so the OCV derates of the constraints are removed.
  unset_timing_derate

  if {$spef_file ne ""} {
    if {![file readable $spef_file]} {
      finish FAIL "cannot read $spef_file"
    }
    read_spef $spef_file
    set parasitics "SPEF [file tail $spef_file]"
  } else {
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement"
  }

  # ARRIVALS
  # Every clock has its rising edge at zero, so the late rising arrival at a register clock pin
  # is its insertion from the clk port. The slowest corner gives the late value.
  set arrivals [dict create]
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
    if {[llength $clocks] != 1 || ![dict exists $::limits [lindex $clocks 0]]} {
      lappend unclocked "[get_full_name $pin] ($clocks)"
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      lappend unclocked "[get_full_name $pin] (no arrival)"
      continue
    }
    dict set arrivals [lindex $clocks 0] [get_full_name $pin] $arrival
  }
  if {[dict size $arrivals] == 0} {
    finish FAIL "no register clock pin has an arrival"
  }

  set misses {}
  foreach pin [lrange $unclocked 0 4] {
    puts "  miss: $pin sees no clk or clk_axi"
  }
  if {[llength $unclocked] > 0} {
    lappend misses "[llength $unclocked] register clock pins without clk or clk_axi"
  }

  set figures {}
  set means [dict create]
  dict for {clock pins} $arrivals {
    set values [dict values $pins]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    dict set means $clock $mean
    set worst {}
    dict for {pin value} $pins {
      if {$value == $latest} {
        set worst $pin
        break
      }
    }
    set limit [dict get $::limits $clock]
    lappend figures [format "%s %d pins max %.0f ps at %s (limit %.0f), mean %.0f, skew %.0f" \
      $clock [llength $values] $latest $worst $limit $mean [expr {$latest - $earliest}]]
    if {$latest > $limit} {
      lappend misses [format "%s insertion %.0f ps over %.0f ps" $clock $latest $limit]
      set over 0
      dict for {pin value} $pins {
        if {$value > $limit && [incr over] <= 5} {
          puts [format "  miss: %s at %.0f ps" $pin $value]
        }
      }
    }
  }

  # PORT REGISTERS
  # Registers that capture from a port or launch to one, held against the mean arrival of their
  # clock. The figure is reported, because the specification sets no limit on it.
  set distances {}
  dict for {group patterns} $::port_groups {
    set ports [get_ports -quiet $patterns]
    if {[llength $ports] == 0} {
      continue
    }
    set clock_pins {}
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    if {[llength $inputs] > 0} {
      foreach pin [get_fanout -flat -endpoints_only -from $inputs] {
        set inst [get_cells -of_objects $pin]
        lappend clock_pins {*}[get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]
      }
    }
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    if {[llength $outputs] > 0} {
      foreach pin [get_fanin -flat -startpoints_only -to $outputs] {
        if {[get_property $pin is_register_clock]} {
          lappend clock_pins $pin
        }
      }
    }
    set farthest 0.0
    set far_pin {}
    foreach pin [lsort -unique [lmap pin $clock_pins {get_full_name $pin}]] {
      dict for {clock pins} $arrivals {
        if {[dict exists $pins $pin]} {
          set distance [expr {abs([dict get $pins $pin] - [dict get $means $clock])}]
          if {$distance >= $farthest} {
            set farthest $distance
            set far_pin $pin
          }
        }
      }
    }
    lappend distances [format "%s %.0f ps at %s" $group $farthest $far_pin]
  }

  set report "[join $figures {; }]; port registers from the mean: [join $distances {, }];\
    $parasitics, SS without OCV derate"
  if {[llength $misses] > 0} {
    finish FAIL "[join $misses {, }]; $report"
  }
  finish PASS $report
}

if {[catch main message]} {
  finish FAIL "check stopped: $message"
}
