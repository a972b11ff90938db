# SRAM TAPS ON THE ROUTED LAYOUT
# The tree stage hangs each SRAM 0.4 to 0.6 ns ahead of the flops that capture its read data at slow, on
# estimated clock wires. Extraction moves the leads: in run g6 the whole tree read 0.2 ns faster than at
# the tree stage, the SRAM taps' long wires more than the leaves, and two correlation SRAMs came out
# 6 and 10 ps over the window (0.508 to 0.606 and 0.539 to 0.610 ns, against 0.525 to 0.533 and 0.487
# to 0.498 ns at the tree stage). Here, with the routed base's extracted parasitics, every SRAM whose own
# tap buffer leaves it less than SRAM_TAP_MARGIN_NS inside the window gets the tap size, among
# SRAM_TAP_MASTERS, that leaves it deepest inside. A smaller tap drives the long wire more slowly and so
# shortens the lead. Only the tap's master changes: its nets are routed again in the round.
set ::tap_window_min 0.4
set ::tap_window_max 0.6
set tap_margin [expr {[info exists ::env(SRAM_TAP_MARGIN_NS)] ? $::env(SRAM_TAP_MARGIN_NS) : 0.03}]
set tap_masters [expr {[info exists ::env(SRAM_TAP_MASTERS)] ? $::env(SRAM_TAP_MASTERS) :
  "sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16"}]

# Late rising arrival at the slow corner, in ns, of a clock pin.
proc tap_slow_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "SRAM taps: no pin $pin_name"
  }
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
      dict set found $clock [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    }
  }
  $paths finish
  if {[dict size $found] != 1} {
    error "SRAM taps: $pin_name has [dict size $found] clocks at the slow corner"
  }
  sta::time_sta_ui [lindex [dict values $found] 0]
}

# The lead of an SRAM over its earliest and latest capture flop at slow.
proc tap_leads {sram flops} {
  sta::worst_slack_cmd max
  set clock [tap_slow_arrival "[$sram getName]/A_CLK"]
  set arrivals [lmap flop $flops {tap_slow_arrival "[$flop getName]/CLK"}]
  list [expr {[tcl::mathfunc::min {*}$arrivals] - $clock}] [expr {[tcl::mathfunc::max {*}$arrivals] - $clock}]
}

proc tap_inside {leads} {
  lassign $leads low high
  expr {min($low - $::tap_window_min, $::tap_window_max - $high)}
}

set retrimmed 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set clock_net [[$sram findITerm A_CLK] getNet]
  set tap ""
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] && [string match sram_clock_tap_* [[$iterm getInst] getName]]} {
      set tap [$iterm getInst]
    }
  }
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
    error "SRAM taps: no flop captures the read data of [$sram getName]"
  }
  set leads [tap_leads $sram $flops]
  set inside [tap_inside $leads]
  if {$tap eq "" || $inside >= $tap_margin} {
    puts [format "SRAM taps: %s lead %.3f to %.3f ns, %s" [$sram getName] {*}$leads \
      [expr {$tap eq "" ? "on a tree buffer, kept" : "kept"}]]
    continue
  }
  set original [[$tap getMaster] getName]
  set best $original
  set best_inside $inside
  set best_leads $leads
  foreach name $tap_masters {
    if {$name eq $original} continue
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "SRAM taps: no master $name"
    }
    $tap swapMaster $master
    set trial [tap_leads $sram $flops]
    set trial_inside [tap_inside $trial]
    puts [format "SRAM taps: %s with %s: lead %.3f to %.3f ns" [$sram getName] $name {*}$trial]
    if {$trial_inside > $best_inside} {
      set best $name
      set best_inside $trial_inside
      set best_leads $trial
    }
  }
  $tap swapMaster [[ord::get_db] findMaster $best]
  puts [format "SRAM taps: %s lead %.3f to %.3f ns with %s, now %.3f to %.3f ns with %s" [$sram getName] \
    {*}$leads $original {*}$best_leads $best]
  if {$best ne $original} {
    incr retrimmed
  }
}
puts "SRAM taps: $retrimmed taps resized"
