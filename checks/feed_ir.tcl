proc fail {message} {
  puts "FAIL feed_ir: $message"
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
set limit [setting CHECK_LIMIT_PERCENT 3]
set work [setting CHECK_WORK build/checks/feed_ir]
set tech_lef [setting CHECK_TECH_LEF [setting FLOW_HOME ""]/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]

foreach file [list $database $power_file $tech_lef] {
  if {![file isfile $file]} {
    fail "no file '$file'"
  }
}
foreach {name value} [list pitch $pitch strap $width offset $offset supply $supply limit $limit] {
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
  puts [format "Feed IR: %d by %d TopVia2 cuts of %.2f um at each %.2f um crossing, fed from TopMetal2" \
    $cuts_per_side $cuts_per_side [dict get $cut_rule cut] $width]
} else {
  puts "Feed IR: no vias drawn, TopMetal1 fed at each crossing"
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
puts [format "Feed IR: workload power %.3f mW over %d instances from %s" [expr {$total * 1e3}] $matched $power_file]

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

# ANALYSIS
set results {}
foreach rail {VDD VSS} {
  set points [dict get $crossings $rail]
  set voltage [expr {$rail eq "VDD" ? $supply : 0.0}]
  set source_file $work/$rail.vsrc
  set stream [open $source_file w]
  puts $stream [join [lmap point $points {format "%.3f,%.3f,%.3f,%.6f" {*}$point $width $voltage}] "\n"]
  close $stream

  # The solver prints its count of source nodes only at this debug level.
  file delete $work/$rail.voltage.csv $work/$rail.current.csv
  set_debug_level PSM solve 3
  if {[catch {tee -quiet -variable report [list analyze_power_grid -net $rail -vsrc $source_file \
    -voltage_file $work/$rail.voltage.csv -enable_em -em_outfile $work/$rail.current.csv]} message]} {
    fail "analyze_power_grid on $rail: $message"
  }
  set_debug_level PSM solve 0
  foreach file [list $work/$rail.voltage.csv $work/$rail.current.csv] {
    if {![file isfile $file]} {
      fail "no report $file"
    }
  }
  set stream [open $work/$rail.log w]
  puts $stream $report
  close $stream
  if {![regexp {Source nodes: (\d+)} $report -> sources]} {
    fail "no count of source nodes in $work/$rail.log"
  }
  if {![regexp {Worstcase IR drop: (\S+) V} $report -> drop] || ![regexp {Total power\s*: (\S+) W} $report -> solved_watts]} {
    fail "no IR report in $work/$rail.log"
  }
  set most_sources [expr {$vias ? [llength $points] * $cuts_per_side * $cuts_per_side : [llength $points]}]
  if {$sources < [llength $points] || $sources > $most_sources} {
    fail "$rail has $sources source nodes for [llength $points] crossings"
  }

  # CROSSING CURRENTS
  # Through the cuts when they are drawn, placed by their TopMetal2 end because the solver merges their
  # TopMetal1 end into the nearest strap node. Without cuts the source is the TopMetal1 node nearest each
  # crossing, and since every source is at the supply, all of its segments carry current away from it.
  set stream [open $work/$rail.current.csv]
  gets $stream
  set via_currents {}
  set node_currents [dict create]
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set current [lindex $fields 6]
    if {[llength $fields] != 7 || ![string is double -strict $current]} {
      fail "unparsed line in $work/$rail.current.csv: $line"
    }
    set layers [list [lindex $fields 0] [lindex $fields 3]]
    if {[lsort $layers] eq {TopMetal1 TopMetal2}} {
      set pad [expr {[lindex $layers 0] eq "TopMetal2" ? 1 : 4}]
      lappend via_currents [list {*}[lrange $fields $pad [expr {$pad + 1}]] [expr {abs($current)}]]
      continue
    }
    foreach {layer x y} [lrange $fields 0 5] {
      if {$layer ne "TopMetal1"} {
        continue
      }
      if {[dict exists $node_currents "$x $y"]} {
        dict set node_currents "$x $y" [expr {[dict get $node_currents "$x $y"] + abs($current)}]
      } else {
        dict set node_currents "$x $y" [expr {abs($current)}]
      }
    }
  }
  close $stream

  set crossing_currents {}
  foreach point $points {
    lassign $point x y
    set current 0.0
    set nearest ""
    if {$vias} {
      foreach via $via_currents {
        lassign $via via_x via_y via_current
        if {abs($via_x - $x) <= $half && abs($via_y - $y) <= $half} {
          set current [expr {$current + $via_current}]
        }
      }
    } else {
      dict for {node node_current} $node_currents {
        lassign $node node_x node_y
        if {abs($node_x - $x) > $width} {
          continue
        }
        set distance [expr {abs($node_y - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set current $node_current
        }
      }
    }
    lappend crossing_currents [list $current $x $y]
  }
  set crossing_currents [lsort -real -decreasing -index 0 $crossing_currents]
  set crossing_total [tcl::mathop::+ {*}[lmap entry $crossing_currents {lindex $entry 0}]]
  set drawn [expr {$total / $supply}]
  if {abs($crossing_total - $drawn) > 0.01 * $drawn} {
    fail [format "%s crossing currents add up to %.3f mA, not the %.3f mA that the cells draw" \
      $rail [expr {$crossing_total * 1e3}] [expr {$drawn * 1e3}]]
  }

  # WORST INSTANCE
  set stream [open $work/$rail.voltage.csv]
  gets $stream
  set worst ""
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set node_voltage [lindex $fields 5]
    if {[llength $fields] != 6 || ![string is double -strict $node_voltage]} {
      fail "unparsed line in $work/$rail.voltage.csv: $line"
    }
    set node_drop [expr {abs($voltage - $node_voltage)}]
    if {$worst eq "" || $node_drop > [lindex $worst 0]} {
      set worst [list $node_drop [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
    }
  }
  close $stream
  if {$worst eq ""} {
    fail "no instance voltages in $work/$rail.voltage.csv"
  }

  set percent [expr {100.0 * $drop / $supply}]
  lappend results [list $rail $drop $percent]
  puts [format "Feed IR: %s %d straps, %d rows, %d crossings, %d source nodes, solver's total power %s W" $rail \
    [dict get $strap_counts $rail] [dict get $row_counts $rail] [llength $points] $sources $solved_watts]
  lassign [lindex $crossing_currents 0] current x y
  puts [format "Feed IR: %s crossing current %.3f mA at most, at (%.3f, %.3f) um, %.3f mA in all" \
    $rail [expr {$current * 1e3}] $x $y [expr {$crossing_total * 1e3}]]
  puts [format "Feed IR: %s worst drop %.2f mV (%.3f %% of %.2f V), worst instance %s at (%s, %s) um with %.2f mV" \
    $rail [expr {$drop * 1e3}] $percent $supply [lindex $worst 1] [lindex $worst 2] [lindex $worst 3] \
    [expr {[lindex $worst 0] * 1e3}]]
}

# REPORT
set failed 0
foreach result $results {
  lassign $result rail drop percent
  if {$percent > $limit} {
    puts [format "FAIL feed_ir: %s drops %.2f mV (%.3f %%), over the %.2f %% limit, with TopMetal2 straps at a %.1f um pitch" \
      $rail [expr {$drop * 1e3}] $percent $limit $pitch]
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts [format "PASS feed_ir: TopMetal2 pitch %.1f um, offset %.1f um, VDD %.3f %%, VSS %.3f %%, limit %.2f %%" \
  $pitch $offset [lindex [lindex $results 0] 2] [lindex [lindex $results 1] 2] $limit]
