proc fail {message} {
  puts "FAIL views: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "views_slack.tcl needs $name"
  }
  return $::env($name)
}

set corner [setting CHECK_CORNER]
set netlist [setting CHECK_NETLIST]
set spef [setting CHECK_SPEF]
set sdc [setting CHECK_SDC]
set output_file [setting CHECK_OUT]

# CORNER LIBRARIES
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $cell_corners $corner]} {
  fail "no corner $corner"
}
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib]
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_[dict get $sram_corners $corner].lib
}
foreach file [concat $libraries [list $netlist $spef $sdc]] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}

# HAND-OFF VIEWS
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design ouse_acq
read_spef $spef

set output [open $output_file w]
proc record {args} {
  puts $::output [join $args \t]
}

# 1 when a driver of the annotation report (an instance pin or an input port) drives a net, 0 when it
# drives none, -1 when the name is neither.
proc driver_on_net {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    return [expr {[get_nets -quiet -of_objects $pin] ni {{} NULL}}]
  }
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    set term [[sta::get_port_pin $port] term]
    return [expr {$term ne "NULL" && [$term net] ne "NULL"}]
  }
  return -1
}

# Drivers whose output joins no net (the tree's dummy loads, unread SRAM outputs, spare cells) need no
# parasitics, so only drivers on a net are counted.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  fail "unparsed parasitic annotation report: $annotation"
}
set unannotated 0
foreach line [lrange [split [string trim $annotation] "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set on_net [driver_on_net $name]
  if {$on_net < 0} {
    fail "unparsed line '$line' in the parasitic annotation report"
  }
  if {$on_net} {
    incr unannotated
  }
}
record annotation $unannotated [llength [get_nets -hierarchical *]]

# A plain SDC ignores this. The project's own SDC measures the clock tree's arrivals only once it is told
# that the tree is built, as the sign-off run does.
set ::clock_tree_built 1
read_sdc $sdc

foreach clock [all_clocks] {
  record clock [get_name $clock] [get_property $clock period] [get_property $clock is_propagated]
}

# WORST SLACK
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "no constrained path ($side)"
  }
  set end [lindex $ends 0]
  record slack [dict get {max setup min hold} $side] [format %.6f [expr {[$end slack] * 1e9}]] [get_full_name [$end pin]]
}

record complete
close $output
