# Clock insertion delay, skew and clock-path slew of a database with a built tree, per corner and mode
#
#   CLOCK_ODB=DB.odb [SPEF_DIR=DIR] openroad -no_init -no_splash -exit scripts/clock_report.tcl
#
# Without CLOCK_CORNER and CLOCK_MODE the script runs itself once for each corner and mode, in a
# session of its own, because a generated clock's latency mixes the corners of one session.

set max_insertion 3.5
set max_skew 0.6
set corners {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast}
set modes [expr {[info exists ::env(CLOCK_MODES)] ? $::env(CLOCK_MODES)
                 : "func constraints/func.sdc shift constraints/shift.sdc"}]
set clocks {clk ctrl_clk}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

if {![info exists ::env(CLOCK_ODB)] || ![file exists $::env(CLOCK_ODB)]} {
  fail "no database: set CLOCK_ODB"
}

# one session per corner and mode
if {![info exists ::env(CLOCK_CORNER)]} {
  set failed 0
  foreach {corner role} $corners {
    foreach {mode sdc} $modes {
      set ::env(CLOCK_CORNER) $corner
      set ::env(CLOCK_MODE) $mode
      set ::env(CLOCK_SDC) $sdc
      catch {exec openroad -no_init -no_splash -threads 4 -exit [info script] 2>@1} output
      set verdict ""
      foreach line [split $output "\n"] {
        if {[regexp {^(FIGURE|NOTE|SKIP|FAIL|PASS)} $line]} {
          puts $line
        }
        if {[regexp {^(PASS|FAIL)} $line]} {
          set verdict $line
        }
      }
      if {![string match PASS* $verdict]} {
        if {$verdict eq ""} {
          puts [join [lrange [split $output "\n"] end-10 end] "\n"]
          puts "FAIL: $mode $corner: the session gave no verdict"
        }
        incr failed
      }
    }
  }
  if {$failed > 0} {
    puts "FAIL: clock report, $failed of [expr {[llength $corners] / 2 * [llength $modes] / 2}] sessions failed"
    exit 1
  }
  puts "PASS: clock report, insertion and skew within $max_insertion ns and $max_skew ns everywhere"
  exit 0
}

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set sdc $::env(CLOCK_SDC)
set role [dict get $corners $corner]
set where "$mode $corner"

# libraries and design
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set srams $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
foreach library [list $cells $srams/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib \
                   $srams/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $sdc] {
  if {![file exists $library]} {
    fail "$where: missing $library"
  }
}
read_liberty $cells
read_liberty $srams/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
read_liberty $srams/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(CLOCK_ODB)

# parasitics
if {[info exists ::env(SPEF_DIR)]} {
  set spef ""
  foreach name [list $corner $role] {
    if {[file exists $::env(SPEF_DIR)/$name.spef]} {
      set spef $::env(SPEF_DIR)/$name.spef
      break
    }
  }
  if {$spef eq ""} {
    fail "$where: no $corner.spef or $role.spef in $::env(SPEF_DIR)"
  }
  read_spef $spef
} else {
  set flow [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  source $flow/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  puts "NOTE $where: no SPEF_DIR, parasitics estimated from placement"
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# With a SPEF read, a pin's arrival property crashed OpenSTA until timing had been updated once.
report_worst_slack -max

# clock networks
# Each network is walked from its port through buffers, inverters, clock gates and muxes. A sink is
# a register's clock pin or an SRAM clock pin. The buffers and inverters on the way give its depth.
set block [ord::get_db_block]

proc is_repeater {master} {
  return [regexp {__(clk)?(buf|inv|dlybuf|dlygate)} [$master getName]]
}

proc is_clock_gate {master} {
  return [regexp {__s?dlclkp} [$master getName]]
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] && ![is_clock_gate $master]
                && [regexp {^(CLK|CLK_N|GATE|GATE_N)$} [[$iterm getMTerm] getName]]}]
}

set failures {}
set reached {}
foreach clock $clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "$where: no clock port $clock"
  }
  set sinks {}
  set tree_pins {}
  set visited {}
  set front [list [list [$port getNet] 0]]
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item net depth
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        lappend tree_pins $pin_name
        if {[$master isBlock] || [is_register_clock $iterm]} {
          dict set sinks $pin_name $depth
          dict set reached [$inst getName] 1
          continue
        }
        if {[dict exists $visited [$inst getName]] || [$master isSequential] && ![is_clock_gate $master]} {
          continue
        }
        dict set visited [$inst getName] 1
        set step [expr {[is_repeater $master] ? 1 : 0}]
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend tree_pins "[$inst getName]/[[$output getMTerm] getName]"
            lappend next [list [$output getNet] [expr {$depth + $step}]]
          }
        }
      }
    }
    set front $next
  }
  if {[dict size $sinks] == 0} {
    fail "$where: $clock reaches no register or SRAM clock pin"
  }

  # A sink with no buffer between it and the port means the tree has not been built.
  set unbuffered 0
  dict for {pin depth} $sinks {
    if {$depth == 0} {
      incr unbuffered
    }
  }
  if {$unbuffered > 0} {
    fail "$where: no clock tree on $clock, $unbuffered of [dict size $sinks] clock pins have no buffer from the port"
  }

  # insertion and skew
  set latest -1e30
  set earliest 1e30
  set macros 0
  foreach pin [dict keys $sinks] {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "$where: no arrival at $pin"
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $pin
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin $pin
    }
    if {[regexp {/clk[01]$} $pin]} {
      incr macros
    }
  }
  set skew [expr {$latest - $earliest}]
  set key ${clock}_${mode}_${corner}
  puts [format "FIGURE clock_insertion_%s_ns %.3f" $key $latest]
  puts [format "FIGURE clock_skew_%s_ns %.3f" $key $skew]
  puts [format "NOTE %s: %s %d sinks (%d SRAM clock pins), latest %s, earliest %s" \
          $where $clock [dict size $sinks] $macros $latest_pin $earliest_pin]
  if {$latest > $max_insertion} {
    lappend failures [format "%s insertion %.3f ns over %.1f ns" $clock $latest $max_insertion]
  }
  if {$skew > $max_skew} {
    lappend failures [format "%s skew %.3f ns over %.1f ns" $clock $skew $max_skew]
  }
  dict set networks $clock [lsort -unique $tree_pins]
}

# Every register must lie on one of the networks.
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![is_clock_gate $master]} {
    incr registers
  }
}
set macros [llength [lsearch -all -regexp [dict keys $reached] {u_macro$}]]
if {[dict size $reached] - $macros != $registers} {
  fail "$where: [expr {$registers - [dict size $reached] + $macros}] of $registers registers lie on no clock network"
}

# clock-path slew
# Only a limit that the SDC itself sets on clock paths is measured here.
set slew_limit ""
set sdc_file [open $sdc]
foreach line [split [read $sdc_file] "\n"] {
  if {[regexp {^\s*set_max_transition\s} $line] && [regexp {\s-clock_path\s} $line]
      && [regexp {\s([0-9]*\.?[0-9]+)(\s|$)} $line -> value]} {
    if {$slew_limit eq "" || $value < $slew_limit} {
      set slew_limit $value
    }
  }
}
close $sdc_file
if {$slew_limit eq ""} {
  puts "SKIP $where: clock-path slew not measured, $sdc sets no set_max_transition -clock_path"
} else {
  foreach clock $clocks {
    set worst 0
    foreach pin [dict get $networks $clock] {
      set slew [get_property [get_pins $pin] slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin
      }
    }
    puts [format "FIGURE clock_slew_%s_%s_%s_ns %.3f" $clock $mode $corner $worst]
    if {$worst > $slew_limit} {
      lappend failures [format "%s slew %.3f ns at %s over the SDC's %s ns" $clock $worst $worst_pin $slew_limit]
    }
  }
}

if {[llength $failures] > 0} {
  fail "$where: [join $failures {, }]"
}
puts "PASS: $where"
