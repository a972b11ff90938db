proc fail {message} {
  puts "FAIL $::check_name: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting CHECK_ODB ""]
set power_file [setting CHECK_POWER ""]
set pitch [setting CHECK_PITCH_UM 75.6]
set width [setting CHECK_STRAP_UM 2.2]
set offset [setting CHECK_OFFSET_UM 13.6]
set vias [setting CHECK_VIAS 1]
set supply [setting CHECK_SUPPLY_V 1.2]
set work [setting CHECK_WORK build/checks/$check_name]
set tech_lef [setting CHECK_TECH_LEF [setting FLOW_HOME ""]/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]

# Settings of the calling check, as variable, environment name and default. Only the EM check scales the
# workload's current.
set scale 1
set own_numbers {}
foreach {variable name default} $own_settings {
  set $variable [setting $name $default]
  lappend own_numbers $variable [set $variable]
}

foreach file [list $database $power_file $tech_lef] {
  if {![file isfile $file]} {
    fail "no file '$file'"
  }
}
foreach {name value} [list pitch $pitch strap $width offset $offset supply $supply {*}$own_numbers] {
  if {![string is double -strict $value] || $value < 0} {
    fail "$name '$value' is not a number of zero or more"
  }
}
if {$vias ni {0 1}} {
  fail "CHECK_VIAS '$vias' is neither 0 nor 1"
}
if {$pitch < 2 * $width} {
  fail "a pitch of $pitch um leaves no room for a VDD and a VSS strap of $width um"
}
file mkdir $work
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# LAYER RESISTANCE
# Every layer takes its resistance from the technology LEF, as in the sign-off IR check, because the database
# carries the flow's estimates, whose TopVia1 and TopVia2 resistances are a tenth of the LEF's. The same pass
# reads the rule that generates TopVia2 arrays.
set lef [open $tech_lef]
set layer ""
set rule ""
set layers_set 0
set rules [dict create]
foreach line [split [read $lef] "\n"] {
  regsub {#.*} $line "" line
  if {[regexp -nocase {^\s*VIARULE\s+(\S+)\s+GENERATE} $line -> name]} {
    set rule $name
    set layer ""
  } elseif {$rule ne "" && [regexp -nocase {^\s*END\s+(\S+)} $line -> name] && $name eq $rule} {
    set rule ""
  } elseif {$rule ne ""} {
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if {[regexp {^\s*ENCLOSURE\s+([0-9.]+)\s+([0-9.]+)\s*;} $line -> first second]} {
      dict set rules $rule $layer [expr {max($first, $second)}]
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+\S+\s+(\S+)\s+\S+\s*;} $line -> low high]} {
      dict set rules $rule cut [expr {$high - $low}]
      dict set rules $rule cut_layer $layer
    } elseif {[regexp {^\s*SPACING\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> step]} {
      dict set rules $rule step $step
    }
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms] && $layer ne ""} {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer ne "NULL"} {
      $tech_layer setResistance $ohms
      incr layers_set
    }
    set layer ""
  }
}
close $lef
if {$layers_set < 10} {
  fail "only $layers_set layer resistances read from $tech_lef"
}

# VIA ARRAY AT A CROSSING
# As many cuts as the generate rule fits in a crossing of two straps of this width, each drawn as the kit's
# single-cut TopVia2 via. A 2.2 um crossing holds one 0.9 um cut.
set cut_rule ""
dict for {name fields} $rules {
  if {[dict exists $fields cut_layer] && [dict get $fields cut_layer] eq "TopVia2"} {
    set cut_rule $fields
  }
}
foreach key {cut step TopMetal1 TopMetal2} {
  if {![dict exists $cut_rule $key]} {
    fail "no TopVia2 generate rule with its $key in $tech_lef"
  }
}
set enclosure [expr {max([dict get $cut_rule TopMetal1], [dict get $cut_rule TopMetal2])}]
set cut_step [dict get $cut_rule step]
set cuts_per_side [expr {int(floor(($width - 2 * $enclosure - [dict get $cut_rule cut]) / $cut_step + 1e-9)) + 1}]
set cut_via [$tech findVia TopVia2EWNS]
if {$cuts_per_side < 1} {
  fail "a $width um crossing holds no TopVia2 cut"
}
if {$cut_via eq "NULL"} {
  fail "no TopVia2EWNS via in the technology"
}
if {$vias} {
  puts [format "$check_label: %d by %d TopVia2 cuts of %.2f um at each %.2f um crossing, fed from TopMetal2" \
    $cuts_per_side $cuts_per_side [dict get $cut_rule cut] $width]
} else {
  puts "$check_label: no vias drawn, TopMetal1 fed at each crossing"
}

# SUPPLIES
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $supply
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

# INSTANCE POWER
# The table holds the workload's power per instance (instance name first, total watts last), as the sign-off
# power check writes it. Names in it carry no escapes.
set table [open $power_file]
set header [split [gets $table] "\t"]
if {[lindex $header 0] ne "instance" || [lindex $header end] ne "total_w"} {
  fail "$power_file does not start with an instance ... total_w header: $header"
}
set watts [dict create]
set total 0.0
while {[gets $table line] >= 0} {
  set fields [split $line "\t"]
  set value [lindex $fields end]
  if {[llength $fields] != [llength $header] || ![string is double -strict $value]} {
    fail "unparsed line in $power_file: $line"
  }
  set value [expr {$scale * $value}]
  dict set watts [lindex $fields 0] $value
  set total [expr {$total + $value}]
}
close $table

set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    incr matched
  }
}
if {$matched != [dict size $watts]} {
  fail "[expr {[dict size $watts] - $matched}] instances of $power_file are not in [file tail $database]"
}
puts [format "$check_label: workload power %.3f mW over %d instances from %s" [expr {$total * 1e3}] $matched $power_file]

# CROSSINGS
# The chip's TopMetal2 straps run east-west across the block, VSS at the offset above the core's lower edge
# and VDD half a pitch higher, as the kit's stock grid alternates them. A strap feeds each TopMetal1 strap of
# its net that it crosses fully.
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set half [expr {$width / 2.0}]
set phases [dict create VSS [expr {fmod($offset, $pitch)}] VDD [expr {fmod($offset + $pitch / 2.0, $pitch)}]]
set crossings [dict create]
set strap_counts [dict create]
set row_counts [dict create]

foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    fail "no net $rail in [file tail $database]"
  }
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set name [[$box getTechLayer] getName]
      if {$name eq "TopMetal2"} {
        fail "$rail has a shape on TopMetal2, which belongs to the chip"
      }
      if {$name eq "TopMetal1" && [$box getDY] > [$box getDX]} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  if {[llength $straps] == 0} {
    fail "$rail has no TopMetal1 strap"
  }

  set first [expr {$core_bottom + [dict get $phases $rail]}]
  set points {}
  set rows [dict create]
  foreach strap $straps {
    lassign $strap x bottom top
    set k [expr {int(ceil(($bottom + $half - $first) / $pitch))}]
    for {set y [expr {$first + $k * $pitch}]} {$y + $half <= $top + 1e-6} {set y [expr {$y + $pitch}]} {
      lappend points [list $x $y]
      dict set rows [format %.3f $y] 1
    }
  }
  if {[llength $points] == 0} {
    fail [format "no %s strap crosses the block's TopMetal1 at a %.1f um pitch and %.1f um offset" $rail $pitch $offset]
  }
  dict set crossings $rail $points
  dict set strap_counts $rail [llength $straps]
  dict set row_counts $rail [dict size $rows]

  # VIAS
  # Cuts go on the net's own special wiring in memory only. Their TopMetal2 pads become the net's top layer,
  # so the sources land on the pads and every crossing's current passes through its cuts.
  if {$vias} {
    set wire [odb::dbSWire_create $net ROUTED]
    set span [expr {($cuts_per_side - 1) * $cut_step / 2.0}]
    foreach point $points {
      lassign $point x y
      for {set column 0} {$column < $cuts_per_side} {incr column} {
        for {set row 0} {$row < $cuts_per_side} {incr row} {
          odb::dbSBox_create $wire $cut_via [expr {round(($x - $span + $column * $cut_step) * $dbu)}] \
            [expr {round(($y - $span + $row * $cut_step) * $dbu)}] STRIPE
        }
      }
    }
  }
}
