set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set step $::env(HANDOFF_STEP)
set signoff_sdc constraints/ouse_acq_$mode.sdc
set handoff_sdc $::env(HANDOFF_DIR)/ouse_acq_${mode}_$corner.sdc
set figures $::env(HANDOFF_WORK)/sdc_${mode}_$corner.signoff
set spef $::env(RESULTS_DIR)/views/ouse_acq_$corner.spef

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $spef

# The clocks are asynchronous and their crossings bounded by set_max_delay, so the note that they have no
# common period, given again on every path search, is left out.
suppress_message STA 1010

# Worst setup and hold slack, and the worst slack from each data input and to each output, in ns.
# Recovery, removal and clock gating checks are on, as in the sign-off.
proc slacks {} {
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  set found {}
  foreach side {max min} {
    dict set found "$side worst" [format %.6f [worst_slack -$side]]
  }
  foreach {direction ports} [list from [all_inputs -no_clocks] to [all_outputs]] {
    foreach port $ports {
      set name [get_full_name $port]
      foreach side {max min} {
        set worst none
        foreach end [find_timing_paths -$direction $port -path_delay $side -group_path_count 1] {
          set slack [sta::time_sta_ui [$end slack]]
          if {$worst eq "none" || $slack < $worst} {
            set worst $slack
          }
        }
        if {$worst ne "none"} {
          set worst [format %.6f $worst]
        }
        dict set found "$side $direction $name" $worst
      }
    }
  }
  return $found
}

if {$step eq "write"} {
  # SIGN-OFF CONSTRAINTS
  # Read as the sign-off reads them. The tree is marked as built, so that the port budgets take their
  # reference registers, and the parasitics are read again afterwards, because the timer keeps each net's
  # reduced model from the arrival queries inside the SDC.
  set ::clock_tree_built 1
  source $signoff_sdc
  set_propagated_clock [all_clocks]
  read_spef $spef

  set output [open $figures w]
  dict for {item slack} [slacks] {
    puts $output "$item\t$slack"
  }
  close $output

  # HAND-OFF SDC
  # The sign-off SDC line by line, with the port delays that count from a reference register's clock pin
  # turned into delays from the clock port. An input delay takes the reference pin's arrival on its own
  # side (late for -max, early for -min), and an output delay gives it up on the same side, which is how
  # the timer applies a reference pin. Tcl variables are replaced by their values, so that the file is
  # plain SDC.
  set input [open $signoff_sdc]
  set lines [split [string trimright [read $input] "\n"] "\n"]
  close $input
  set text [list \
    "# Hand-off constraints of ouse_acq, mode $mode, $corner corner, for the layout of flow variant [file tail $::env(RESULTS_DIR)]." \
    "# Written by flow/handoff_sdc.tcl from $signoff_sdc, with the port delays resolved at this corner."]
  foreach line $lines {
    if {[regexp {^\s*source\s+(\S+)} $line -> file]} {
      if {$file ne "/opt/signoff/sdc.tcl"} {
        error "Hand-off SDC: $signoff_sdc sources $file, which the hand-off can't carry"
      }
      lappend text "# The clock tree is built, so the clocks are propagated, and the port delays below include its latency."
      lappend text "set_propagated_clock \[all_clocks\]"
    } elseif {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
      set pins [array names ::clock_arrival::chosen $clock,*]
      if {[llength $pins] != 1} {
        error "Hand-off SDC: expected one reference register for $clock, found [llength $pins]"
      }
      set pin $::clock_arrival::chosen([lindex $pins 0])
      set vertex [lindex [$pin vertices] 0]
      foreach side {min max} {
        set arrival($variable,$side) ""
        dict for {key time} [::clock_arrival::edges $vertex rise $side] {
          if {[lindex $key 0] eq $clock} {
            set arrival($variable,$side) [sta::time_sta_ui $time]
          }
        }
        if {$arrival($variable,$side) eq ""} {
          error "Hand-off SDC: no $side arrival of $clock at [get_full_name $pin]"
        }
      }
      set clock_of($variable) $clock
      lappend text [format "# %s: mean clock arrival at the registers %.4f ns. The port budgets count from the register nearest" \
        $clock [mean_clock_arrival $clock]]
      lappend text [format "# the mean, %s, reached at %.4f ns early and %.4f ns late," \
        [get_full_name $pin] $arrival($variable,min) $arrival($variable,max)]
      lappend text "# so these times are added to the input delays and taken off the output delays of $clock."
    } elseif {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $line -> indent command variable rest]} {
      if {![info exists clock_of($variable)]} {
        error "Hand-off SDC: \$$variable is not a clock arrival: $line"
      }
      if {![regexp {^(.*)-(max|min)\s+([-0-9.eE+]+)\s+(.*)$} $rest -> before side delay after]} {
        error "Hand-off SDC: no -max or -min with a number in: $line"
      }
      if {[string match "*-clock_fall*" $rest] || [string match "*-reference_pin*" $rest]} {
        error "Hand-off SDC: unexpected option in: $line"
      }
      set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
      set value [expr {$delay + $sign * $arrival($variable,$side)}]
      lappend text [format "%s%s -clock %s %s-%s %.4f %s" $indent $command $clock_of($variable) $before $side $value $after]
    } elseif {[regexp {^\s*set\s+(\w+)\s+(\[get_property\s.*\]|[-0-9.eE+]+)\s*$} $line -> variable expression]} {
      set resolved($variable) [uplevel #0 [list subst $expression]]
    } elseif {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built} $line]} {
      error "Hand-off SDC: can't resolve: $line"
    } else {
      foreach {variable number} [array get resolved] {
        regsub -all "\\\$$variable\\M" $line $number line
      }
      if {[regexp {^\s*[^#\s].*(\$|\mset\s)} $line]} {
        error "Hand-off SDC: can't resolve: $line"
      }
      lappend text $line
    }
  }
  set output [open $handoff_sdc w]
  puts $output [join $text "\n"]
  close $output
} elseif {$step eq "check"} {
  # COMPARISON
  # The hand-off SDC alone, read as an integrator would, must give the sign-off SDC's slacks within 1 ps.
  set input [open $handoff_sdc]
  set text [read $input]
  close $input
  if {[regexp -line {^\s*source\s.*$|^.*(/opt/signoff|at_mean_arrival|-reference_pin).*$} $text found]} {
    error "Hand-off SDC: $handoff_sdc still depends on the sign-off's file: $found"
  }
  if {[regexp -line {^\s*set\s.*$|^\s*[^#\s].*\$.*$} $text found]} {
    error "Hand-off SDC: $handoff_sdc is not plain SDC: $found"
  }
  read_sdc $handoff_sdc
  set handoff [slacks]

  set input [open $figures]
  set signoff {}
  foreach line [split [string trimright [read $input] "\n"] "\n"] {
    lassign [split $line "\t"] item slack
    dict set signoff $item $slack
  }
  close $input
  if {[lsort [dict keys $signoff]] ne [lsort [dict keys $handoff]]} {
    error "Hand-off SDC: the sign-off and hand-off sessions list different ports"
  }

  set report [open $::env(HANDOFF_WORK)/sdc_${mode}_$corner.txt w]
  puts $report [format "%-34s %12s %12s %10s" "$mode $corner" "sign-off ns" "hand-off ns" "diff ps"]
  set largest 0.0
  set failed {}
  dict for {item reference} $signoff {
    set slack [dict get $handoff $item]
    if {$reference eq "none" || $slack eq "none"} {
      set difference [expr {$reference eq $slack ? "-" : "missing"}]
    } else {
      set difference [format %.3f [expr {($slack - $reference) * 1000}]]
      set largest [expr {max($largest, abs($difference))}]
    }
    if {$difference eq "missing" || ($difference ne "-" && abs($difference) > 1.0)} {
      lappend failed $item
    }
    puts $report [format "%-34s %12s %12s %10s" $item $reference $slack $difference]
  }
  set verdict [expr {[llength $failed] ? "FAIL" : "PASS"}]
  set summary [format "%s hand-off SDC %s %s: setup %s / %s, hold %s / %s ns (sign-off / hand-off), %d items, largest difference %.3f ps" \
    $verdict $mode $corner [dict get $signoff "max worst"] [dict get $handoff "max worst"] \
    [dict get $signoff "min worst"] [dict get $handoff "min worst"] [dict size $signoff] $largest]
  puts $report $summary
  close $report
  puts $summary
  if {[llength $failed]} {
    puts "Over 1 ps or missing: [join $failed {, }]"
    exit 1
  }
} else {
  error "Hand-off SDC: HANDOFF_STEP is write or check, not $step"
}
