# FIRST POSITIONS
# The footprint places every pin at the floorplan, so the flow skips its global placement without pins. The
# chains are stitched by location, so that placement is run here, as the flow would have run it.
log_cmd global_placement -skip_io -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  {*}[env_var_or_empty GLOBAL_PLACEMENT_ARGS]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK ROOTS
# Each scan flop is traced from its clock pin through clock gates, buffers and inverters to a clock port.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set clock_input [$driver findITerm CLK]
    if {$clock_input eq "NULL"} {
      set clock_input [$driver findITerm A]
    }
    if {$clock_input eq "NULL"} break
    set net [$clock_input getNet]
  }
  error "Scan: the clock of [$inst getName] reaches no clock port"
}

set flops [dict create clk_core {} clk_fab {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set root [clock_root $inst]
  if {![dict exists $flops $root]} {
    error "Scan: [$inst getName] is clocked from $root, which has no chain"
  }
  set box [$inst getBBox]
  dict lappend flops $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SYNCHRONIZER FIRST STAGES
# A chain must not end on the first stage of a synchronizer, since its output would then reach scan_out in
# functional mode. These flops are found by their RTL name (meta_q in sync_2ff and reset_sync).
set first_stages {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [string match {*meta_q$*} [$inst getName]]} {
    lappend first_stages $inst
  }
}
if {![llength $first_stages]} {
  error "Scan: no synchronizer first stage found by name"
}
puts "Scan: [llength $first_stages] synchronizer first stages kept away from chain ends"

# ORDER BY LOCATION
# The flops of a clock are cut into strips of equal count from west to east, one chain to a strip. A chain
# climbs the western half of its strip and comes down the eastern half, in bands that it crosses in
# alternate directions, so both of its ends lie on the south side near the scan pins.
set band [expr {round(30 * $dbu)}]
proc serpentine {entries band ascending} {
  set rows [dict create]
  foreach entry $entries {
    dict lappend rows [expr {[lindex $entry 2] / $band}] $entry
  }
  set order {}
  set eastward 1
  foreach row [lsort -integer [expr {$ascending ? "-increasing" : "-decreasing"}] [dict keys $rows]] {
    set sorted [lsort -integer -index 1 [dict get $rows $row]]
    if {!$eastward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc chains_of {entries count band} {
  set entries [lsort -integer -index 1 $entries]
  set total [llength $entries]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $entries [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1]
    set down [serpentine [lrange $strip $half end] $band 0]
    lappend chains [lmap entry [concat $up $down] {lindex $entry 0}]
  }
  return $chains
}

set chains [concat [chains_of [dict get $flops clk_core] 8 $band] [chains_of [dict get $flops clk_fab] 1 $band]]
set clock_of_chain [concat [lrepeat 8 clk_core] clk_fab]

# A first stage at the end of a chain trades places with the nearest flop before it that is none.
set chains [lmap chain $chains {
  set last [expr {[llength $chain] - 1}]
  set other $last
  while {$other > 0 && [lindex $chain $other] in $first_stages} {
    incr other -1
  }
  if {$other != $last} {
    set chain [lreplace [lreplace $chain $other $other [lindex $chain $last]] $last $last [lindex $chain $other]]
  }
  set chain
}]

# STITCH
# Every scan input takes the output of the flop before it, the first flop takes scan_in and the last flop
# drives scan_out, whose tie cell from the RTL is removed.
proc output_net {block inst} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]"]
    $output connect $net
  }
  return $net
}

# The order is written with the netlist's instance names, without the database's escapes.
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "chain\tclock\tposition\tinstance"
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set position 0
  foreach inst $chain {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [output_net $block $inst]
    puts $report "$index\t[lindex $clock_of_chain $index]\t$position\t[string map {\\ {}} [$inst getName]]"
    incr position
  }

  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  foreach iterm [$tied getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "Scan: scan_out\[$index\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  $port disconnect
  $port connect $previous
  odb::dbNet_destroy $tied
  puts [format "Scan: chain %d on %s, %d flops, ends on %s" $index [lindex $clock_of_chain $index] \
    [llength $chain] [[lindex $chain end] getName]]
}
close $report
