# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the mean clock arrival at the registers, which exists only now, so the
# constraints are read again before any repair. SDC_FILE is not passed to this stage.
set ::clock_tree_built 1
uplevel #0 [list source $::env(FLOW_CONSTRAINTS)]

# CLOCK WIRE ESTIMATES
# The tree is routed on Metal4 and above (see TRUNK LAYERS), with about a quarter of the resistance that
# the platform gives clock wires. With the platform's value the trunk reads slow, and the SRAM leads read
# far longer here than on the extracted layout. Clock wires are therefore estimated with Metal4's values
# at each corner, and the short leaf wires then read a little fast.
foreach corner {slow fast} {
  set_wire_rc -corner $corner -clock -layer Metal4
}
estimate_parasitics -placement
set scripts [file dirname [info script]]
source $scripts/clock_arrivals.tcl

# SRAM CLOCKS
# Each SRAM is clocked 0.4 to 0.6 ns ahead of every flop capturing its A_DOUT at the slow corner, so the
# read data gains that time. Early is safe here: the SRAM inputs have setup to spare and need hold. The
# clock is taken from the SRAM's own clock net as set aside, through buffers only, so a correlation SRAM
# never lands below a clock gate: they are written while the transform's gate is closed. A tree buffer
# with a free fanout slot within 150 um is taken where one lands the SRAM well inside the window. Where
# none does, a tap buffer of the SRAM's own is fed from the tree net whose arrival fits.
# The tap buffer stands beside the driver of the net that feeds it and drives the long wire to the SRAM.
# Placed beside the SRAM instead, it hung that wire on the trunk, and four correlation taps on one net
# of the delay chain made every register below it 0.19 ns later at slow (placed trial at 6.109 ns).

# Hook scripts are sourced inside a procedure, so the settings that the procedures below read are global.
global lead_min lead_max lead_margin fanout_limit tap_masters tree_reach
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead_min 0.4
set lead_max 0.6
# Taps are chosen at least 50 ps inside the window where they can be, to leave room for routing: run g2
# moved one SRAM's lead by 46 ps from this stage to extraction (0.555 to 0.601 ns).
set lead_margin 0.05
set fanout_limit 8
set tap_masters {sg13g2_buf_4 sg13g2_buf_8}
set tree_reach [expr {150 * $dbu}]
set expected_roots {RM_IHPSG13_1P_256x32_c2_bm_bist port RM_IHPSG13_1P_64x64_c2_bm_bist gate}

# Late rising arrivals at the slow corner, in ns, as clock_arrivals.tcl reads them. Timing is brought up
# to date once for all the pins given, since that alone takes about 70 ms on this block.
proc slow_arrivals {pin_names} {
  sta::worst_slack_cmd max
  lmap pin_name $pin_names {
    set found {}
    set paths [[lindex [[sta::find_pin $pin_name] vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        dict set found $clock [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      }
    }
    $paths finish
    if {[dict size $found] != 1} {
      error "CTS: $pin_name has [dict size $found] clocks at the slow corner"
    }
    sta::time_sta_ui [lindex [dict values $found] 0]
  }
}

proc slow_arrival {pin_name} {
  lindex [slow_arrivals [list $pin_name]] 0
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {iterm x y} {
  lassign [pin_centre $iterm] pin_x pin_y
  expr {abs($pin_x - $x) + abs($pin_y - $y)}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc is_tree_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

# The parasitics of the nets whose pins changed are estimated again, and only theirs: a full estimate and
# the timing update after it take about 6 s on this block, against half a second.
proc refresh {nets} {
  foreach net $nets {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "" || $sta_net eq "NULL"} {
      estimate_parasitics -placement
      return
    }
    est::estimate_parasitic_net $sta_net
  }
}

# What drives the set-aside net: the clock port or a clock gate.
proc root_kind {net} {
  if {[llength [$net getBTerms]]} {
    return port
  }
  set driver [driver_of $net]
  if {$driver ne "" && [string match sg13g2_*lgcp_* [[[$driver getInst] getMaster] getName]]} {
    return gate
  }
  return other
}

# Every net below the root through buffers only, the root included.
proc tree_nets {root} {
  set found [list $root]
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_tree_buffer $inst]} continue
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    lappend found {*}$next
    set nets $next
  }
  return $found
}

# The nets from a clock pin back through buffers, nearest first.
proc clock_path {iterm} {
  set net [$iterm getNet]
  set path {}
  while {$net ne "NULL"} {
    lappend path $net
    set driver [driver_of $net]
    if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $path
}

proc capture_flops {sram} {
  set flops {}
  foreach iterm [$sram getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm CLK] ne "NULL"} {
        lappend flops [$load getInst]
      }
    }
  }
  if {![llength $flops]} {
    error "CTS: no flop captures the read data of [$sram getName]"
  }
  return $flops
}

proc capture_arrivals {sram} {
  slow_arrivals [lmap flop [capture_flops $sram] {string cat [$flop getName] /CLK}]
}

# The SRAM's slow clock arrival, its first capture and its lead over its earliest and latest capture flop.
proc sram_leads {sram} {
  set times [slow_arrivals [concat [list "[$sram getName]/A_CLK"] [lmap flop [capture_flops $sram] {string cat [$flop getName] /CLK}]]]
  set arrival [lindex $times 0]
  set first [tcl::mathfunc::min {*}[lrange $times 1 end]]
  list $arrival $first [expr {$first - $arrival}] [expr {[tcl::mathfunc::max {*}[lrange $times 1 end]] - $arrival}]
}

# How far the leads of all the SRAMs given lie inside the window, at the worst of them.
proc window_margin {srams} {
  global lead_min lead_max
  set margin 1.0
  foreach sram $srams {
    lassign [sram_leads $sram] arrival first lead_low lead_high
    set margin [expr {min($margin, $lead_low - $lead_min, $lead_max - $lead_high)}]
  }
  return $margin
}

# Elmore delay of a Metal4 wire at slow, with a strong driver. It only screens the candidates; each is
# timed once connected.
proc wire_delay {distance} {
  set microns [expr {$distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  expr {6.0e-8 * $microns * $microns + 3.0e-5 * $microns}
}

proc connect_tap {sram net master_name number} {
  set block [ord::get_db_block]
  set clock_pin [$sram findITerm A_CLK]
  if {$master_name eq "tree"} {
    $clock_pin connect $net
    refresh [list $net]
    return
  }
  set master [[ord::get_db] findMaster $master_name]
  set tap [odb::dbInst_create $block $master sram_clock_tap_$number]
  set output [odb::dbNet_create $block sram_clock_$number]
  $output setSigType CLOCK
  $tap setLocation {*}[[[driver_of $net] getInst] getLocation]
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $net
  [$tap findITerm X] connect $output
  $clock_pin connect $output
  refresh [list $net $output]
}

# The net and the kind of an SRAM's tap, as hang_sram takes them.
proc current_tap {sram} {
  set net [[$sram findITerm A_CLK] getNet]
  set driver [[driver_of $net] getInst]
  if {[string match sram_clock_tap_* [$driver getName]]} {
    return [list [[$driver findITerm A] getNet] [[$driver getMaster] getName]]
  }
  return [list $net tree]
}

proc remove_tap {sram} {
  set clock_pin [$sram findITerm A_CLK]
  set net [$clock_pin getNet]
  $clock_pin disconnect
  set driver [driver_of $net]
  if {$driver ne "" && [string match sram_clock_tap_* [[$driver getInst] getName]]} {
    set tree [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    set net $tree
  }
  refresh [list $net]
}

# Tries every candidate for one SRAM with the others given as they hang, and connects the one that leaves
# them all deepest inside the window. The SRAM's current tap is tried first and kept unless another does
# better. Tree buffers come next, and one is kept if it leaves the margin.
proc hang_sram {sram root number hung {current {}}} {
  global lead_min lead_max lead_margin fanout_limit tap_masters tree_reach
  set name [$sram getName]
  set capture [capture_arrivals $sram]
  set first [tcl::mathfunc::min {*}$capture]
  set last [tcl::mathfunc::max {*}$capture]
  set target [expr {($first + $last - $lead_min - $lead_max) / 2}]

  lassign [pin_centre [$sram findITerm A_CLK]] sram_x sram_y
  set drivers {}
  foreach net [tree_nets $root] {
    set driver [driver_of $net]
    if {$driver eq "" || [load_count $net] >= $fanout_limit || [string match sram_clock_tap_* [[$driver getInst] getName]]} continue
    lappend drivers $driver
  }
  set arrivals [slow_arrivals [lmap driver $drivers {string cat [[$driver getInst] getName] / [[$driver getMTerm] getName]}]]
  set on_tree {}
  set on_tap {}
  foreach driver $drivers arrival $arrivals {
    set net [$driver getNet]
    set distance [distance $driver $sram_x $sram_y]
    set expected [expr {$arrival + [wire_delay $distance]}]
    if {[is_tree_buffer [$driver getInst]] && $distance <= $tree_reach && $expected > $target - 0.2 && $expected < $target + 0.1} {
      lappend on_tree [list $net tree]
    }
    if {$expected > $target - 0.4 && $expected < $target - 0.05} {
      foreach master $tap_masters {
        lappend on_tap [list $net $master]
      }
    }
  }

  set best ""
  set best_margin -1
  set candidates [concat $on_tree $on_tap]
  if {[llength $current]} {
    set candidates [concat [list $current] [lsearch -all -inline -not -exact $candidates $current]]
  }
  foreach candidate $candidates {
    lassign $candidate net kind
    if {$kind ne "tree" && [lindex $best 1] eq "tree" && $best_margin >= $lead_margin} break
    connect_tap $sram $net $kind $number
    set margin [window_margin [concat $hung [list $sram]]]
    lassign [sram_leads $sram] arrival first lead_low lead_high
    set own [expr {min($lead_low - $lead_min, $lead_max - $lead_high)}]
    puts [format "CTS: %s tried on %s from %s: lead %.3f to %.3f ns, worst margin of the SRAMs hung %.3f ns" $name \
      $kind [$net getName] $lead_low $lead_high $margin]
    remove_tap $sram
    # Beyond twice the margin the worst SRAM gains nothing, so this one is then centred in its window.
    set score [expr {min($margin, 2 * $lead_margin)}]
    if {$best eq "" || $score > $best_score || ($score == $best_score && $own > $best_own)} {
      set best $candidate
      set best_margin $margin
      set best_score $score
      set best_own $own
    }
  }
  if {$best eq ""} {
    error "CTS: no tree buffer or tap buffer of [$root getName] can clock $name"
  }
  connect_tap $sram {*}$best $number
  return $best_margin
}

# One line for each SRAM, with the setup slack of its read paths at slow.
proc report_sram_clock {sram root source step} {
  global lead_min lead_max
  lassign [sram_leads $sram] arrival first lead_low lead_high
  set path [clock_path [$sram findITerm A_CLK]]
  if {[lindex $path end] ne $root} {
    error "CTS: the clock of [$sram getName] does not come from $source through buffers"
  }
  set read [lindex [find_timing_paths -from [get_cells [$sram getName]] -path_delay max -scenes slow -group_path_count 1] 0]
  set tap [[driver_of [lindex $path 0]] getInst]
  set feed [expr {[string match sram_clock_tap_* [$tap getName]] ? " from [[lindex $path 1] getName]" : ""}]
  puts [format "CTS: %s %s, source %s, tap %s%s, A_CLK %.3f ns, first capture %.3f ns, lead %.3f to %.3f ns, read slack %.3f ns" \
    $step [$sram getName] $source [$tap getName] $feed $arrival $first $lead_low $lead_high [sta::time_sta_ui [$read slack]]]
  if {$lead_low < $lead_min || $lead_high > $lead_max} {
    error "CTS: [$sram getName] leads its capture flops by $lead_low to $lead_high ns, outside $lead_min to $lead_max ns"
  }
}

set hung {}
foreach entry $::sram_clocks {
  lassign $entry name root_name
  set sram [$block findInst $name]
  set root [$block findNet $root_name]
  set master [[$sram getMaster] getName]
  if {![dict exists $expected_roots $master] || [root_kind $root] ne [dict get $expected_roots $master]} {
    error "CTS: $name ($master) was set aside from $root_name, driven by a [root_kind $root]"
  }
  lappend hung [list $sram $root "$root_name ([dict get $expected_roots $master])"]
}

# CAPTURE FLOPS APART FROM THEIR GROUP
# The tree builder hangs a few clock pins on branch nets, which drive leaf buffers, and spreads a long
# SRAM's capture flops over leaves that differ by up to a level. A capture flop more than 40 ps from the
# median of its SRAM's capture flops would narrow the window, so it moves to a leaf net of its own clock
# that arrives within 20 ps of that median: the nearest within 200 um with a free slot, or else a new leaf
# buffer, a copy of the nearest leaf buffer that arrives near the median, fed from the same net and placed
# among the flops it takes.
set reach [expr {200 * $dbu}]
set span [expr {100 * $dbu}]
set moved 0
set copies 0
foreach entry $hung {
  set sram [lindex $entry 0]
  set flops [capture_flops $sram]
  set times [capture_arrivals $sram]
  set median [lindex [lsort -real $times] [expr {[llength $times] / 2}]]
  set outliers {}
  set reference ""
  foreach flop $flops time $times {
    if {abs($time - $median) > 0.04} {
      lappend outliers $flop
    }
    if {$reference eq "" || abs($time - $median) < $reference_offset} {
      set reference $flop
      set reference_offset [expr {abs($time - $median)}]
    }
  }
  if {![llength $outliers]} continue

  # Existing leaves
  set leaves {}
  foreach net [tree_nets [lindex [clock_path [$reference findITerm CLK]] end]] {
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" ? $iterm : [continue]}}]
    if {[llength $sinks] && [llength $sinks] == [load_count $net]} {
      lappend leaves $net [lindex $sinks 0]
    }
  }
  set leaf_times [slow_arrivals [lmap {net sink} $leaves {string cat [[$sink getInst] getName] /CLK}]]
  set remaining {}
  foreach flop $outliers {
    set clock_pin [$flop findITerm CLK]
    lassign [pin_centre $clock_pin] x y
    set best ""
    foreach {net sink} $leaves time $leaf_times {
      if {[load_count $net] >= $fanout_limit || $net eq [$clock_pin getNet] || abs($time - $median) > 0.02} continue
      set distance [distance [driver_of $net] $x $y]
      if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      lappend remaining $flop
      continue
    }
    set branch [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $best
    refresh [list $branch $best]
    incr moved
  }

  # New leaves, each a copy of a leaf that arrives near the median, fed from the same net, and taking up
  # to eight flops within 100 um in a row
  set parents {}
  foreach {net sink} $leaves time $leaf_times {
    set leaf_driver [[driver_of $net] getInst]
    if {abs($time - $median) > 0.02 || ![is_tree_buffer $leaf_driver]} continue
    lappend parents [list [[$leaf_driver findITerm A] getNet] [$leaf_driver getMaster]]
  }
  set groups {}
  set group {}
  foreach flop [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $remaining] {
    if {[llength $group] == $fanout_limit
        || ([llength $group] && [lindex [$flop getLocation] 0] - [lindex [[lindex $group 0] getLocation] 0] > $span)} {
      lappend groups $group
      set group {}
    }
    lappend group $flop
  }
  if {[llength $group]} {
    lappend groups $group
  }
  foreach group $groups {
    set x 0
    set y 0
    foreach flop $group {
      lassign [$flop getLocation] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set best ""
    foreach candidate [lsort -unique $parents] {
      lassign $candidate parent master
      if {[load_count $parent] >= $fanout_limit} continue
      set distance [distance [driver_of $parent] $x $y]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      foreach flop $group {
        puts [format "CTS: %s stays %.3f ns from the median of its group, no leaf fits" [$flop getName] \
          [expr {[slow_arrival "[$flop getName]/CLK"] - $median}]]
      }
      continue
    }
    lassign $best parent master
    set leaf [odb::dbInst_create $block $master capture_clock_buffer_$copies]
    set leaf_net [odb::dbNet_create $block capture_clock_$copies]
    $leaf_net setSigType CLOCK
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $parent
    [$leaf findITerm X] connect $leaf_net
    set changed [list $parent $leaf_net]
    foreach flop $group {
      set clock_pin [$flop findITerm CLK]
      lappend changed [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $leaf_net
    }
    refresh [lsort -unique $changed]
    incr copies
    incr moved [llength $group]
  }
  set times [capture_arrivals $sram]
  puts [format "CTS: %s capture flops clocked from %.3f to %.3f ns" [$sram getName] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
puts "CTS: $moved SRAM capture flops moved to leaf nets beside their group, $copies new leaf buffers"

# TAPS
# A tap's wire loads the trunk that feeds it, and the SRAMs share a trunk, so each SRAM is hung first on
# its own and then again with all the others in place, for up to four rounds, until every one lies twice
# the margin inside the window or a round gains nothing.
set srams [lmap entry $hung {lindex $entry 0}]
foreach entry $hung {
  hang_sram [lindex $entry 0] [lindex $entry 1] [lsearch $srams [lindex $entry 0]] {}
}
set margin [window_margin $srams]
for {set round 1} {$round <= 4 && $margin < 2 * $lead_margin} {incr round} {
  foreach entry $hung {
    set sram [lindex $entry 0]
    set current [current_tap $sram]
    remove_tap $sram
    hang_sram $sram [lindex $entry 1] [lsearch $srams $sram] [lsearch -all -inline -not $srams $sram] $current
  }
  set previous $margin
  set margin [window_margin $srams]
  puts [format "CTS: SRAM taps, round %d: worst margin inside the lead window %.3f ns" $round $margin]
  if {$margin <= $previous} break
}

# Tap buffers are legalized, and every SRAM is timed again.
global_connect
detailed_placement
estimate_parasitics -placement
foreach entry $hung {
  report_sram_clock {*}$entry placed
}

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
foreach entry $hung {
  report_sram_clock {*}$entry repaired
}
