# ANTENNAS
# The stock repair after detailed routing is skipped, because decap fills the sites that its diodes need.
source [file dirname [info script]]/decap.tcl
repair_antennas_among_decap $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) $::all_args

# The Metal4 blockages over the macros (pre_global_route.tcl) are removed once the wires are drawn.
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "Metal4"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "Route: $removed Metal4 blockages over macros removed"
