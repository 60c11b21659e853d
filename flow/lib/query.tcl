# A macro by its place in the hierarchy, however synthesis joined the names
proc find_macro {path} {
  set pattern "^[join [concat $path u_macro] {[./\\\\]+}]$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros match [join $path .]"
  }
  return [lindex $found 0]
}

# Instances whose hierarchical names, escapes removed, match one of the patterns
proc insts_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# The members, with the logic that drives nothing but members. Registers, macros and ports end
# the cones, and so does any cell with a load outside them.
proc with_fanin_cones {members {depth 64}} {
  foreach inst $members {
    set member($inst) 1
  }
  set front $members
  for {set level 0} {$level < $depth && [llength $front] > 0} {incr level} {
    set next {}
    foreach inst $front {
      foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [set net [$term getNet]] eq "NULL"
            || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set cell [$driver getInst]
          if {[info exists member($cell)] || [info exists seen($cell)]} {
            continue
          }
          set seen($cell) 1
          set master [$cell getMaster]
          if {[$master isBlock] || [$master isSequential] || [$cell isFixed]} {
            continue
          }
          set inside 1
          foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [set load_net [$output getNet]] eq "NULL"} {
              continue
            }
            if {[llength [$load_net getBTerms]] > 0} {
              set inside 0
            }
            foreach load [$load_net getITerms] {
              if {[$load isInputSignal] && ![info exists member([$load getInst])]} {
                set inside 0
                break
              }
            }
          }
          if {$inside} {
            set member($cell) 1
            lappend next $cell
          } else {
            unset seen($cell)
          }
        }
      }
    }
    set front $next
  }
  return [array names member]
}

proc cells_area {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

# A placement region for the members. The placer keeps every other cell out of its box, so the
# box must be sized to the members.
proc keep_in_region {name box members} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  set area [cells_area $members]
  puts [format "region %s: %d cells, %.0f um2 in %.1f x %.1f um at (%.1f %.1f), %.0f%% full" $name \
    [llength $members] $area [expr {$x2 - $x1}] [expr {$y2 - $y1}] $x1 $y1 \
    [expr {100 * $area / (($x2 - $x1) * ($y2 - $y1))}]]
}
