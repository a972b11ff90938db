proc fail {message} {
  puts "FAIL views: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "views_timing.tcl needs $name"
  }
  return $::env($name)
}

set corner [setting CHECK_CORNER]
set database [setting CHECK_ODB]
set spef [setting CHECK_SPEF]
set sdc [setting CHECK_SDC]
set output_file [setting CHECK_OUT]

# CORNER LIBRARIES
# The kit's libraries for the corner, as the flow's views were timed with.
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $cell_corners $corner]} {
  fail "no corner $corner"
}
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib]
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_[dict get $sram_corners $corner].lib
}
foreach file [concat $libraries [list $database $spef $sdc]] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}
foreach library $libraries {
  read_liberty $library
}
read_db $database
read_spef $spef

set output [open $output_file w]
proc record {args} {
  puts $::output [join $args \t]
}
proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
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
record annotation $unannotated [llength [[ord::get_db_block] getNets]]

# OUTLINE AND MACROS
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {$value / $::micron}]}
}
record die {*}[microns [$block getDieArea]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    record macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] {*}[microns [$inst getBBox]]
  }
}

# MODEL CONDITIONS
# The constraints that the model was written from: the functional SDC without its port delays, drivers and
# loads, with propagated clocks and no source latency. write_timing_model also sets the derates aside, so
# the flat timing here has none either.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach clock $clocks {
  record period $clock [get_property [get_clocks $clock] period]
}
set inputs [lmap port [all_inputs -no_clocks] {get_name $port}]
set outputs [lmap port [all_outputs] {get_name $port}]
foreach port $inputs {
  record input $port
}

# CLOCK TO OUTPUT
# The late arrival at each output from the clock's registers, with no load beyond the block's own net,
# whose capacitance is recorded for the table look-up.
foreach port $outputs {
  set net [[[sta::get_port_pin_error port $port] term] net]
  record load $port [format %.6f [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]]
}
foreach clock $clocks {
  set_output_delay 0 -clock $clock [get_ports $outputs]
  foreach port $outputs {
    foreach transition {rise fall} {
      foreach end [find_timing_paths -from [get_clocks $clock] -${transition}_to [get_ports $port] -path_delay max] {
        record output $port $transition $clock [ns [$end data_arrival_time]]
      }
    }
  }
}

# INPUT SETUP AND HOLD
# Each input is launched by a clock at its edge and is checked only against registers of that clock, so that
# the crossing exceptions, which name clocks, play no part, as in the model. A setup figure is the data delay
# less the capture clock's latency plus the register's setup time, a hold figure the latency less the data
# delay plus the hold time, each the largest over the input's endpoints. The inputs have no driver, so their
# slew is ideal, which is where the model's scalar setup and hold were taken.
foreach clock $clocks {
  set_input_delay 0 -clock $clock [get_ports $inputs]
  foreach port $inputs {
    foreach transition {rise fall} {
      set worst {}
      foreach end [find_timing_paths -${transition}_from [get_ports $port] -path_delay min_max \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$end is_output_delay]} {
          record through $port [get_full_name [$end pin]]
          continue
        }
        set target [$end target_clk]
        if {$target eq "NULL" || [get_name $target] ne $clock} continue
        set edge [dict get {^ rise v fall} [[$end target_clk_edge] transition]]
        set side [$end min_max]
        if {$side eq "max"} {
          set margin [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
        } else {
          set margin [expr {[$end target_clk_delay] - [$end data_arrival_time] + [$end margin]}]
        }
        set key [list $side $edge]
        if {![dict exists $worst $key] || $margin > [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $margin [get_full_name [$end pin]]]
        }
      }
      dict for {key value} $worst {
        lassign $key side edge
        lassign $value margin pin
        record [dict get {max setup min hold} $side] $port $transition $clock $edge [ns $margin] $pin
      }
    }
  }
}

# CLOCK INSERTION
# Every register and SRAM clock pin of the clock, rising and falling; the mean is over the flops alone,
# as the port budgets count it.
foreach clock $clocks {
  set pins [all_registers -clock $clock -clock_pins]
  foreach transition {rise fall} {
    set edge_time [expr {[[sta::find_clock $clock] time $transition] * 1e9}]
    set early {}
    set late {}
    set flops {}
    foreach pin $pins {
      set minimum [get_property $pin arrival_min_$transition]
      set maximum [get_property $pin arrival_max_$transition]
      if {![string is double -strict $minimum] || ![string is double -strict $maximum]} {
        fail "no $transition arrival of $clock at [get_full_name $pin]"
      }
      set minimum [expr {$minimum - $edge_time}]
      set maximum [expr {$maximum - $edge_time}]
      lappend early $minimum
      lappend late $maximum
      if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend flops $maximum
      }
    }
    if {![llength $flops]} {
      fail "no register on $clock"
    }
    record insertion $clock $transition [llength $pins] [llength $flops] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
      [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  }
}

record complete
close $output
