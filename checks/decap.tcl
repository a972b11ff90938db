proc fail {message} {
  puts "FAIL decap: $message"
  exit 1
}

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : ""}]
set decap_pattern [expr {[info exists ::env(CHECK_DECAP_PATTERN)] ? $::env(CHECK_DECAP_PATTERN) : "sg13g2_decap_*"}]
set smallest [expr {[info exists ::env(CHECK_SMALLEST_DECAP)] ? $::env(CHECK_SMALLEST_DECAP) : "sg13g2_decap_4"}]
if {![file isfile $database]} {
  fail "no file '$database'"
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set smallest_master [[ord::get_db] findMaster $smallest]
if {$smallest_master eq "NULL"} {
  fail "no master $smallest"
}
set smallest_width [$smallest_master getWidth]

# ROW CONTENTS
# Each row's sites are covered by logic cells (every cell that is not fill or decap) and by fill cells. A gap is
# a run of sites between logic cells, row ends and macros; it holds only fill and decap.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set logic [dict create]
set decaps [dict create]
set decap_count 0
set decap_area 0
set logic_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} continue
  if {[string match $decap_pattern [$master getName]]} {
    dict lappend decaps [$box yMin] [list [$box xMin] [$box xMax]]
    incr decap_count
    set decap_area [expr {$decap_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  } elseif {![$master isFiller]} {
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [$smallest_master getHeight]} {
      dict lappend logic $y [list [$box xMin] [$box xMax]]
    }
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}
if {!$decap_count} {
  fail "no cell matching $decap_pattern in $database"
}

# GAPS
set row_area 0
set gaps 0
set bare {}
dict for {y spans} $rows {
  set cells [lsort -integer -index 0 [expr {[dict exists $logic $y] ? [dict get $logic $y] : {}}]]
  set row_decaps [expr {[dict exists $decaps $y] ? [dict get $decaps $y] : {}}]
  foreach span $spans {
    lassign $span row_start row_end
    set row_area [expr {$row_area + ($row_end - $row_start) * [$smallest_master getHeight] / $dbu / $dbu}]
    set edge $row_start
    foreach cell [concat $cells [list [list $row_end $row_end]]] {
      lassign $cell cell_start cell_end
      if {$cell_end <= $row_start || $cell_start > $row_end} continue
      set cell_start [expr {min(max($cell_start, $row_start), $row_end)}]
      if {$cell_start - $edge >= $smallest_width} {
        incr gaps
        set held 0
        foreach decap $row_decaps {
          if {[lindex $decap 0] >= $edge && [lindex $decap 1] <= $cell_start} {
            set held 1
            break
          }
        }
        if {!$held} {
          lappend bare [format "(%.2f, %.2f) um, %.2f um wide" [expr {$edge / $dbu}] [expr {$y / $dbu}] \
            [expr {($cell_start - $edge) / $dbu}]]
        }
      }
      set edge [expr {max($edge, min($cell_end, $row_end))}]
    }
  }
}

# REPORT
set free_area [expr {$row_area - $logic_area}]
puts [format "Decap: %d cells, %.1f um2, %.1f%% of the %.1f um2 of row area free of logic cells" \
  $decap_count $decap_area [expr {100.0 * $decap_area / $free_area}] $free_area]
puts [format "Decap: %d row gaps of at least %.2f um (%s), %d without decap" $gaps [expr {$smallest_width / $dbu}] \
  $smallest [llength $bare]]
foreach gap [lrange $bare 0 19] {
  puts "Decap: no decap in the gap at $gap"
}
if {[llength $bare]} {
  fail "[llength $bare] row gaps of at least a $smallest width hold no decap"
}
puts "PASS decap"
