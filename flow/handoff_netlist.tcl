read_db $::env(RESULTS_DIR)/6_final.odb

# CELLS WITHOUT SIGNAL PINS
# The netlist for simulation and timing leaves out every cell without signal pins (fill and decap), as the
# sign-off's own export does. Antenna diodes stay, since the parasitics name their pins.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

# CELLS WITHOUT DEVICES
# The netlist with supply pins is for LVS, so it lists every cell that has devices in the GDS, decap and tie
# cells among them. It leaves out only the cells whose subcircuit in the kit's CDL holds no device (the
# plain fill cells). A cell without signal pins that the CDL does not describe stops the export.
set cdl_file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl
set cdl [open $cdl_file]
set devices [dict create]
set subckt ""
foreach line [split [read $cdl] "\n"] {
  if {[regexp -nocase {^\s*\.SUBCKT\s+(\S+)} $line -> subckt]} {
    dict set devices $subckt 0
  } elseif {[regexp -nocase {^\s*\.ENDS} $line]} {
    set subckt ""
  } elseif {$subckt ne "" && [regexp -nocase {^\s*[MDCRQX]\S*\s} $line]} {
    dict incr devices $subckt
  }
}
close $cdl
if {[dict size $devices] < 50} {
  error "only [dict size $devices] subcircuits read from $cdl_file"
}
set empty {}
foreach name $physical {
  if {![dict exists $devices $name]} {
    error "cell $name has no signal pins and no subcircuit in $cdl_file"
  }
  if {[dict get $devices $name] == 0} {
    lappend empty $name
  }
}
puts "Hand-off netlist without supply pins leaves out [join $physical {, }]"
puts "Hand-off netlist with supply pins leaves out [join $empty {, }]"

write_verilog -remove_cells $physical $::env(HANDOFF_DIR)/ouse_acq.v
write_verilog -include_pwr_gnd -remove_cells $empty $::env(HANDOFF_DIR)/ouse_acq_pg.v
