read_db $::env(RESULTS_DIR)/6_final.odb

# Cells without signal pins (fillers and decaps) are left out of both netlists, as in the sign-off's own
# export. Antenna diodes stay, since LVS finds their devices and the parasitics name their pins.
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend fillers [$master getName]
    }
  }
}
puts "Hand-off netlists without [join $fillers {, }]"

write_verilog -remove_cells $fillers $::env(HANDOFF_DIR)/ouse_acq.v
write_verilog -include_pwr_gnd -remove_cells $fillers $::env(HANDOFF_DIR)/ouse_acq_pg.v
