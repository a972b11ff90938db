set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# SRAMS BY MASTER
# The macros of each store are told apart by their sorted instance names.
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -index 0 $found] {lindex $entry 1}]
}

set correlation [macros_of $block RM_IHPSG13_1P_256x32_c2_bm_bist]
set spectrum [macros_of $block RM_IHPSG13_1P_64x64_c2_bm_bist]
if {[llength $correlation] != 4 || [llength $spectrum] != 2} {
  error "Floorplan: expected 4 correlation and 2 spectrum SRAMs, found [llength $correlation] and [llength $spectrum]"
}

# CELLS BY REGION
# Every cell is given the region of its unit: named registers by their hierarchy, the logic between them
# by the nearest named register through nets of low fanout.
set units {
  west {*ingest* *sequencer* *corr_store* *seg_fft*}
  channel {*spec_store* *combiner*}
  east {*search* *result_cdc*}
}
set queue {}
set seeds [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set unit [lindex [split [$inst getName] ./] 0]
  foreach {region patterns} $units {
    foreach pattern $patterns {
      if {[string match $pattern $unit]} {
        set region_of($inst) $region
        lappend queue $inst
        dict incr seeds $pattern
      }
    }
  }
}
foreach {region patterns} $units {
  foreach pattern $patterns {
    if {![dict exists $seeds $pattern]} {
      error "Floorplan: no instance matches the unit $pattern"
    }
  }
}
puts "Floorplan: named cells by unit $seeds"

while {[llength $queue]} {
  set next {}
  foreach inst $queue {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 32} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {![info exists region_of($neighbour)] && ![[$neighbour getMaster] isBlock]} {
          set region_of($neighbour) $region_of($inst)
          lappend next $neighbour
        }
      }
    }
  }
  set queue $next
}

set regions {west channel east}
foreach region $regions {
  set cells($region) 0.0
  set free($region) 0.0
}
set spread 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[info exists region_of($inst)]} {
    set cells($region_of($inst)) [expr {$cells($region_of($inst)) + $area}]
  } else {
    set spread [expr {$spread + $area}]
  }
}

proc place_sram {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Floorplan: %-44s %-4s %9.3f %9.3f  %s" [$inst getName] $orient \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [[$inst getMaster] getName]]
}

# CORRELATION ROWS
# corr0 and corr1 sit flush with the north edge with pins south, corr2 and corr3 flush with the south edge
# with pins north. The gap between the two macros of a row is both halos, so no cell is placed there.
set corr_width [[[lindex $correlation 0] getMaster] getWidth]
set corr_height [[[lindex $correlation 0] getMaster] getHeight]
set corr_pitch [expr {$corr_width + 2 * $halo}]
set corr_pitch [expr {($corr_pitch + $site_width - 1) / $site_width * $site_width}]
place_sram [lindex $correlation 0] $core_lx [expr {$core_uy - $corr_height}] R0
place_sram [lindex $correlation 1] [expr {$core_lx + $corr_pitch}] [expr {$core_uy - $corr_height}] R0
place_sram [lindex $correlation 2] $core_lx $core_ly MX
place_sram [lindex $correlation 3] [expr {$core_lx + $corr_pitch}] $core_ly MX
set corr_east [expr {$core_lx + $corr_pitch + $corr_width}]

# SPECTRUM BANKS
# Bank A (pins south) sits above bank B (pins north) across the combiner channel. Global routing can
# cross a bank only on TopMetal1, a few tracks a tile, so the logic placed beyond a bank (north of A,
# south of B) reached the channel by long detours (run r8: a combiner-to-search net of 0.21 pF, about
# 1,300 um, round bank B's west end). The banks therefore stand close to their correlation rows, two
# halos and 20 um from them, and the channel between them is as high as the band then gives; the areas
# beyond them shrink to the corners east of the correlation rows. A gap of two halos alone (43.6 um)
# crowded the correlation SRAM pins that face it (run r10: setup -0.17 ns at global route, against
# +0.12 ns with this gap in run r11). The pair ends 120 um short of the east
# edge, or further east if the west band needs it to be planned at 65% at most.
set planned 0.65
set spec_width [[[lindex $spectrum 0] getMaster] getWidth]
set spec_height [[[lindex $spectrum 0] getMaster] getHeight]
set band_height [expr {double($core_uy - $core_ly - 2 * ($corr_height + $halo))}]
set west_needed [expr {$cells(west) / $planned / $band_height}]
set spec_x [expr {max($core_ux - round(120.0 * $dbu) - $spec_width, $core_lx + $west_needed + $halo)}]
set spec_x [expr {$core_lx + round(ceil(($spec_x - $core_lx) / double($site_width))) * $site_width}]

# BANKS AT THE FOOTPRINT'S PLACE
# The grid's TopMetal1 VSS strap nearest the east edge exists only beside the banks, so two of the
# footprint's supply pins follow the banks' x. The banks therefore stand where release 1.2 placed them
# (run g2: a larger netlist moved them 19.68 um east and those two pins were lost), and the west band's
# planned density is reported against the 65% that would have placed them.
if {[info exists ::env(FLOORPLAN_BANK_X_UM)]} {
  set needed_x $spec_x
  set spec_x [expr {round($::env(FLOORPLAN_BANK_X_UM) * $dbu)}]
  if {($spec_x - $core_lx) % $site_width} {
    error "Floorplan: FLOORPLAN_BANK_X_UM is off the site grid"
  }
  puts [format "Floorplan: banks at x %.3f um (the footprint's), the west band planned at %.1f%% (%.3f um at 65%%)" \
    [expr {$spec_x / double($dbu)}] [expr {100.0 * $cells(west) / ($band_height * ($spec_x - $halo - $core_lx))}] \
    [expr {$needed_x / double($dbu)}]]
}
set channel_needed [expr {$cells(channel) / $planned / ($spec_width + 2 * $halo) + 2 * $halo}]
set bank_gap [expr {2 * $halo + round(20.0 * $dbu)}]
set bank_b_y [expr {$core_ly + round(ceil(($corr_height + $bank_gap) / double($row_height))) * $row_height}]
set bank_a_top_limit [expr {$core_uy - $corr_height - $bank_gap - $spec_height}]
set channel [expr {($bank_a_top_limit - $bank_b_y - $spec_height) / $row_height * $row_height}]
if {$channel < $channel_needed} {
  error "Floorplan: the channel between the banks is lower than its cells need"
}
set bank_a_y [expr {$bank_b_y + $spec_height + $channel}]
set row_gap [expr {$core_uy - $corr_height - $bank_a_y - $spec_height}]
puts [format "Floorplan: west band %.1f um, channel %.1f um, %.1f um from the banks to the correlation rows" \
  [expr {($spec_x - $core_lx) / double($dbu)}] [expr {$channel / double($dbu)}] [expr {$row_gap / double($dbu)}]]
if {$spec_x >= $corr_east || $spec_x + $spec_width > $core_ux - 2 * $halo || $row_gap < 2 * $halo} {
  error "Floorplan: the spectrum banks do not fit between the correlation rows of this core"
}
place_sram [lindex $spectrum 0] $spec_x $bank_a_y R0
place_sram [lindex $spectrum 1] $spec_x $bank_b_y MX

# KEEP-OUTS
# Rows are cut a halo away from every macro, which keeps its pin edge free for routing and leaves
# channels of at least twice the halo.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width [expr {2 * $::env(MACRO_HALO)}]

# REGION DENSITIES
# West band: west of the banks' halo. Channel: between the banks' halos. East: the rest. Cells that
# reach no named register are spread by free area.
set west_end [expr {$spec_x - $halo}]
set east_start [expr {$spec_x + $spec_width + $halo}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set height [expr {[$box yMax] - $y}]
  set middle [expr {$y >= $bank_b_y + $spec_height && $y < $bank_a_y ? "channel" : "east"}]
  foreach {region from to} [list \
      west [$box xMin] [expr {min([$box xMax], $west_end)}] \
      $middle [expr {max([$box xMin], $west_end)}] [expr {min([$box xMax], $east_start)}] \
      east [expr {max([$box xMin], $east_start)}] [$box xMax]] {
    if {$to > $from} {
      set free($region) [expr {$free($region) + double($to - $from) * $height}]
    }
  }
}

set total_free [expr {$free(west) + $free(channel) + $free(east)}]
set worst 0.0
foreach region $regions {
  set cells($region) [expr {$cells($region) + $spread * $free($region) / $total_free}]
  set density [expr {$free($region) > 0 ? $cells($region) / $free($region) : 1.0}]
  set worst [expr {max($worst, $density)}]
  puts [format "Floorplan: region %-8s cells %9.0f um2  free %9.0f um2  density %5.1f%%" $region \
    [expr {$cells($region) / $dbu / $dbu}] [expr {$free($region) / $dbu / $dbu}] [expr {100.0 * $density}]]
}
puts [format "Floorplan: %.0f um2 of cells reached no named register" [expr {$spread / $dbu / $dbu}]]
if {$worst > 0.70} {
  error [format "Floorplan: a region is planned at %.1f%%, above the 70%% limit" [expr {100.0 * $worst}]]
}
