proc fail {message} {
  puts "FAIL sram_clocks: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting CHECK_ODB ""]
set parasitics [setting CHECK_PARASITICS estimate]
set sdc [setting CHECK_SDC constraints/ouse_acq_func.sdc]
set lead_min [setting CHECK_LEAD_MIN_NS 0.4]
set lead_max [setting CHECK_LEAD_MAX_NS 0.6]
set core_port [setting CHECK_CORE_CLOCK clk_core]
set spec_gate [setting CHECK_SPEC_GATE u_gate_spec.u_cell]
set flow_scripts [file normalize [file join [file dirname [info script]] .. flow]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# EXPECTED SOURCES
# The correlation SRAMs are written while the transform's gate is closed, so they hang on the ungated core
# clock. The spectrum banks hang on their own gated clock.
set expected [dict create \
  RM_IHPSG13_1P_256x32_c2_bm_bist [list port $core_port] \
  RM_IHPSG13_1P_64x64_c2_bm_bist [list gate $spec_gate]]

# LIBRARIES
# The fast corner is loaded beside the slow one only because the flow's placement estimates are set for
# both. Every figure below is the slow corner's.
set libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]]
foreach sram [dict keys $expected] {
  dict lappend libraries slow $sram_views/${sram}_slow_1p08V_125C.lib
  dict lappend libraries fast $sram_views/${sram}_fast_1p32V_m55C.lib
}
foreach file [concat {*}[dict values $libraries] [list $database $sdc $flow_scripts/clock_arrivals.tcl]] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}
if {$parasitics ne "estimate" && ![file isfile $parasitics]} {
  fail "no SPEF file $parasitics"
}

define_corners slow fast
dict for {corner files} $libraries {
  foreach library $files {
    read_liberty -corner $corner $library
  }
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# PARASITICS
# Placement estimates are the tree stage's: flow/parasitics.tcl, with clock wires on Metal4 as
# flow/post_cts.tcl sets them. A routed layout is judged with its extracted slow SPEF.
if {$parasitics eq "estimate"} {
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $platform
  }
  if {![info exists ::env(TECH_LEF)]} {
    set ::env(TECH_LEF) $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  }
  source $flow_scripts/parasitics.tcl
  foreach corner {slow fast} {
    set_wire_rc -corner $corner -clock -layer Metal4
  }
  estimate_parasitics -placement
} else {
  read_spef -corner slow $parasitics

  # Drivers whose output joins no net (the tree's dummy loads, unread SRAM outputs, spare cells) need no
  # parasitics, so only drivers on a net are counted.
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    fail "unparsed parasitic annotation report: $annotation"
  }
  set unannotated 0
  foreach line [lrange [split [string trim $annotation] "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    set port [get_ports -quiet $name]
    if {$pin ne ""} {
      set on_net [expr {[get_nets -quiet -of_objects $pin] ni {{} NULL}}]
    } elseif {$port ne ""} {
      set term [[sta::get_port_pin $port] term]
      set on_net [expr {$term ne "NULL" && [$term net] ne "NULL"}]
    } else {
      fail "unparsed line '$line' in the parasitic annotation report"
    }
    incr unannotated $on_net
  }
  set nets [llength [[ord::get_db_block] getNets]]
  puts "SRAM clocks: $unannotated drivers on a net without parasitics, $nets nets"
  # A few constant and unrouted nets have no parasitics; more than 2% means the SPEF was not read.
  if {$unannotated > 0.02 * $nets} {
    fail "$unannotated of $nets nets have no parasitics in $parasitics"
  }
}
source $flow_scripts/clock_arrivals.tcl

# The late rising arrival at the slow corner, with the constraints' derates.
proc slow_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set arrivals [clock_arrivals $pin]
  if {[dict size $arrivals] != 1} {
    return ""
  }
  set corners [lindex [dict values $arrivals] 0]
  if {![dict exists $corners slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $corners slow]]
}

proc is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  expr {$cell ne "" && $cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}
}

proc is_clock_gate {inst} {
  string match sg13g2_*lgcp_* [[$inst getMaster] getName]
}

# CLOCK SOURCE
# From the clock pin back through buffers and inverters to the first cell that is neither, or to a port.
proc clock_source {iterm} {
  set net [$iterm getNet]
  set path {}
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName] $path]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list undriven [$net getName] $path]
    }
    set inst [$driver getInst]
    lappend path [$inst getName]
    if {[is_clock_gate $inst]} {
      return [list gate [$inst getName] $path]
    }
    if {![is_buffer $inst]} {
      return [list cell "[$inst getName]/[[$driver getMTerm] getName]" $path]
    }
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set net [$input getNet]
      }
    }
  }
  return [list unconnected "" $path]
}

# CAPTURE FLOPS
# The flops whose D is on a net of A_DOUT, through buffers and inverters. Any other load of the read data
# is reported, since the read budget assumes A_DOUT goes straight into a flop.
proc capture_flops {sram others_name} {
  upvar $others_name others
  set flops {}
  set nets {}
  foreach iterm [$sram getITerms] {
    if {[string match {A_DOUT*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[is_buffer $inst]} {
          set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
          if {$output ne "" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        } elseif {[[$load getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
          lappend flops [$inst getName]
        } else {
          lappend others "[$inst getName]/[[$load getMTerm] getName]"
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $flops]
}

# EACH SRAM
set block [ord::get_db_block]
set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach master [dict keys $expected] {
  if {![llength [lmap sram $srams {expr {[[$sram getMaster] getName] eq $master ? $sram : [continue]}}]]} {
    fail "no $master in $database"
  }
}
puts "SRAM clocks: [file tail $database], slow corner, [file tail $sdc], parasitics $parasitics, lead window $lead_min to $lead_max ns"
puts [format "%-42s %-24s %8s %6s %8s %8s %8s" sram source A_CLK flops "lead min" "lead max" result]
set failures {}
foreach sram [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
  set name [$sram getName]
  set master [[$sram getMaster] getName]
  if {![dict exists $expected $master]} {
    lappend failures "$name: no expected clock source for $master"
    continue
  }
  set clock_pin [$sram findITerm A_CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    lappend failures "$name: A_CLK is not connected"
    continue
  }

  # Source
  lassign [clock_source $clock_pin] kind source path
  set problems {}
  if {[list $kind $source] ne [dict get $expected $master]} {
    lappend problems "clock source $kind $source, expected [dict get $expected $master]"
  }
  set levels [expr {[llength $path] - ($kind eq "gate")}]

  # Leads
  set sram_arrival [slow_arrival "$name/A_CLK"]
  set others {}
  set flops [capture_flops $sram others]
  if {[llength $others]} {
    lappend problems "read data reaches [llength $others] pins other than a flop's D, such as [lindex $others 0]"
  }
  set leads {}
  foreach flop $flops {
    set arrival [slow_arrival "$flop/CLK"]
    if {$arrival eq ""} {
      lappend problems "no single slow clock arrival at $flop/CLK"
      continue
    }
    if {$sram_arrival ne ""} {
      lappend leads [expr {$arrival - $sram_arrival}]
    }
  }
  if {$sram_arrival eq ""} {
    lappend problems "no single slow clock arrival at A_CLK"
  }
  if {![llength $flops]} {
    lappend problems "no flop captures A_DOUT"
  }
  if {[llength $leads]} {
    set lead_low [tcl::mathfunc::min {*}$leads]
    set lead_high [tcl::mathfunc::max {*}$leads]
    if {$lead_low < $lead_min || $lead_high > $lead_max} {
      lappend problems [format "lead %.3f to %.3f ns, outside %.2f to %.2f ns" $lead_low $lead_high $lead_min $lead_max]
    }
    set figures [format "%8.3f %6d %8.3f %8.3f" $sram_arrival [llength $flops] $lead_low $lead_high]
  } else {
    set figures [format "%8s %6d %8s %8s" - [llength $flops] - -]
  }
  puts [format "%-42s %-24s %s %8s" $name "$kind $source" $figures [expr {[llength $problems] ? "fail" : "pass"}]]
  puts "  $levels buffers and inverters: A_CLK <- [join $path { <- }]"
  foreach problem $problems {
    lappend failures "$name: $problem"
  }
}

# VERDICT
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL sram_clocks: $failure"
  }
  exit 1
}
puts "PASS sram_clocks: [llength $srams] SRAMs on their expected clock sources, every lead within $lead_min to $lead_max ns"
