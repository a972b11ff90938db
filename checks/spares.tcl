proc fail {message} {
  puts "FAIL spares: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting CHECK_ODB ""]
set reach_limit [setting CHECK_REACH_LIMIT_UM 150]
set area_limit [setting CHECK_AREA_LIMIT_PERCENT 2]
if {![file isfile $database]} {
  fail "no file '$database'"
}
foreach {name value} [list reach $reach_limit area $area_limit] {
  if {![string is double -strict $value] || $value <= 0} {
    fail "$name limit '$value' is not a positive number"
  }
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# SPARE AND DESIGN CELLS
# Spare cells are named spare_cNN_*, NN being the cluster. A flop is a cell whose master is a D flip-flop
# (sg13g2_*df*); a spare gate is any other spare cell but the tie cells.
set spare_flops {}
set spare_gates {}
set design_flops {}
set clusters [dict create]
set spare_area 0
set cell_area 0
set problems {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set name [$inst getName]
  set master_name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set box [$inst getBBox]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  set flop [string match sg13g2_*df* $master_name]
  if {![regexp {^spare_c(\d+)_} $name -> cluster]} {
    set cell_area [expr {$cell_area + $area}]
    if {$flop} {
      lappend design_flops [list $name {*}$centre]
    }
    continue
  }
  dict incr clusters $cluster
  set spare_area [expr {$spare_area + $area}]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }

  # Every input is held by a tie cell of the cluster, and no output drives anything.
  set tie [string match sg13g2_tie* $master_name]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set pin "$name/[[$iterm getMTerm] getName]"
    if {[$iterm isInputSignal]} {
      set drivers {}
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lappend drivers [$other getInst]
          }
        }
      }
      if {[llength $drivers] != 1 || ![string match sg13g2_tie* [[[lindex $drivers 0] getMaster] getName]]
          || ![string match spare_c${cluster}_* [[lindex $drivers 0] getName]]} {
        lappend problems "$pin is not held by a tie cell of its cluster"
      }
    } elseif {[$iterm isOutputSignal] && !$tie && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend problems "$pin drives net [$net getName]"
    }
  }
  if {$flop} {
    lappend spare_flops $centre
  } elseif {!$tie} {
    lappend spare_gates $centre
  }
}
if {![llength $design_flops]} {
  fail "no flop of the design in $database"
}
if {![llength $spare_flops] || ![llength $spare_gates]} {
  fail "[llength $spare_flops] spare flops and [llength $spare_gates] spare gates in $database"
}

# REACH
# Manhattan distance between cell centres, from each flop of the design to the nearest spare flop and to the
# nearest spare gate.
proc nearest {x y points} {
  set best Inf
  foreach point $points {
    lassign $point other_x other_y
    set best [expr {min($best, abs($other_x - $x) + abs($other_y - $y))}]
  }
  return $best
}
set worst_flop {0 ""}
set worst_gate {0 ""}
foreach flop $design_flops {
  lassign $flop name x y
  set to_flop [nearest $x $y $spare_flops]
  set to_gate [nearest $x $y $spare_gates]
  if {$to_flop > [lindex $worst_flop 0]} {
    set worst_flop [list $to_flop $name]
  }
  if {$to_gate > [lindex $worst_gate 0]} {
    set worst_gate [list $to_gate $name]
  }
}

# REPORT
set share [expr {100.0 * $spare_area / $cell_area}]
puts [format "Spares: %d clusters, %d spare flops, %d spare gates, %.1f um2 of spare cells" \
  [dict size $clusters] [llength $spare_flops] [llength $spare_gates] $spare_area]
puts [format "Spares: %.2f%% of the design's %.1f um2 of cells (limit %s%%)" $share $cell_area $area_limit]
puts [format "Spares: farthest flop from a spare flop %.1f um (%s), from a spare gate %.1f um (%s), over %d flops (limit %s um)" \
  {*}$worst_flop {*}$worst_gate [llength $design_flops] $reach_limit]
if {$share > $area_limit} {
  lappend problems [format "spare area is %.2f%% of the cell area" $share]
}
foreach {what worst} [list "spare flop" $worst_flop "spare gate" $worst_gate] {
  if {[lindex $worst 0] > $reach_limit} {
    lappend problems [format "flop %s lies %.1f um from the nearest %s" [lindex $worst 1] [lindex $worst 0] $what]
  }
}
foreach problem [lrange $problems 0 19] {
  puts "Spares: $problem"
}
if {[llength $problems]} {
  fail "[llength $problems] problems"
}
puts "PASS spares"
