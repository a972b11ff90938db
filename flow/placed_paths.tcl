# Worst setup paths of a placed database by unit, at the slow corner with ideal clocks, the flow SDC (scan
# flops, clock gates, OCV and uncertainty) and placement parasitics. Run by make placed-paths.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_ODB)
read_sdc $::env(FLOW_CONSTRAINTS)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set scene [sta::find_scene slow]
set period [get_property [get_clocks clk_core] period]

# UNIT OF AN ENDPOINT
# Two levels of hierarchy from the flat instance name, lane and bank indices folded.
proc unit_of {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    return ports
  }
  set name [string range $name 0 [expr {$slash - 1}]]
  regsub -all {\\\[[0-9]+\\\]|\[[0-9]+\]} $name {[]} name
  set parts [split $name .]
  if {[llength $parts] < 2} {
    return top
  }
  if {[llength $parts] == 2} {
    return [lindex $parts 0]
  }
  return [join [lrange $parts 0 1] .]
}

# WORST ENDPOINTS
set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack \
  -slack_max 0.5 -scenes $scene]
set worst [dict create]
set count [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  set endpoint [get_property $path endpoint]
  set start [get_property $path startpoint]
  set unit [unit_of $endpoint]
  dict incr count $unit
  if {![dict exists $worst $unit]} {
    dict set worst $unit [list $slack [get_full_name $start] [get_full_name $endpoint]]
  }
}
puts [format "Placed paths: clk_core %.3f ns, worst setup %.3f ns at slow, %d endpoints below +0.5 ns" \
  $period [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [llength $paths]]
puts [format "%-40s %9s %9s  %s" unit "worst ns" endpoints "worst path"]
dict for {unit entry} $worst {
  lassign $entry slack start end
  puts [format "%-40s %9.3f %9d  %s -> %s" $unit $slack [dict get $count $unit] $start $end]
}

# TEN WORST PATHS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -scenes $scene
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 3 -scenes $scene
