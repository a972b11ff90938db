proc fail {message} {
  puts "FAIL insertion_delay: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting CHECK_ODB ""]
set parasitics [setting CHECK_PARASITICS extract]
set sdc [setting CHECK_SDC constraints/ouse_acq_func.sdc]
set clock [setting CHECK_CLOCK clk_core]
set limit [setting CHECK_LIMIT_NS 2.7]
set worst_count [setting CHECK_WORST 5]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# SLOW CORNER
set libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
foreach file [concat $libraries [list $database $sdc]] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}
foreach library $libraries {
  read_liberty $library
}
read_db $database
read_sdc $sdc
set_propagated_clock [all_clocks]

# PARASITICS
# A routed database is extracted with the platform's rules unless a SPEF is given. Placement estimates
# serve only to try the check on a database that has a clock tree but no routing yet.
if {$parasitics eq "extract"} {
  set wires [lsearch -all -inline -not [lmap net [[ord::get_db_block] getNets] {$net getWire}] NULL]
  if {[llength $wires] == 0} {
    fail "$database has no routing to extract; give CHECK_PARASITICS a SPEF file or 'estimate'"
  }
  # The timer sees extracted parasitics only once they are read back from a SPEF file.
  set spef [setting CHECK_SPEF_OUT /tmp/insertion_delay_[pid].spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} elseif {$parasitics eq "estimate"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} elseif {[file isfile $parasitics]} {
  read_spef $parasitics
} else {
  fail "no SPEF file $parasitics"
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
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "unparsed parasitic annotation report: $annotation"
}
set listed 0
set unannotated 0
foreach line [lrange [split [string trim $annotation] "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set on_net [driver_on_net $name]
  if {$on_net < 0} {
    fail "unparsed line '$line' in the parasitic annotation report"
  }
  incr listed
  if {$on_net} {
    incr unannotated
  }
}
if {!$listed && ![regexp {Found 0 unannotated drivers} $annotation]} {
  fail "no driver listed in the parasitic annotation report: $annotation"
}
# A few constant and unrouted nets have no parasitics; more than 2% means the parasitics were not read.
set nets [llength [[ord::get_db_block] getNets]]
puts "Insertion delay: $unannotated of $nets nets without parasitics, $listed drivers without parasitics in all"
if {$unannotated > 0.02 * $nets} {
  fail "$unannotated of $nets nets have no parasitics"
}

# CLOCK TREE
# Without a built tree the port drives thousands of sinks and the figure means nothing.
if {[sta::find_clock $clock] eq "NULL"} {
  fail "no clock $clock in $sdc"
}
set root [[[ord::get_db_block] findBTerm $clock] getNet]
set root_loads [llength [$root getITerms]]
if {$root_loads > 8} {
  fail "no clock tree on $clock in [file tail $database]: its port drives $root_loads pins"
}

# LATENCY AT EACH SINK
# The late rising arrival, with the constraints' derates, at every register and SRAM clock pin of the clock.
proc arrivals {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no arrival at [get_full_name $pin]"
    }
    lappend found [list $arrival [get_full_name $pin]]
  }
  return [lsort -real -index 0 $found]
}

set sinks [arrivals $clock]
if {[llength $sinks] == 0} {
  fail "no register or SRAM clock pin on $clock"
}
set times [lmap sink $sinks {lindex $sink 0}]
set minimum [lindex $times 0]
set maximum [lindex $times end]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set srams [llength [lsearch -all [lmap sink $sinks {lindex $sink 1}] */A_CLK]]

unset_timing_derate
set plain [lindex [lindex [arrivals $clock] end] 0]

# REPORT
puts "Insertion delay: $clock, slow corner, [file tail $database], parasitics $parasitics ($unannotated drivers unannotated)"
puts [format "Insertion delay: %d sinks (%d SRAM clock pins), min %.3f, mean %.3f, max %.3f ns (max %.3f ns without derates)" \
  [llength $sinks] $srams $minimum $mean $maximum $plain]
puts "Insertion delay: latest sinks"
foreach sink [lrange [lreverse $sinks] 0 [expr {$worst_count - 1}]] {
  puts [format "  %7.3f  %s" {*}$sink]
}
if {$maximum > $limit} {
  puts [format "FAIL insertion_delay: %.3f ns at %s, over the limit of %.2f ns" $maximum [lindex [lindex $sinks end] 1] $limit]
  exit 1
}
puts [format "PASS insertion_delay: %.3f ns at most, limit %.2f ns" $maximum $limit]
