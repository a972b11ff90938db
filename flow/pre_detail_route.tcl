# DECAP
# Decap goes into every row gap that holds one before the wires are drawn, so that the router sees its Metal1.
# The narrowest fill cells complete each gap, because filler_placement stops on a gap that its cells cannot
# fill (DPL-0002).
filler_placement -prefix DECAP_ [concat $::env(DECAP_CELLS) sg13g2_fill_2 sg13g2_fill_1]
global_connect
set decaps 0
set decap_area 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $::env(DECAP_CELLS) [[$inst getMaster] getName]] >= 0} {
    incr decaps
    set decap_area [expr {$decap_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
  }
}
puts [format "Decap: %d cells, %.1f um2" $decaps $decap_area]
