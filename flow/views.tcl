set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# PARASITICS
# The kit's extraction rules are nominal. Via resistance is taken from the technology LEF, since the flow
# lowers it for its own estimates, and the slow and fast corners scale the capacitance by 1.12 and 0.88,
# the spread of the kit's other rule sets.
set lef [open $::env(TECH_LEF)]
set layer ""
foreach line [split [read $lef] "\n"] {
  regsub {#.*} $line "" line
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] && $layer ne ""} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer ne "NULL" && [$tech_layer getType] eq "CUT"} {
      $tech_layer setResistance $ohms
    }
    set layer ""
  }
}
close $lef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $views/ouse_acq_$corner.spef
write_spef $spef.nominal
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set input [open $spef.nominal]
set output [open $spef w]
set text [read $input]
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
  error "Views: no capacitance unit in the extracted parasitics"
}
puts -nonewline $output $text
close $input
close $output
file delete $spef.nominal
read_spef $spef

# TIMING MODEL
# The model is characterized from the functional constraints without their drivers and loads, which
# stand for the block's surroundings and would otherwise be counted again by the integrator.
set model_sdc $views/ouse_acq_model.sdc
set input [open constraints/ouse_acq_func.sdc]
set output [open $model_sdc w]
foreach line [split [read $input] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
    puts $output $line
  }
}
close $input
close $output
set ::clock_tree_built 1
source $model_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set library $views/ouse_acq_$corner.lib
write_timing_model -library_name ouse_acq_$corner -cell_name ouse_acq $library

# The model writer leaves the area without its semicolon and gives the supplies as signal inputs. Both
# are mended, with the supplies as pg_pin groups at the corner's voltage.
set input [open $library]
set text [read $input]
close $input
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} {
  error "Views: no nominal voltage in $library"
}
regsub {(\n\s*area : [0-9.]+) *\n} $text "\\1;\n" text
if {![regexp {\n\s*area : [0-9.]+;} $text]} {
  error "Views: no area in $library"
}
regsub {(\n\s*nom_voltage[^\n]*)} $text "\\1\n  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);" text
foreach {name type} {VDD primary_power VSS primary_ground} {
  set pin "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : 0.0000;\\s*\\}"
  if {![regsub $pin $text "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }" text]} {
    error "Views: no supply pin $name in $library"
  }
}
set output [open $library w]
puts -nonewline $output $text
close $output

# ABSTRACT
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/ouse_acq.lef
}
