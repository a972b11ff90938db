# PORT BUFFERS AT THEIR PINS
# Placement leaves the buffer that each signal port drives, or is driven by, wherever timing pulled it,
# up to 400 um inside the block. Each is moved to the core edge beside its pin, so that the port's
# capacitance and drive do not depend on the routing inside. Legalization and routing follow in the round.
set core [$block getCoreArea]
set moved 0
set diodes 0
set farthest 0.0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  # A diode on the long port net is removed, since the net becomes short. The round's antenna repair adds
  # one again where the new route needs it.
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      odb::dbInst_destroy [$iterm getInst]
      incr diodes
    } else {
      lappend iterms $iterm
    }
  }
  if {[llength $iterms] != 1} {
    error "Port buffers: port [$bterm getName] has [llength $iterms] cell pins, not one buffer"
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]

  # Nearest legal corner of the cell to the pin, inside the core
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  lassign [$inst getLocation] old_x old_y
  set distance [expr {(abs($old_x - $x) + abs($old_y - $y)) / 1000.0}]
  if {$distance <= 10.0} continue

  set farthest [expr {max($farthest, $distance)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts [format "Port buffers: %d moved to their pins, farthest from %.1f um, %d diodes removed" $moved $farthest $diodes]
