# Clock arrivals and root-level edges of a global-routed database at the global-route estimate, slow corner
#
#   GRT_ODB=5_1_grt.odb openroad -no_init -no_splash -exit scripts/grt_clock_estimate.tcl
#
# For trials judged at global route (runs c8, c9): the arrival of every register and SRAM clock pin
# (clock gates left out) at ss in func, with estimate_parasitics -global_routing on the flow's layer
# RC, as GRTARR N/min/p01/p50/p99/max, and for each root net its worst input edge and its met1 plus
# met2 guides longer than 20 um. The constraints and layer RC are this checkout's.
proc fail {message} {
  puts "FAIL: $message"
  exit 1
}
if {![info exists ::env(GRT_ODB)] || ![file exists $::env(GRT_ODB)]} {
  fail "no database: set GRT_ODB"
}
set corner ss_100C_1v60
set srams $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $srams/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
read_liberty $srams/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(GRT_ODB)
set guides 0
foreach net [[ord::get_db_block] getNets] {
  incr guides [llength [$net getGuides]]
  if {$guides > 0} {
    break
  }
}
if {$guides == 0} {
  fail "the database holds no route guides"
}
read_sdc constraints/func.sdc
source flow/layer_rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
set block [ord::get_db_block]
set arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {!([$master isSequential] || [$master isBlock]) || [regexp {dlclkp} [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival > 1e6} {
      continue
    }
    lappend arrivals $arrival
  }
}
set arrivals [lsort -real $arrivals]
set n [llength $arrivals]
if {$n == 0} {
  fail "no clock pin has an arrival"
}
puts [format "GRTARR N %d min %.3f p01 %.3f p50 %.3f p99 %.3f max %.3f" $n [lindex $arrivals 0] \
        [lindex $arrivals [expr {$n / 100}]] [lindex $arrivals [expr {$n / 2}]] \
        [lindex $arrivals [expr {$n * 99 / 100}]] [lindex $arrivals end]]
set roots 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^clock_root} [[$driver getInst] getName]]} {
    continue
  }
  incr roots
  set worst 0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set low 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set span [expr {max([$box dx], [$box dy]) / 1000}]
    if {[[$guide getLayer] getName] in {met1 met2} && $span > 20} {
      incr low $span
    }
  }
  puts [format "ROOT %-28s loads %2d worst edge %.3f at %s, met1+met2 guides %d um" [$net getName] \
          [expr {[llength [$net getITerms]] - 1}] $worst $worst_pin $low]
}
if {$roots == 0} {
  fail "no root net (clock_root*)"
}
puts "PASS: estimate written"
