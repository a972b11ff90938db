set block [ord::get_db_block]
set halo $::env(MACRO_HALO)

# PORTS BY INTERFACE
proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary $names]
}
set west_ports [ports_matching $block {clk_core rst_core_n s_corr_*}]
set east_ports [ports_matching $block {clk_fab rst_fab_n m_res_*}]
set south_ports [ports_matching $block {scan_* test_mode}]

# CORRELATION ROWS
# The west pins face the band between the correlation rows, and the scan pins lie on the south edge
# east of those rows.
set band_bottom 0
set band_top [[$block getDieArea] yMax]
set rows_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x32_c2_bm_bist"} continue
  set box [$inst getBBox]
  set rows_east [expr {max($rows_east, [$box xMax])}]
  if {[$inst getOrient] eq "MX"} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
# SPECTRUM BANKS
# The east pins face the channel between the spectrum banks, so that no result net turns round a bank's end,
# where the routing tiles have the least room (run d1: 94 rounds to clear overflow there).
set channel_bottom 0
set channel_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_64x64_c2_bm_bist"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
  } else {
    set channel_top [expr {min($channel_top, [$box yMin])}]
  }
}
set dbu [$block getDbUnitsPerMicron]
set channel_bottom [expr {$channel_bottom / double($dbu) + $halo}]
set channel_top [expr {$channel_top / double($dbu) - $halo}]
set band_bottom [expr {$band_bottom / double($dbu) + $halo}]
set band_top [expr {$band_top / double($dbu) - $halo}]
set scan_start [expr {$rows_east / double($dbu) + $halo}]
set scan_end [expr {[[$block getCoreArea] xMax] / double($dbu)}]

# BUSES IN BIT ORDER
# The correlator bank and the fabric bridge take their buses in bit order, so each bus is one group in
# index order with its stream's control pins, clock and reset after it. The bit range of each bus is that
# of the netlist's ports, found by name.
proc bus_bits {block bus} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    error "no ports of bus $bus"
  }
  set bits [lsort -integer -index 0 $bits]
  puts [format "Pins: %s\[%d:%d\], %d bits" $bus [lindex $bits end 0] [lindex $bits 0 0] [llength $bits]]
  return [lmap bit $bits {lindex $bit 1}]
}
set west_group [concat [bus_bits $block s_corr_tdata] s_corr_tlast s_corr_tvalid s_corr_tready clk_core rst_core_n]
set east_group [concat [bus_bits $block m_res_tdata] m_res_tlast m_res_tvalid m_res_tready clk_fab rst_fab_n]
foreach {edge group ports} [list west $west_group $west_ports east $east_group $east_ports] {
  if {[lsort $group] ne [lsort $ports]} {
    error "the $edge pin group and the $edge ports differ"
  }
}

# PIN EDGES
set_io_pin_constraint -pin_names $west_group -region [format "left:%.2f-%.2f" $band_bottom $band_top] -group -order
set_io_pin_constraint -pin_names $east_group -region [format "right:%.2f-%.2f" $channel_bottom $channel_top] -group -order
set_io_pin_constraint -pin_names $south_ports -region [format "bottom:%.2f-%.2f" $scan_start $scan_end]
puts [format "Pins: %d west (%.1f to %.1f um), %d east (%.1f to %.1f um), %d south (%.1f to %.1f um)" \
  [llength $west_ports] $band_bottom $band_top [llength $east_ports] $channel_bottom $channel_top \
  [llength $south_ports] $scan_start $scan_end]
