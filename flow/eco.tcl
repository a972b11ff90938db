source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
read_sdc $::env(ECO_SOURCE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set scripts [file dirname [info script]]
source $scripts/parasitics.tcl

# PARASITICS
# The routed nets keep their extracted parasitics, from sign-off or from the hand-off views, one file a corner.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [format $::env(ECO_SPEF) $corner]
}
source $scripts/slack.tcl

# STARTING POINT
# Only new, resized and moved cells may be legalized, so every other placed cell is locked for legalization and its master
# and location are kept to find the nets that the round touches.
source $scripts/decap.tcl
set decaps_before [decap_sites]
remove_fillers
source $scripts/pre_global_route.tcl
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# LOCAL NETS
# A net whose pins all lie in one global routing tile gets no route from its detailed wires, and repair
# stops on it (RSZ-0074). Those wires are removed, every net is routed globally, and detailed routing
# draws the local nets again with the round's own.
set tile [lindex [[$block getGCellGrid] getGridX] 1]
set local 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] || [$net getWire] eq "NULL"} continue
  set tiles {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend tiles [list [expr {$x / $tile}] [expr {$y / $tile}]]
  }
  if {[llength $tiles] > 1 && [llength [lsort -unique $tiles]] == 1} {
    odb::dbWire_destroy [$net getWire]
    incr local
  }
}
puts "ECO: $local local nets to route again"

# EDITS
# ECO_EDITS names Tcl files with the round's changes. Without them the round repairs timing. The edits
# come before global routing, since removing a buffer inside an incremental session stops the router
# (GRT-0703, run g5); repair inserts and resizes inside one, so that its nets are routed again.
set edited [expr {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""}]
if {$edited} {
  foreach edits $::env(ECO_EDITS) {
    source $edits
  }
}
global_route
global_route -start_incremental
if {!$edited} {
  repair_timing_helper
}

# LEGALIZATION
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
source $scripts/slack.tcl

# DECAP
# Decap goes back into the row gaps before routing. The cells that abut a decap standing anew have their nets
# routed again, because their pin access was drawn without it.
place_decap
set neighbours [beside_new_decap $decaps_before]

# TOUCHED NETS
# A net whose cells changed, moved or are new, or abut a new decap, loses its detailed wires, so that it is
# routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ![dict exists $neighbours $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# ROUTING
# Rerouted long nets can break the antenna rules again, so diodes and detailed routing are repeated
# (post_detail_route.tcl, with these routing arguments).
set_thread_count $::env(NUM_CORES)
set ::all_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$::all_args
source $scripts/post_detail_route.tcl

# FILL
# The decap and narrow fill of the routing step hold every gap. A second filler_placement in the same
# session does not see them and overlaps them (DPL-0033, run d2), so none is run.
global_connect
check_placement -verbose

# The constraints are those of the source database, since a round changes none.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
