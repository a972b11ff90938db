source [file dirname [info script]]/global_route.tcl
source [file dirname [info script]]/parasitics.tcl

# TOPMETAL1
# TopMetal1 wires are 1.64 um wide with 1.64 um spacing on a 2.28 um track pitch, so only every other
# track can be used side by side, and each via down needs a wide landing. Global routing counts half of them.
set_global_routing_layer_adjustment TopMetal1 0.5

# SRAM CROSSINGS
# Over an SRAM, Metal4 holds its upright supply stripes with narrow gaps between them. Nets that crossed a
# spectrum bank on TopMetal1 came down to Metal5 over the bank and then into those gaps, and detailed
# routing left shorts there that it could not mend. Global routing therefore takes no Metal5 over a macro,
# so that a crossing stays on TopMetal1 until it has passed the macro, and Metal4 is blocked there until
# detailed routing is done (post_detail_route.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal4 [[ord::get_db_tech] findLayer Metal4]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  # The two routing tiles at each end of a macro keep their Metal5: routes turning round a bank's end
  # overflowed there with none (run r10, four tiles).
  set margin [expr {round(14.4 * $dbu)}]
  set region [lmap value [list [expr {[$box xMin] + $margin}] [$box yMin] [expr {[$box xMax] - $margin}] [$box yMax]] \
    {expr {double($value) / $dbu}}]
  set_global_routing_region_adjustment $region -layer Metal5 -adjustment 1.0
}
