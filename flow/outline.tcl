# CELL AREA
# ABC buffers are removed right after the outline is made, so they are left out of the sizing area.
set block [ord::get_db_block]
set cell_area 0
set macro_area 0
set buffers 0
set is_buffer {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {![dict exists $is_buffer $name]} {
    dict set is_buffer $name [expr {![$master isBlock] && [get_property [lindex [get_lib_cells $name] 0] is_buffer]}]
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[dict get $is_buffer $name]} {
    incr buffers
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set dbu [$block getDbUnitsPerMicron]
set cell_area [expr {$cell_area / $dbu / $dbu}]
set macro_area [expr {$macro_area / $dbu / $dbu}]
puts [format "Outline: cells %.0f um2 (%d buffers left out), macros %.0f um2" $cell_area $buffers $macro_area]

# CORE AND DIE FROM THE FOOTPRINT
# The die and the core are release 1.2's, read from the committed footprint DEF: the die from its DIEAREA,
# the core from the bounding box of its rows. The starting utilization is reported against that core; the
# floorplan check holds it to its ceiling.
set footprint $::env(FOOTPRINT_DEF)
set fh [open $footprint]
set text [read $fh]
close $fh
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> die_x0 die_y0 die_x1 die_y1]} {
  error "Outline: no DIEAREA in $footprint"
}
if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_dbu]} {
  error "Outline: no UNITS in $footprint"
}
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_height [expr {[$site getHeight] * $def_dbu / $dbu}]
set rows 0
foreach {- x y count step} [regexp -all -inline -line {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;$} $text] {
  if {!$rows} {
    lassign [list $x $y [expr {$x + $count * $step}] [expr {$y + $site_height}]] core_x0 core_y0 core_x1 core_y1
  }
  set core_x0 [expr {min($core_x0, $x)}]
  set core_y0 [expr {min($core_y0, $y)}]
  set core_x1 [expr {max($core_x1, $x + $count * $step)}]
  set core_y1 [expr {max($core_y1, $y + $site_height)}]
  incr rows
}
if {!$rows} {
  error "Outline: no rows in $footprint"
}
proc outline_um {value} {
  return [format "%.3f" [expr {$value / double($::def_dbu)}]]
}
set ::def_dbu $def_dbu
set ::env(DIE_AREA) [join [lmap v [list $die_x0 $die_y0 $die_x1 $die_y1] {outline_um $v}]]
set ::env(CORE_AREA) [join [lmap v [list $core_x0 $core_y0 $core_x1 $core_y1] {outline_um $v}]]
set core_width [expr {($core_x1 - $core_x0) / double($def_dbu)}]
set core_height [expr {($core_y1 - $core_y0) / double($def_dbu)}]
puts [format "Outline: from %s (%d rows): core %.2f x %.2f um, die %s, starting utilization %.1f%%" \
  [file tail $footprint] $rows $core_width $core_height $::env(DIE_AREA) \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
