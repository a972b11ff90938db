set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set parasitics $::env(CHECK_PARASITICS)

# TYPICAL CORNER
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
if {$parasitics eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  # The timer sees extracted parasitics only once they are read back from a SPEF file.
  write_spef $::env(CHECK_SPEF_OUT)
  read_spef $::env(CHECK_SPEF_OUT)
} elseif {$parasitics eq "estimate"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $parasitics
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
puts [lindex [split [string trim $annotation] "\n"] 0]
set on_nets 0
foreach line [lrange [split [string trim $annotation] "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set on_net [driver_on_net $name]
  if {$on_net < 0} {
    puts "UNPARSED $line"
  } elseif {$on_net} {
    incr on_nets
  }
}
puts "UNANNOTATED ON NETS $on_nets"
puts "NETS [llength [[ord::get_db_block] getNets]]"

# ACTIVITY
read_saif -scope $::env(CHECK_SCOPE) $::env(CHECK_ACTIVITY)
report_activity_annotation
report_power -digits 4
