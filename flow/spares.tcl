set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# CLUSTER CONTENTS
# Two rows a cluster: the register bits below, the gates above with the tie cells that hold every input low.
# Flops tied low are held in reset with their clock off, so they add no clock sink and stay out of the chains.
set flop_cells {dff0 sg13g2_dfrbp_1 dff1 sg13g2_dfrbp_1}
set gate_cells {nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1 nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1 mux0 sg13g2_mux2_1
  inv0 sg13g2_inv_2 inv1 sg13g2_inv_2 buf0 sg13g2_buf_2 tie0 sg13g2_tielo tie1 sg13g2_tielo tie2 sg13g2_tielo}
set tie_fanout 8
set reach_um $::env(SPARE_REACH_UM)
set bin_um 10.0

# FLOPS BY BIN
# Flops are counted in square bins of the core, by the position that global placement gave them.
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / ($bin_um * $dbu)))}]
set rows [expr {int(ceil(([$core yMax] - [$core yMin]) / ($bin_um * $dbu)))}]
# The flops that capture SRAM read data are counted where the clock tree stage will move them, 25 um
# outside the macro beside each read-data pin (cts.tcl).
set points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_*df* [$master getName]]} {
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  } elseif {[$master isBlock]} {
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set box [$iterm getBBox]
      set y [expr {[$box yMin] + [$box yMax] < [$macro yMin] + [$macro yMax]
        ? [$macro yMin] - 27 * $dbu : [$macro yMax] + 27 * $dbu}]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] $y]
    }
  }
}
set flops [dict create]
foreach point $points {
  lassign $point x y
  set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / ($bin_um * $dbu))))}]
  set row [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / ($bin_um * $dbu))))}]
  dict incr flops "$column $row"
}

# FREE BINS
# A cluster may stand in a bin whose cluster outline clears every macro and placement blockage.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc row_width {row} {
  set width 0
  foreach {name master} $row {
    incr width [[[ord::get_db] findMaster $master] getWidth]
  }
  return $width
}
set cluster_width [expr {max([row_width $flop_cells], [row_width $gate_cells])}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc cluster_origin {column row core bin site_width row_height cluster_width} {
  set x [expr {[$core xMin] + round(($column + 0.5) * $bin) - $cluster_width / 2}]
  set y [expr {[$core yMin] + round(($row + 0.5) * $bin) - $row_height}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  return [list $x $y]
}
set geometry [list $core [expr {$bin_um * $dbu}] $site_width $row_height $cluster_width]
# A free bin also needs rows under both of its cluster rows: the strip east of spectrum bank 1 is clear of
# macros and halos but has none.
set row_spans [dict create]
foreach site_row [$block getRows] {
  set row_box [$site_row getBBox]
  dict lappend row_spans [$row_box yMin] [list [$row_box xMin] [$row_box xMax]]
}
proc row_holds {row_spans y x width} {
  if {![dict exists $row_spans $y]} {
    return 0
  }
  foreach span [dict get $row_spans $y] {
    if {[lindex $span 0] <= $x && $x + $width <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}
set free {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    lassign [cluster_origin $column $row {*}$geometry] x y
    set box [list $x $y [expr {$x + $cluster_width}] [expr {$y + 2 * $row_height}]]
    if {$x < [$core xMin] || $y < [$core yMin] || [lindex $box 2] > [$core xMax] || [lindex $box 3] > [$core yMax]} continue
    set clear 1
    foreach other $blocked {
      if {[lindex $box 0] < [lindex $other 2] && [lindex $other 0] < [lindex $box 2]
          && [lindex $box 1] < [lindex $other 3] && [lindex $other 1] < [lindex $box 3]} {
        set clear 0
        break
      }
    }
    if {$clear && [row_holds $row_spans $y $x $cluster_width] && [row_holds $row_spans [expr {$y + $row_height}] $x $cluster_width]} {
      lappend free [list $column $row]
    }
  }
}

# CLUSTER SITES
# Each new cluster goes to the free bin that brings the most flops, not yet within reach of a cluster, within
# reach (Manhattan distance between bin centres), until every flop is within reach. The counts of the free bins
# are kept up to date as flops are covered, and bins whose cluster would overlap a chosen one are dropped.
set reach [expr {int(floor($reach_um / $bin_um))}]
proc within_reach {column row reach} {
  set bins {}
  for {set step_x -$reach} {$step_x <= $reach} {incr step_x} {
    set span [expr {$reach - abs($step_x)}]
    for {set step_y -$span} {$step_y <= $span} {incr step_y} {
      lappend bins "[expr {$column + $step_x}] [expr {$row + $step_y}]"
    }
  }
  return $bins
}
set counts [dict create]
foreach bin $free {
  dict set counts $bin 0
}
dict for {flop_bin number} $flops {
  foreach bin [within_reach {*}$flop_bin $reach] {
    if {[dict exists $counts $bin]} {
      dict incr counts $bin $number
    }
  }
}
set uncovered $flops
set sites {}
while {[dict size $uncovered]} {
  set best ""
  set best_count 0
  dict for {bin count} $counts {
    if {$count > $best_count} {
      set best $bin
      set best_count $count
    }
  }
  if {$best eq ""} {
    error "Spares: [dict size $uncovered] bins of flops are out of reach of every free bin"
  }
  lappend sites $best
  lassign $best column row
  for {set step_x -3} {$step_x <= 3} {incr step_x} {
    for {set step_y -1} {$step_y <= 1} {incr step_y} {
      dict unset counts "[expr {$column + $step_x}] [expr {$row + $step_y}]"
    }
  }
  foreach flop_bin [within_reach {*}$best $reach] {
    if {![dict exists $uncovered $flop_bin]} continue
    set number [dict get $uncovered $flop_bin]
    dict unset uncovered $flop_bin
    foreach bin [within_reach {*}$flop_bin $reach] {
      if {[dict exists $counts $bin]} {
        dict incr counts $bin -$number
      }
    }
  }
}

# CLUSTERS
# Gates are kept from every repair by dont_touch. Flops are only fixed in place, because a dont_touch flop
# stops the tree builder.
set index 0
set spare_cells 0
set spare_area 0
foreach site [lsort -dictionary $sites] {
  lassign [cluster_origin {*}$site {*}$geometry] x y
  set prefix [format "spare_c%02d" $index]
  set inputs {}
  set ties {}
  foreach row [list $flop_cells $gate_cells] offset {0 1} {
    set row_y [expr {$y + $offset * $row_height}]
    set orient ""
    foreach site_row [$block getRows] {
      set row_box [$site_row getBBox]
      if {[$row_box yMin] == $row_y && [$row_box xMin] <= $x && $x + $cluster_width <= [$row_box xMax]} {
        set orient [$site_row getOrient]
      }
    }
    if {$orient eq ""} {
      error "Spares: no row holds cluster $prefix at ([expr {$x / double($dbu)}], [expr {$row_y / double($dbu)}]) um"
    }
    set cell_x $x
    foreach {name master_name} $row {
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      incr cell_x [$master getWidth]
      incr spare_cells
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        } elseif {[$iterm isOutputSignal] && [string match sg13g2_tielo $master_name]} {
          lappend ties $iterm
        }
      }
    }
  }
  if {[llength $inputs] > $tie_fanout * [llength $ties]} {
    error "Spares: [llength $inputs] inputs in a cluster for [llength $ties] tie cells"
  }
  foreach tie $ties number {0 1 2} {
    set net [odb::dbNet_create $block ${prefix}_low$number]
    $tie connect $net
    foreach iterm [lrange $inputs [expr {$number * $tie_fanout}] [expr {($number + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
  }
  incr index
}
# Supply pins are joined first, since global_connect skips dont_touch cells.
source [file dirname [info script]]/supplies.tcl
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match sg13g2_df* [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
set_dont_touch [get_nets spare_*]
puts [format "Spares: %d clusters, %d cells, %.1f um2, every flop within %.0f um of a cluster at global placement" \
  $index $spare_cells $spare_area $reach_um]
