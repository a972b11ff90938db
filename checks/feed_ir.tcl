set check_name feed_ir
set check_label "Feed IR"
set own_settings {limit CHECK_LIMIT_PERCENT 3}
source [file join [file dirname [info script]] feed_setup.tcl]

# ANALYSIS
set results {}
foreach rail {VDD VSS} {
  set points [dict get $crossings $rail]
  set voltage [expr {$rail eq "VDD" ? $supply : 0.0}]
  set source_file $work/$rail.vsrc
  set stream [open $source_file w]
  puts $stream [join [lmap point $points {format "%.3f,%.3f,%.3f,%.6f" {*}$point $width $voltage}] "\n"]
  close $stream

  # The solver prints its count of source nodes only at this debug level.
  file delete $work/$rail.voltage.csv $work/$rail.current.csv
  set_debug_level PSM solve 3
  if {[catch {tee -quiet -variable report [list analyze_power_grid -net $rail -vsrc $source_file \
    -voltage_file $work/$rail.voltage.csv -enable_em -em_outfile $work/$rail.current.csv]} message]} {
    fail "analyze_power_grid on $rail: $message"
  }
  set_debug_level PSM solve 0
  foreach file [list $work/$rail.voltage.csv $work/$rail.current.csv] {
    if {![file isfile $file]} {
      fail "no report $file"
    }
  }
  set stream [open $work/$rail.log w]
  puts $stream $report
  close $stream
  if {![regexp {Source nodes: (\d+)} $report -> sources]} {
    fail "no count of source nodes in $work/$rail.log"
  }
  if {![regexp {Worstcase IR drop: (\S+) V} $report -> drop] || ![regexp {Total power\s*: (\S+) W} $report -> solved_watts]} {
    fail "no IR report in $work/$rail.log"
  }
  set most_sources [expr {$vias ? [llength $points] * $cuts_per_side * $cuts_per_side : [llength $points]}]
  if {$sources < [llength $points] || $sources > $most_sources} {
    fail "$rail has $sources source nodes for [llength $points] crossings"
  }

  # CROSSING CURRENTS
  # Through the cuts when they are drawn, placed by their TopMetal2 end because the solver merges their
  # TopMetal1 end into the nearest strap node. Without cuts the source is the TopMetal1 node nearest each
  # crossing, and since every source is at the supply, all of its segments carry current away from it.
  set stream [open $work/$rail.current.csv]
  gets $stream
  set via_currents {}
  set node_currents [dict create]
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set current [lindex $fields 6]
    if {[llength $fields] != 7 || ![string is double -strict $current]} {
      fail "unparsed line in $work/$rail.current.csv: $line"
    }
    set layers [list [lindex $fields 0] [lindex $fields 3]]
    if {[lsort $layers] eq {TopMetal1 TopMetal2}} {
      set pad [expr {[lindex $layers 0] eq "TopMetal2" ? 1 : 4}]
      lappend via_currents [list {*}[lrange $fields $pad [expr {$pad + 1}]] [expr {abs($current)}]]
      continue
    }
    foreach {layer x y} [lrange $fields 0 5] {
      if {$layer ne "TopMetal1"} {
        continue
      }
      if {[dict exists $node_currents "$x $y"]} {
        dict set node_currents "$x $y" [expr {[dict get $node_currents "$x $y"] + abs($current)}]
      } else {
        dict set node_currents "$x $y" [expr {abs($current)}]
      }
    }
  }
  close $stream

  set crossing_currents {}
  foreach point $points {
    lassign $point x y
    set current 0.0
    set nearest ""
    if {$vias} {
      foreach via $via_currents {
        lassign $via via_x via_y via_current
        if {abs($via_x - $x) <= $half && abs($via_y - $y) <= $half} {
          set current [expr {$current + $via_current}]
        }
      }
    } else {
      dict for {node node_current} $node_currents {
        lassign $node node_x node_y
        if {abs($node_x - $x) > $width} {
          continue
        }
        set distance [expr {abs($node_y - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set current $node_current
        }
      }
    }
    lappend crossing_currents [list $current $x $y]
  }
  set crossing_currents [lsort -real -decreasing -index 0 $crossing_currents]
  set crossing_total [tcl::mathop::+ {*}[lmap entry $crossing_currents {lindex $entry 0}]]
  set drawn [expr {$total / $supply}]
  if {abs($crossing_total - $drawn) > 0.01 * $drawn} {
    fail [format "%s crossing currents add up to %.3f mA, not the %.3f mA that the cells draw" \
      $rail [expr {$crossing_total * 1e3}] [expr {$drawn * 1e3}]]
  }

  # WORST INSTANCE
  set stream [open $work/$rail.voltage.csv]
  gets $stream
  set worst ""
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set node_voltage [lindex $fields 5]
    if {[llength $fields] != 6 || ![string is double -strict $node_voltage]} {
      fail "unparsed line in $work/$rail.voltage.csv: $line"
    }
    set node_drop [expr {abs($voltage - $node_voltage)}]
    if {$worst eq "" || $node_drop > [lindex $worst 0]} {
      set worst [list $node_drop [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
    }
  }
  close $stream
  if {$worst eq ""} {
    fail "no instance voltages in $work/$rail.voltage.csv"
  }

  set percent [expr {100.0 * $drop / $supply}]
  lappend results [list $rail $drop $percent]
  puts [format "Feed IR: %s %d straps, %d rows, %d crossings, %d source nodes, solver's total power %s W" $rail \
    [dict get $strap_counts $rail] [dict get $row_counts $rail] [llength $points] $sources $solved_watts]
  lassign [lindex $crossing_currents 0] current x y
  puts [format "Feed IR: %s crossing current %.3f mA at most, at (%.3f, %.3f) um, %.3f mA in all" \
    $rail [expr {$current * 1e3}] $x $y [expr {$crossing_total * 1e3}]]
  puts [format "Feed IR: %s worst drop %.2f mV (%.3f %% of %.2f V), worst instance %s at (%s, %s) um with %.2f mV" \
    $rail [expr {$drop * 1e3}] $percent $supply [lindex $worst 1] [lindex $worst 2] [lindex $worst 3] \
    [expr {[lindex $worst 0] * 1e3}]]
}

# REPORT
set failed 0
foreach result $results {
  lassign $result rail drop percent
  if {$percent > $limit} {
    puts [format "FAIL feed_ir: %s drops %.2f mV (%.3f %%), over the %.2f %% limit, with TopMetal2 straps at a %.1f um pitch" \
      $rail [expr {$drop * 1e3}] $percent $limit $pitch]
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts [format "PASS feed_ir: TopMetal2 pitch %.1f um, offset %.1f um, VDD %.3f %%, VSS %.3f %%, limit %.2f %%" \
  $pitch $offset [lindex [lindex $results 0] 2] [lindex [lindex $results 1] 2] $limit]
