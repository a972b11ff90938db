proc fail {message} {
  puts "FAIL sram_clocks_bad: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting CHECK_ODB ""]
set copy [setting CHECK_BAD_ODB ""]
set threads [setting CHECK_THREADS 4]
set timeout [setting CHECK_TIMEOUT 3600]
set check [file join [file dirname [file normalize [info script]]] sram_clocks.tcl]
foreach file [list $database $check] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}
if {$copy eq "" || [file normalize $copy] eq [file normalize $database]} {
  fail "CHECK_BAD_ODB must name a copy apart from $database"
}

# FAULT
# The first correlation SRAM is hung on the transform's gated clock, three buffers above the leaf that
# clocks its first capture flop. That is the tap the source rule forbids: an early point of the gated
# branch, with a lead near the window.
read_db $database
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    lappend srams [list [$inst getName] $inst]
  }
}
if {![llength $srams]} {
  fail "no correlation SRAM in $database"
}
lassign [lindex [lsort -index 0 $srams] 0] name sram

set flop ""
foreach iterm [$sram getITerms] {
  if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
  foreach load [[$iterm getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm CLK] ne "NULL"} {
      set flop [$load getInst]
    }
  }
}
if {$flop eq ""} {
  fail "no capture flop of $name in $database"
}

# Up the capture flop's tree through buffers, at most three levels, stopping below the gate
set net [[$flop findITerm CLK] getNet]
for {set level 0} {$level < 3} {incr level} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
  set net [[$driver findITerm A] getNet]
}
set gate ""
set above $net
while {$gate eq ""} {
  set driver ""
  foreach iterm [$above getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [llength [$above getBTerms]]} break
  if {[string match sg13g2_*lgcp_* [[$driver getMaster] getName]]} {
    set gate [$driver getName]
  } else {
    set above [[$driver findITerm A] getNet]
  }
}
if {$gate ne "u_gate_fft.u_cell"} {
  fail "the capture flop [$flop getName] of $name is not below the transform's gate (found '$gate')"
}

set clock_pin [$sram findITerm A_CLK]
set original [[$clock_pin getNet] getName]
$clock_pin disconnect
$clock_pin connect $net
file mkdir [file dirname $copy]
write_db $copy
puts "SRAM clocks bad: $name moved from $original to [$net getName] (below $gate), written to $copy"

# CHECK
set ::env(CHECK_ODB) $copy
set status [catch {exec timeout $timeout openroad -no_splash -exit -threads $threads $check 2>@1} output]
puts $output
if {!$status} {
  fail "sram_clocks passed on $copy"
}
set expected "FAIL sram_clocks: $name: clock source gate $gate"
if {[string first $expected $output] < 0} {
  fail "sram_clocks failed on $copy, but not on the clock source of $name"
}
puts "PASS sram_clocks_bad: sram_clocks failed on $copy, with $name on [$net getName] below $gate"
