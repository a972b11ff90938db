# DETOURS ROUND A MACRO
# Global placement takes a net's length as if the SRAMs were not there, so it can leave a gate on one side
# of a spectrum bank with its drivers and loads on the other. Global routing then takes the net round the
# bank's end rather than across it on TopMetal1, and the long-wire repair puts its buffers where the route
# turns, out beyond the bank's end (run g5: a gate of lane 1's upper energy north of bank B between
# gates south of it, two nets of about 600 um through buffers 310 um west, -0.303 ns at slow on extracted
# parasitics, which the later rounds' sizing took only to -0.154 ns).
#
# On every setup path at slow below DETOUR_MARGIN_NS, with the source's extracted parasitics:
#  - a buffer that stands more than DETOUR_REACH_UM outside the box of its driver and loads is removed, and
#    the joined net is routed again;
#  - then a combinational gate that stands more than DETOUR_REACH_UM from the upper median of the cells it
#    connects to (x and y apart), with a macro between, is moved there. Legalization in the round finds it a site.
# Registers, clock cells and port buffers are left where they are. The later rounds repair by sizing.
set dbu [$block getDbUnitsPerMicron]
set detour_margin [expr {[info exists ::env(DETOUR_MARGIN_NS)] ? $::env(DETOUR_MARGIN_NS) : 0.1}]
set detour_reach [expr {([info exists ::env(DETOUR_REACH_UM)] ? $::env(DETOUR_REACH_UM) : 100.0) * $dbu}]
set detour_scene [sta::find_scene slow]
if {$detour_scene eq "NULL" || $detour_scene eq ""} {
  error "Detours: no slow corner"
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

# Centre of a cell.
proc detour_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Upper median of a list of coordinates: for two cells, the larger.
proc detour_median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Whether the straight line from one point to another passes through a macro.
proc detour_crosses {from to boxes} {
  lassign $from x0 y0
  lassign $to x1 y1
  foreach box $boxes {
    for {set step 0} {$step <= 64} {incr step} {
      set x [expr {$x0 + ($x1 - $x0) * $step / 64.0}]
      set y [expr {$y0 + ($y1 - $y0) * $step / 64.0}]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

# The other cells on the nets of a cell, with the pins' directions: a list of {inst is_driver}.
proc detour_neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [list [$other getInst] [$other isOutputSignal]]
      }
    }
  }
  return $found
}

# Cells on the failing paths, in path order, each once.
set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack \
  -slack_max $detour_margin -scenes $detour_scene]
set on_paths {}
set seen [dict create]
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    lappend on_paths $inst
  }
}
puts [format "Detours: %d setup paths at slow below %+.3f ns, %d cells on them" [llength $paths] $detour_margin \
  [llength $on_paths]]

# BUFFERS OUT OF THEIR NETS' BOX
set removed {}
set removed_handles [dict create]
set rejoined {}
foreach inst $on_paths {
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]] || [$inst isDoNotTouch]} continue
  set input [$inst findITerm A]
  set output [$inst findITerm X]
  if {$input eq "NULL" || $output eq "NULL"} continue
  set in_net [$input getNet]
  set out_net [$output getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$in_net getBTerms]] || [llength [$out_net getBTerms]]
      || [$in_net getSigType] ne "SIGNAL"} continue
  set xs {}
  set ys {}
  set driver ""
  foreach {net role} [list $in_net driver $out_net load] {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      if {$role eq "driver" && ![$iterm isOutputSignal]} continue
      if {$role eq "driver"} {
        set driver $iterm
      }
      lassign [detour_centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$driver eq "" || [llength $xs] < 2} continue
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  lassign [detour_centre $inst] x y
  set outside [expr {max(0, [lindex $xs 0] - $x, $x - [lindex $xs end]) + max(0, [lindex $ys 0] - $y, $y - [lindex $ys end])}]
  if {$outside <= $detour_reach} continue
  puts [format "Detours: buffer %s (%s) removed, %.1f um outside its nets' box" [$inst getName] [$master getName] \
    [expr {$outside / double($dbu)}]]
  lappend removed [$inst getName]
  dict set removed_handles $inst 1
  lappend rejoined $driver
}
if {[llength $removed]} {
  remove_buffers {*}$removed
}
foreach driver $rejoined {
  set net [$driver getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# GATES ACROSS A MACRO FROM THEIR NEIGHBOURS
set moved 0
foreach inst $on_paths {
  if {[dict exists $removed_handles $inst]} continue
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[$master isSequential]} continue
  set kept 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [llength [$net getBTerms]])} {
      set kept 1
    }
  }
  if {$kept} continue
  set xs {}
  set ys {}
  foreach entry [detour_neighbours $inst] {
    lassign [detour_centre [lindex $entry 0]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} continue
  set target [list [detour_median $xs] [detour_median $ys]]
  set here [detour_centre $inst]
  set distance [expr {abs([lindex $target 0] - [lindex $here 0]) + abs([lindex $target 1] - [lindex $here 1])}]
  if {$distance <= $detour_reach || ![detour_crosses $here $target $macro_boxes]} continue
  set x [expr {[lindex $target 0] - [$master getWidth] / 2}]
  set y [expr {[lindex $target 1] - [$master getHeight] / 2}]
  puts [format "Detours: gate %s (%s) moved %.1f um, from (%.1f, %.1f) to (%.1f, %.1f) um" [$inst getName] \
    [$master getName] [expr {$distance / double($dbu)}] {*}[lmap v [concat [$inst getLocation] [list $x $y]] \
    {expr {$v / double($dbu)}}]]
  $inst setLocation $x $y
  incr moved
}
puts [format "Detours: %d buffers removed, %d gates moved" [llength $removed] $moved]
