# DECAP
# Decap goes into every row gap that holds one before the wires are drawn, so that the router sees its Metal1.
# The narrowest fill cells complete each gap, because filler_placement stops on a gap that its cells cannot
# fill (DPL-0002).
proc place_decap {} {
  filler_placement -prefix DECAP_ [concat $::env(DECAP_CELLS) sg13g2_fill_2 sg13g2_fill_1]
  global_connect
  set decaps 0
  set decap_area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $::env(DECAP_CELLS) [$master getName]] >= 0} {
      incr decaps
      set decap_area [expr {$decap_area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  puts [format "Decap: %d cells, %.1f um2" $decaps $decap_area]
}

proc decap_sites {} {
  set sites [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DECAP_* [$inst getName]]} {
      dict set sites [list [[$inst getMaster] getName] {*}[$inst getLocation]] 1
    }
  }
  return $sites
}

# Cells that abut a decap or fill cell standing where none stood before (sites from decap_sites).
proc beside_new_decap {before} {
  set block [ord::get_db_block]
  set edges [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    dict set edges "[$box yMin] [$box xMin]" $inst
    dict set edges "[$box yMin] [$box xMax]" $inst
  }
  set new 0
  set neighbours [dict create]
  foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]
        || [dict exists $before [list [[$inst getMaster] getName] {*}[$inst getLocation]]]} continue
    incr new
    set box [$inst getBBox]
    foreach x [list [$box xMin] [$box xMax]] {
      if {[dict exists $edges "[$box yMin] $x"]} {
        set neighbour [dict get $edges "[$box yMin] $x"]
        dict set neighbours [$neighbour getName] $neighbour
      }
    }
  }
  puts "Decap: $new cells placed anew, [dict size $neighbours] cells beside them"
  return $neighbours
}

# ANTENNA REPAIR AMONG DECAP
# Diodes need free sites, so fill and decap come out for each repair and go back before the router draws the
# diodes' wires. The nets of cells beside a decap that stands anew are routed again.
proc repair_antennas_among_decap {rounds route_arguments} {
  for {set round 0} {$round < $rounds && [check_antennas]} {incr round} {
    set before [decap_sites]
    remove_fillers
    repair_antennas -iterations 1 -ratio_margin 20
    place_decap
    set rerouted 0
    dict for {name inst} [beside_new_decap $before] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr rerouted
        }
      }
    }
    puts "Antennas: round [expr {$round + 1}], $rerouted nets beside new decap routed again"
    detailed_route {*}$route_arguments
  }
}
