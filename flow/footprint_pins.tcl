# SIGNAL PINS FROM THE FOOTPRINT
# Every signal pin takes its layer, shape and place from the committed footprint DEF, in place of the pin
# placer. A port of the netlist that the footprint lacks, or a footprint pin that the netlist lacks, stops
# the flow. The supply pins are the power grid's TopMetal1 straps (pdn.tcl); make check-supply-pins compares
# them with the footprint.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set footprint $::env(FOOTPRINT_DEF)
set fh [open $footprint]
set text [read $fh]
close $fh
regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_dbu
if {![regexp {\nPINS \d+ ;\n(.*)\nEND PINS} $text -> pins]} {
  error "Footprint pins: no PINS section in $footprint"
}
set placed {}
foreach entry [split [string map {" ;\n" "\x01"} "$pins\n"] "\x01"] {
  set entry [string trim $entry]
  if {$entry eq ""} continue
  if {![regexp {^- (\S+) \+ NET \S+ (\+ SPECIAL )?\+ DIRECTION \S+ \+ USE (\S+)} $entry -> name special use]} {
    error "Footprint pins: unread entry: [string range $entry 0 80]"
  }
  if {$use ne "SIGNAL" && $use ne "CLOCK"} continue
  set shapes [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry]
  if {[llength $shapes] != 6 || ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N$} $entry -> status x y]} {
    error "Footprint pins: $name is not one placed shape"
  }
  lassign $shapes - layer x0 y0 x1 y1
  if {[$block findBTerm $name] eq "NULL"} {
    error "Footprint pins: $name is in the footprint but not a port of the netlist"
  }
  set scale [expr {1.0 / $def_dbu}]
  place_pin -pin_name $name -layer $layer -placed_status \
    -location [list [expr {($x + ($x0 + $x1) / 2.0) * $scale}] [expr {($y + ($y0 + $y1) / 2.0) * $scale}]] \
    -pin_size [list [expr {($x1 - $x0) * $scale}] [expr {($y1 - $y0) * $scale}]]
  lappend placed $name
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "Footprint pins: port [$bterm getName] has no pin in $footprint"
  }
}
puts "Footprint pins: [llength $placed] signal pins placed from [file tail $footprint]"
