# REBUFFER CHAINS
# repair_timing can string dozens of rebuffer cells one after another on a path, each driving the next alone,
# and then fail on that path (run d2: 35 buf_1 in series, -0.72 ns after the tree). Chains of four or more are
# removed and setup and hold repaired again, by sizing alone. remove_buffers strips every buffer when given no name, so it is
# called only with names.
proc rebuffer_chains {block} {
  set next [dict create]
  set follows [dict create]
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]]} continue
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set follows [[lindex $loads 0] getName] 1
    }
  }
  set chains {}
  dict for {head following} $next {
    if {[dict exists $follows $head]} continue
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= 4} {
      lappend chains $chain
    }
  }
  return $chains
}

set chains [rebuffer_chains [ord::get_db_block]]
set chained [concat {*}$chains]
puts "Repair: [llength $chains] rebuffer chains of four or more cells, [llength $chained] cells"
# The repair after the removal adds no buffers: at 6.109 ns it strung new chains of up to 50 cells on the
# same lane energy paths, which legalization then spread (run g1: -0.22 ns before, -1.88 ns after).
if {[llength $chained]} {
  remove_buffers {*}$chained
  repair_timing_helper -skip_buffering
}
