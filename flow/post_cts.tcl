# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the mean clock arrival at the registers, which exists only now, so the
# constraints are read again before any repair. SDC_FILE is not passed to this stage.
set ::clock_tree_built 1
uplevel #0 [list source $::env(FLOW_CONSTRAINTS)]
estimate_parasitics -placement
set scripts [file dirname [info script]]
source $scripts/clock_arrivals.tcl

# SRAM CLOCKS
# Each SRAM is hung on the output of a tree buffer of its own clock that arrives 0.1 to 0.5 ns ahead of
# the earliest flop capturing its A_DOUT at the slow corner, the nearest one with fanout to spare. Early
# is safe here: the read data gains the time, and the SRAM inputs have setup to spare and need hold.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead [sta::time_ui_sta 0.1]
set window [sta::time_ui_sta 0.4]
proc slow_arrival {pin} {
  set arrivals [clock_arrivals $pin]
  if {[dict size $arrivals] != 1} {
    error "CTS: [get_full_name $pin] has [dict size $arrivals] clocks"
  }
  return [dict get [lindex [dict values $arrivals] 0] slow]
}
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach entry $::sram_clocks {
  lassign $entry name root_name
  set sram [$block findInst $name]
  set root [$block findNet $root_name]

  set capture {}
  foreach iterm [$sram getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm CLK] ne "NULL"} {
        lappend capture [slow_arrival [sta::find_pin "[[$load getInst] getName]/CLK"]]
      }
    }
  }
  if {![llength $capture]} {
    error "CTS: no flop captures the read data of $name"
  }
  set target [expr {[tcl::mathfunc::min {*}$capture] - $lead}]

  # Tree buffers below the SRAM's own clock net, through buffers only
  set taps {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A" || $output eq "NULL" || [$output getNet] eq "NULL"
            || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        lappend taps $output
        lappend next [$output getNet]
      }
    }
    set nets $next
  }

  lassign [pin_centre [$sram findITerm A_CLK]] sram_x sram_y
  set best ""
  set best_distance 0
  foreach tap $taps {
    if {[llength [[$tap getNet] getITerms]] > 8} continue
    set arrival [slow_arrival [sta::find_pin "[[$tap getInst] getName]/X"]]
    if {$arrival > $target || $arrival < $target - $window} continue
    lassign [pin_centre $tap] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tap
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "CTS: no tree buffer of $root_name arrives in time for $name"
  }
  [$sram findITerm A_CLK] connect [$best getNet]
  puts [format "CTS: %s on %s, %.3f ns against its first capture at %.3f ns, %.0f um away" $name \
    [[$best getInst] getName] [sta::time_sta_ui $best_arrival] [sta::time_sta_ui [expr {$target + $lead}]] \
    [expr {$best_distance / double($dbu)}]]
}
estimate_parasitics -placement

# TRUNK LAYERS
# Clock nets that drive no register are the trunk and stay on Metal4 and above. Leaf nets keep the
# signal layers.
set top_layer [[[ord::get_db_tech] findRoutingLayer [[ord::get_db_block] getMaxRoutingLayer]] getName]
set_routing_layers -clock Metal4-$top_layer

# REPAIR
# The kit allows 2.5 ns of slew at the slow corner, so long nets are cut at 400 um before timing repair,
# or a small gate drives a crossing of a spectrum bank alone. Setup is then repaired at the slow corner
# and hold at both, the SRAM inputs needing the most at the slow one. Hold cells are weak and some drive
# long nets to the SRAM inputs, so slew and load are repaired after them with a margin for routing, and
# hold once more.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 400 -match_cell_footprint
repair_timing_helper
repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint
repair_timing_helper -hold
source $scripts/rebuffer_chains.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
source $scripts/clock_report.tcl
source $scripts/slack.tcl
