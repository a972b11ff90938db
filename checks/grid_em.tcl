set check_name grid_em
set check_label "Grid EM"
set own_settings {scale CHECK_CURRENT_SCALE 1 share CHECK_EM_LIMIT_PERCENT 100}
source [file join [file dirname [info script]] feed_setup.tcl]

if {$scale <= 0} {
  fail "a current scale of $scale draws no current"
}
if {$share <= 0} {
  fail "CHECK_EM_LIMIT_PERCENT '$share' allows no current"
}
if {!$vias} {
  fail "CHECK_VIAS 0 draws no TopVia2 cut to check"
}
if {$scale != 1} {
  puts "$check_label: instance power scaled by $scale"
}

# DC CURRENT LIMITS
# The average DC limit of each layer, in mA per um of width on a routing layer and in mA per cut on a cut
# layer. Any other form of the statement (width tables, cut areas) stops the check.
set lef [open $tech_lef]
set layer ""
set limits [dict create]
foreach line [split [read $lef] "\n"] {
  regsub {#.*} $line "" line
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {$layer ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {[regexp {^\s*DCCURRENTDENSITY\M} $line]} {
    if {$layer eq "" || ![regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+(\S+)\s*;\s*$} $line -> value]
        || ![string is double -strict $value] || $value <= 0} {
      fail "unparsed line in $tech_lef: [string trim $line]"
    }
    dict set limits $layer $value
  }
}
close $lef
if {[dict size $limits] == 0} {
  fail "no DCCURRENTDENSITY in $tech_lef"
}
puts "$check_label: DC current limits of [dict size $limits] layers from $tech_lef"

# DRAWN SUPPLY SHAPES
# The special-wire boxes of each net and the supply pins of its SRAMs, indexed in 1 um bands of y. Cell pins
# are left out, because their metal belongs to the library.
set boxes {}
set bands [dict create]
proc add_box {rail layer left bottom right top kind} {
  global boxes bands dbu
  set id [llength $boxes]
  lappend boxes [list $rail $layer $left $bottom $right $top $kind]
  for {set band [expr {$bottom / $dbu}]} {$band <= $top / $dbu} {incr band} {
    dict lappend bands "$rail $layer $band" $id
  }
}

set kinds {FOLLOWPIN rail STRIPE stripe DRCFILL pad}
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set type [$box getWireShapeType]
      set kind [expr {[dict exists $kinds $type] ? [dict get $kinds $type] : [string tolower $type]}]
      add_box $rail [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $kind
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getRoutingLevel] > 0} {
        add_box $rail [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "SRAM pin"
      }
    }
  }
}

# The box that holds both ends of a segment, or else its middle
proc drawn_box {rail layer x0 y0 x1 y1} {
  global boxes bands dbu
  set middle_x [expr {($x0 + $x1) / 2.0}]
  set middle_y [expr {($y0 + $y1) / 2.0}]
  set found ""
  foreach y [list $y0 $middle_y] {
    set key "$rail $layer [expr {int(floor($y / $dbu))}]"
    if {![dict exists $bands $key]} {
      continue
    }
    foreach id [dict get $bands $key] {
      lassign [lindex $boxes $id] - - left bottom right top
      if {$x0 >= $left && $x0 <= $right && $x1 >= $left && $x1 <= $right
          && $y0 >= $bottom && $y0 <= $top && $y1 >= $bottom && $y1 <= $top} {
        return $id
      }
      if {$found eq "" && $middle_x >= $left && $middle_x <= $right
          && $middle_y >= $bottom && $middle_y <= $top} {
        set found $id
      }
    }
  }
  return $found
}

# The followpin that holds a point
proc rail_box {rail x y} {
  global boxes bands dbu
  set key "$rail Metal1 [expr {int(floor($y / double($dbu)))}]"
  if {[dict exists $bands $key]} {
    foreach id [dict get $bands $key] {
      lassign [lindex $boxes $id] - - left bottom right top kind
      if {$kind eq "rail" && $x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        return $id
      }
    }
  }
  return ""
}

# Worst share of each net, layer and kind of shape, with its current, width or cuts, density, limit and place
proc keep_worst {key share args} {
  global worst counts
  dict incr counts $key
  if {![dict exists $worst $key] || $share > [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $share {*}$args]
  }
}

# ANALYSIS
set worst [dict create]
set counts [dict create]
set unlimited [dict create]
set em_header "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
foreach rail {VDD VSS} {
  set points [dict get $crossings $rail]
  set voltage [expr {$rail eq "VDD" ? $supply : 0.0}]
  set source_file $work/$rail.vsrc
  set stream [open $source_file w]
  puts $stream [join [lmap point $points {format "%.3f,%.3f,%.3f,%.6f" {*}$point $width $voltage}] "\n"]
  close $stream

  # The solver prints the resistance of each layer that it used only at this debug level. Its netlist gives
  # the resistance of every via, from which the via's count of cuts follows.
  file delete $work/$rail.current.csv $work/$rail.sp
  set_debug_level PSM resistance 1
  if {[catch {tee -quiet -variable report [list analyze_power_grid -net $rail -vsrc $source_file \
    -enable_em -em_outfile $work/$rail.current.csv]} message]} {
    fail "analyze_power_grid on $rail: $message"
  }
  set_debug_level PSM resistance 0
  set command [list write_pg_spice -net $rail -vsrc $source_file $work/$rail.sp]
  if {[catch {tee -quiet -variable spice_report $command} message]} {
    fail "write_pg_spice on $rail: $message"
  }
  set stream [open $work/$rail.log w]
  puts $stream $report
  puts $stream $spice_report
  close $stream
  foreach file [list $work/$rail.current.csv $work/$rail.sp] {
    if {![file isfile $file]} {
      fail "no report $file"
    }
  }
  if {![regexp {Number of resistors: (\d+)} $report -> resistors]} {
    fail "no EM report in $work/$rail.log"
  }
  set resistance [dict create]
  foreach {-> name ohms} [regexp -all -inline -line {^[ \t]+(\S+): (\S+) Ohm per (?:square|cut)$} $report] {
    dict set resistance $name $ohms
  }
  if {[dict size $resistance] == 0} {
    fail "no layer resistances in $work/$rail.log"
  }

  # SEGMENT RESISTANCE
  # Terminal connections of the cells and pins are 1 mOhm links of the solver, not metal, and carry no
  # current in the EM report.
  set segments [dict create]
  set stream [open $work/$rail.sp]
  while {[gets $stream line] >= 0} {
    if {![string match R* $line]} {
      continue
    }
    if {![regexp {^R\d+ (\w+?)_(\S+)_(-?\d+)_(-?\d+) (\w+?)_(\S+)_(-?\d+)_(-?\d+) R=(\S+)$} $line -> \
      type0 layer0 x0 y0 type1 layer1 x1 y1 ohms] || ![string is double -strict $ohms] || $ohms <= 0} {
      fail "unparsed line in $work/$rail.sp: $line"
    }
    if {$type0 eq "Node" && $type1 eq "Node"} {
      dict set segments "$layer0 $x0 $y0 $layer1 $x1 $y1" $ohms
    }
  }
  close $stream
  if {[dict size $segments] != $resistors} {
    fail "$work/$rail.sp holds [dict size $segments] segments and vias, the EM report $resistors"
  }

  # RAIL DRAW
  # Each cell draws its current from the followpin that its supply pin lies on, at the middle of the cell.
  set rail_events [dict create]
  set off_rail 0
  foreach iterm [[$block findNet $rail] getITerms] {
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] || ![dict exists $watts $name] || [dict get $watts $name] == 0} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set id [rail_box $rail $x [expr {[$pin yMax] - 1}]]
    if {$id eq ""} {
      set id [rail_box $rail $x [expr {[$pin yMin] + 1}]]
    }
    if {$id eq ""} {
      incr off_rail
      continue
    }
    dict lappend rail_events $id [list $x [expr {-[dict get $watts $name] / $supply * 1e3}]]
  }
  if {$off_rail > 0} {
    fail "$off_rail cells that draw current have their $rail pin on no followpin"
  }

  # SEGMENT AND VIA CURRENTS
  # The solver slices a rail with the cell pins that join it into pieces as narrow as 5 nm, and it joins the
  # pin shapes of a cell through 1 mOhm links that carry part of the rail current past the metal. A rail's
  # current therefore follows from the currents of its Via1 arrays and its cells. Every other wire segment
  # is placed on the drawn box that holds it, and the box is checked at its drawn width, with the sum of the
  # currents of all segments that span each cross-section. The sum ignores direction, so it can only
  # overstate. A via carries its current over the cuts that the solver gives it.
  set stream [open $work/$rail.current.csv]
  if {[gets $stream] ne $em_header} {
    fail "$work/$rail.current.csv does not start with the EM report's header"
  }
  set shapes [open $work/$rail.shapes.csv w]
  puts $shapes "layer,kind,x0_um,y0_um,x1_um,y1_um,width_um,cuts,current_mA,density,limit,share_percent"
  set rows 0
  set feeds {}
  set spans [dict create]
  set on_rails 0
  set loose [dict create]
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    lassign $fields layer0 x0 y0 layer1 x1 y1 current
    if {[llength $fields] != 7 || ![string is double -strict $current]
        || ![string is double -strict $x0] || ![string is double -strict $y0]
        || ![string is double -strict $x1] || ![string is double -strict $y1]} {
      fail "unparsed line in $work/$rail.current.csv: $line"
    }
    set points_dbu [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    lassign $points_dbu dx0 dy0 dx1 dy1
    set key "$layer0 $dx0 $dy0 $layer1 $dx1 $dy1"
    if {![dict exists $segments $key]} {
      fail "$rail segment $layer0 ($x0, $y0) to $layer1 ($x1, $y1) is not in $work/$rail.sp"
    }
    set milliamps [expr {abs($current) * 1e3}]
    incr rows

    if {$layer0 eq $layer1} {
      set id [drawn_box $rail $layer0 {*}$points_dbu]
      if {$id eq ""} {
        dict incr loose $layer0
        continue
      }
      if {[lindex $boxes $id 6] eq "rail"} {
        incr on_rails
        continue
      }
      lassign [lindex $boxes $id] - - left bottom right top
      if {$right - $left >= $top - $bottom} {
        dict lappend spans $id [list [expr {min($dx0, $dx1)}] [expr {max($dx0, $dx1)}] $milliamps]
      } else {
        dict lappend spans $id [list [expr {min($dy0, $dy1)}] [expr {max($dy0, $dy1)}] $milliamps]
      }
      continue
    }

    set layer [[[$tech findLayer $layer0] getUpperLayer] getName]
    if {[[[$tech findLayer $layer] getUpperLayer] getName] ne $layer1 || ![dict exists $resistance $layer]} {
      fail "no cut layer with a resistance between $layer0 and $layer1 in $work/$rail.log"
    }
    set cuts [expr {[dict get $resistance $layer] / [dict get $segments $key]}]
    set count [expr {round($cuts)}]
    if {$count < 1 || abs($cuts - $count) > 1e-3 * $count} {
      fail "$rail via at ($x0, $y0) um has [format %.4f $cuts] cuts of $layer"
    }
    set kind [expr {$layer1 eq "TopMetal2" ? "feed" : "array"}]
    if {$layer1 eq "TopMetal2"} {
      lappend feeds [list $x1 $y1 $milliamps]
    }
    # The Metal1 end of a via can be merged into a pin node off the rail, so its Metal2 end places it.
    if {$layer0 eq "Metal1"} {
      set id [rail_box $rail $dx1 $dy1]
      if {$id eq ""} {
        fail "$rail Via1 array at ($x1, $y1) um lies on no followpin"
      }
      dict lappend rail_events $id [list $dx1 $milliamps]
    }
    if {![dict exists $limits $layer]} {
      if {$milliamps > 0} {
        dict incr unlimited $layer
      }
      continue
    }
    set limit [dict get $limits $layer]
    set density [expr {$milliamps / $count}]
    set ratio [expr {100.0 * $density / $limit}]
    keep_worst [list $rail $layer $kind] $ratio $milliamps $count $density $limit [list $x0 $y0 $x1 $y1]
    puts $shapes [format "%s,%s,%s,%s,%s,%s,,%d,%.6f,%.6f,%s,%.3f" $layer $kind $x0 $y0 $x1 $y1 $count \
      $milliamps $density $limit $ratio]
  }
  close $stream
  if {$rows != $resistors} {
    fail "$work/$rail.current.csv holds $rows segments and vias, the EM report counts $resistors"
  }

  # RAIL CURRENTS
  # Along a followpin, which is open at both ends, the current at any point is what its Via1 arrays bring
  # in to the west of it less what its cells draw there. The EM report gives no direction, so where the
  # arrays bring in more than the cells draw, some arrays take current back up, because the rail joins two
  # straps at slightly different voltages. Every set of up to three arrays whose reversal balances the rail
  # is tried and the largest current at each point is kept. A rail that no such set balances is checked at
  # a bound, the smaller of all array and cell currents to the west and to the east of each point.
  set rails 0
  set resolved 0
  set bounded 0
  if {![dict exists $limits Metal1]} {
    dict incr unlimited Metal1
    set rail_events {}
  }
  dict for {id events} $rail_events {
    lassign [lindex $boxes $id] - layer left bottom right top kind
    set drawn [expr {($top - $bottom) / double($dbu)}]
    set centre [format %.4f [expr {($top + $bottom) / 2.0 / $dbu}]]
    set limit [dict get $limits Metal1]
    set events [lsort -integer -index 0 $events]
    set arrays [lsearch -all [lmap event $events {expr {[lindex $event 1] > 0}}] 1]
    set fed [tcl::mathop::+ 0.0 {*}[lmap index $arrays {lindex $events $index 1}]]
    set drawn_current [expr {$fed - [tcl::mathop::+ 0.0 {*}[lmap event $events {lindex $event 1}]]}]
    set excess [expr {$fed - $drawn_current}]
    set tolerance [expr {0.005 * ($fed + $drawn_current) + 1e-6}]
    if {$excess < -$tolerance} {
      fail [format "%s followpin at y = %s um draws %.6f mA, more than the %.6f mA of its Via1 arrays" \
        $rail $centre $drawn_current $fed]
    }

    set choices {}
    if {abs($excess) <= $tolerance} {
      lappend choices {}
    } else {
      set count [llength $arrays]
      for {set first 0} {$first < $count} {incr first} {
        for {set second $first} {$second < $count} {incr second} {
          for {set third $second} {$third < $count} {incr third} {
            set reversed [lsort -unique -integer [lmap index [list $first $second $third] {lindex $arrays $index}]]
            set sum [tcl::mathop::+ {*}[lmap index $reversed {lindex $events $index 1}]]
            if {abs(2 * $sum - $excess) <= $tolerance && $reversed ni $choices} {
              lappend choices $reversed
            }
          }
        }
      }
      if {[llength $choices] > 0} {
        incr resolved
      } else {
        incr bounded
        puts [format "$check_label: %s followpin at y = %s um draws %.6f mA and its Via1 arrays carry %.6f mA" \
          $rail $centre $drawn_current $fed]
      }
    }

    set currents [lrepeat [llength $events] 0.0]
    foreach reversed $choices {
      set west 0.0
      set index 0
      foreach event $events {
        lset currents $index [expr {max([lindex $currents $index], abs($west))}]
        set change [lindex $event 1]
        set west [expr {$west + ($index in $reversed ? -$change : $change)}]
        incr index
      }
    }
    if {[llength $choices] == 0} {
      set west_all 0.0
      set index 0
      foreach event $events {
        lset currents $index [expr {min($west_all, $fed + $drawn_current - $west_all)}]
        set west_all [expr {$west_all + abs([lindex $event 1])}]
        incr index
      }
    }

    set previous ""
    foreach event $events current $currents {
      set position [lindex $event 0]
      if {$previous ne "" && $position > $previous && $current > 1e-12} {
        set place [list [format %.4f [expr {$previous / double($dbu)}]] $centre \
          [format %.4f [expr {$position / double($dbu)}]] $centre]
        set density [expr {$current / $drawn}]
        set ratio [expr {100.0 * $density / $limit}]
        keep_worst [list $rail $layer $kind] $ratio $current $drawn $density $limit $place
        puts $shapes [format "%s,%s,%s,%s,%s,%s,%.3f,,%.6f,%.6f,%s,%.3f" $layer $kind {*}$place $drawn \
          $current $density $limit $ratio]
      }
      set previous $position
    }
    incr rails
  }
  if {$rails == 0 && [dict exists $limits Metal1]} {
    fail "no $rail followpin with a Via1 array or a cell"
  }
  puts "$check_label: $rail currents of $rails followpins from their Via1 arrays and cells, $resolved with\
    arrays that take current back up, $bounded at the bound, in place of the solver's $on_rails segments on them"

  # CROSS-SECTIONS
  dict for {id entries} $spans {
    lassign [lindex $boxes $id] - layer left bottom right top kind
    if {![dict exists $limits $layer]} {
      if {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]] > 0} {
        dict incr unlimited $layer
      }
      continue
    }
    set limit [dict get $limits $layer]
    set across [expr {$right - $left >= $top - $bottom}]
    set drawn [expr {($across ? $top - $bottom : $right - $left) / double($dbu)}]
    set centre [format %.4f [expr {($across ? $top + $bottom : $right + $left) / 2.0 / $dbu}]]
    set events {}
    foreach entry $entries {
      lassign $entry low high milliamps
      if {$high > $low} {
        lappend events [list $low $milliamps] [list $high [expr {-$milliamps}]]
      }
    }
    set sum 0.0
    set previous ""
    foreach event [lsort -integer -index 0 $events] {
      lassign $event position change
      if {$previous ne "" && $position > $previous && $sum > 1e-12} {
        set from [format %.4f [expr {$previous / double($dbu)}]]
        set to [format %.4f [expr {$position / double($dbu)}]]
        set place [expr {$across ? [list $from $centre $to $centre] : [list $centre $from $centre $to]}]
        set density [expr {$sum / $drawn}]
        set ratio [expr {100.0 * $density / $limit}]
        keep_worst [list $rail $layer $kind] $ratio $sum $drawn $density $limit $place
        puts $shapes [format "%s,%s,%s,%s,%s,%s,%.3f,,%.6f,%.6f,%s,%.3f" $layer $kind {*}$place $drawn $sum \
          $density $limit $ratio]
      }
      set sum [expr {$sum + $change}]
      set previous $position
    }
  }
  # Segments that lie on no drawn supply shape can only be inside the cells' own pins, on Metal1.
  dict for {layer count} $loose {
    if {$layer ne "Metal1"} {
      fail "$count segments of $rail on $layer lie on no drawn supply shape"
    }
    puts "$check_label: $rail $count Metal1 segments lie inside cell pins and are not checked"
  }

  # FEED STRAPS
  # The chip's TopMetal2 straps are ideal in the solution, so their currents follow from the cut currents.
  # Each strap crosses the die, and its segment between two crossings carries all the current drawn to the
  # east of it when the strap is fed from the west, and all to the west when fed from the east. The larger
  # one is checked, which at the die edge is the strap's whole share of the block.
  set rows_by_y [dict create]
  foreach point $points {
    lassign $point x y
    set current ""
    foreach feed $feeds {
      lassign $feed feed_x feed_y feed_current
      if {abs($feed_x - $x) <= $half && abs($feed_y - $y) <= $half} {
        set current [expr {($current eq "" ? 0.0 : $current) + $feed_current}]
      }
    }
    if {$current eq ""} {
      fail [format "no TopVia2 current of %s at the crossing (%.3f, %.3f) um" $rail $x $y]
    }
    dict lappend rows_by_y $y [list $x $current]
  }
  set feed_total 0.0
  set die_left [expr {[[$block getDieArea] xMin] / double($dbu)}]
  set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
  if {![dict exists $limits TopMetal2]} {
    dict incr unlimited TopMetal2
  }
  dict for {y row} $rows_by_y {
    set row [lsort -real -index 0 $row]
    set strap_total [tcl::mathop::+ {*}[lmap entry $row {lindex $entry 1}]]
    set feed_total [expr {$feed_total + $strap_total}]
    set west 0.0
    set left $die_left
    foreach entry [concat $row [list [list $die_right 0.0]]] {
      lassign $entry right current
      set milliamps [expr {max($west, $strap_total - $west)}]
      if {[dict exists $limits TopMetal2]} {
        set limit [dict get $limits TopMetal2]
        set density [expr {$milliamps / $width}]
        set ratio [expr {100.0 * $density / $limit}]
        set place [list [format %.4f $left] [format %.4f $y] [format %.4f $right] [format %.4f $y]]
        keep_worst [list $rail TopMetal2 "feed strap"] $ratio $milliamps $width $density $limit $place
        puts $shapes [format "TopMetal2,feed strap,%s,%s,%s,%s,%.3f,,%.6f,%.6f,%s,%.3f" {*}$place $width \
          $milliamps $density $limit $ratio]
      }
      set west [expr {$west + $current}]
      set left $right
    }
  }
  close $shapes
  set drawn_current [expr {$total / $supply * 1e3}]
  if {abs($feed_total - $drawn_current) > 0.01 * $drawn_current} {
    fail [format "%s TopVia2 currents add up to %.3f mA, not the %.3f mA that the cells draw" \
      $rail $feed_total $drawn_current]
  }
  puts [format "$check_label: %s %d segments and vias, %d crossings, %.3f mA through TopVia2, shapes in %s" \
    $rail $rows [llength $points] $feed_total $work/$rail.shapes.csv]
}
if {[dict size $unlimited] > 0} {
  fail "$tech_lef gives no DC current limit for [join [dict keys $unlimited] {, }], where current flows"
}

# REPORT
set order [lmap layer [$tech getLayers] {$layer getName}]
set keys [lmap key [dict keys $worst] {list {*}$key [lsearch $order [lindex $key 1]]}]
set keys [lsort -index 0 [lsort -integer -index 3 [lsort -index 2 $keys]]]
set failed {}
foreach entry $keys {
  set key [lrange $entry 0 2]
  lassign $key rail layer kind
  lassign [dict get $worst $key] ratio milliamps size density limit place
  if {[[$tech findLayer $layer] getType] eq "CUT"} {
    set cuts [expr {$size == 1 ? "1 cut" : "$size cuts"}]
    set figures [format "%.4f mA over %s, %.4f mA/cut of %.2f" $milliamps $cuts $density $limit]
    set where [format "(%s, %s)" {*}[lrange $place 0 1]]
  } else {
    set figures [format "%.4f mA in %.3f um, %.4f mA/um of %.2f" $milliamps $size $density $limit]
    set where [format "(%s, %s) to (%s, %s)" {*}$place]
  }
  puts [format "$check_label: %s %-9s %-10s %6d, worst %s (%.2f %%) at %s um" $rail $layer $kind \
    [dict get $counts $key] $figures $ratio $where]
  if {$ratio > $share} {
    lappend failed [format "%s %s %s at %s um carries %.2f %% of its limit" $rail $layer $kind $where $ratio]
  }
}
foreach line $failed {
  puts "FAIL grid_em: $line, over the $share % allowed"
}
if {[llength $failed] > 0} {
  exit 1
}
set top [lindex [lsort -real -decreasing -index 1 [lmap key [dict keys $worst] {
  list $key [lindex [dict get $worst $key] 0]
}]] 0]
puts [format "PASS grid_em: worst %.2f %% of the DC limit (%s), %s %% allowed, TopMetal2 pitch %.1f um,\
  offset %.1f um" [lindex $top 1] [lindex $top 0] $share $pitch $offset]
