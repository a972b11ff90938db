# CLOCK SINKS ON BRANCH NETS
# The tree builder hangs a few register clock pins on branch nets, which drive leaf buffers. A pin far from
# its branch's driver sees the slew of the whole branch (run f7: 290 ps at typical on
# u_corr_store.g_sram[3].dump_q[15], against 150 ps). Each such pin moves to the nearest leaf net of the same
# branch that has room and lies within 50 um, which arrives with the register's neighbours. Both nets are
# routed again.
set reach [expr {100 * [$block getDbUnitsPerMicron]}]
set leaf_reach [expr {50 * [$block getDbUnitsPerMicron]}]
set moved_sinks 0
foreach net [$block getNets] {
  set driver ""
  set leaves {}
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match clkbuf_leaf_* [$inst getName]]} {
      lappend leaves $inst
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || ![llength $leaves] || ![llength $sinks]} continue
  lassign [$driver getLocation] driver_x driver_y
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
    set best ""
    foreach leaf $leaves {
      set leaf_net [[$leaf findITerm X] getNet]
      if {$leaf_net eq "NULL" || [llength [$leaf_net getITerms]] > 8} continue
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf_net
        set best_distance $distance
      }
    }
    if {$best eq "" || $best_distance > $leaf_reach} continue
    $sink disconnect
    $sink connect $best
    foreach changed [list $net $best] {
      if {[$changed getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed getWire]
      }
    }
    puts [format "Clock sinks: %s moved from %s to %s, %.1f um from its buffer" [[$sink getInst] getName] \
      [$net getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr moved_sinks
  }
}
puts "Clock sinks: $moved_sinks register clock pins moved to leaf nets"
