# Ten worst setup paths of the final layout at the slow corner, with its own extracted parasitics (the
# slow view's SPEF), the functional constraints and propagated clocks. Only the slow corner's Liberty is
# read, so that no other corner's delays mix in. Run by make final-paths.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(FINAL_ODB)
set spef $::env(FINAL_SPEF)
if {![file exists $spef]} {
  error "Final paths: no parasitics $spef"
}
read_spef $spef
set ::clock_tree_built 1
source constraints/ouse_acq_func.sdc
set_propagated_clock [all_clocks]

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Final paths: clk_core %.3f ns, worst setup %.3f ns, worst hold %.3f ns at slow" \
  [get_property [get_clocks clk_core] period] $setup $hold]

# The ten worst endpoints over all path groups, each with its worst path.
set paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] < 10} {
  error "Final paths: only [llength $paths] setup paths found"
}
puts [format "%3s %8s  %-9s %s" rank "slack ns" clock "startpoint -> endpoint"]
set rank 0
foreach path [lrange $paths 0 9] {
  incr rank
  set clock [get_property [get_property $path endpoint_clock] full_name]
  puts [format "%3d %8.3f  %-9s %s -> %s" $rank [get_property $path slack] $clock \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# The worst path in full.
report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 \
  -sort_by_slack
