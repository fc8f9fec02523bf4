# Buffers for the far SRAM pins

# A signal pin on the far side of an SRAM is reached through the strip along the core edge and the
# channel beside the macro, but repair estimates the net as a Steiner tree straight across the
# macro. Its buffers then land on the macro and are legalized up to half a macro away (194 um in
# run r2), and the wire left behind misses the slew limit. Each far pin therefore gets a chain of
# buffers along the way it is routed: one at the pin, one at the corner of strip and channel where
# the pin is on the far edge, and one at the channel's mouth at the band. Repair then sees only
# short nets beyond the band. Port 0's pins on the side edge, up to 185 um from the band, get the
# buffer at the mouth alone.
source [file join [file dirname [info script]] macros.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::buffer_cell [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set core [$block getCoreArea]
set core_y_mid [expr {double([$core yMin] + [$core yMax]) / 2 / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

# A pin is far when it lies more than this from the macro edge that faces the band, or, on a side
# edge, more than the side limit.
set far_limit 200.0
set side_limit 60.0
# Buffers keep this clearance from the halo.
set clearance 4.0

proc chain_buffer {name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::buffer_cell $name]
  $inst setLocation [microns $x] [microns $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc chain_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc is_constant {net} {
  if {[llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *conb* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set chains 0
set buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set halo [macro_halo $inst]
  lassign [box_microns $inst] x0 y0 x1 y1
  set north [expr {($y0 + $y1) / 2 > $core_y_mid}]
  if {$north} {
    set mouth_y [expr {$y0 - $halo - $clearance}]
    set strip_y [expr {$y1 + $halo + $clearance}]
  } else {
    set mouth_y [expr {$y1 + $halo + $clearance}]
    set strip_y [expr {$y0 - $halo - $clearance}]
  }

  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [is_constant $net]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[string match clk* $pin]} {
      continue
    }
    lassign [$iterm getAvgXY] found px py
    if {!$found} {
      continue
    }
    set px [expr {double($px) / $dbu}]
    set py [expr {double($py) / $dbu}]
    set depth [expr {$north ? $py - $y0 : $y1 - $py}]
    set side_edge [expr {$px - $x0 < 1.0 || $x1 - $px < 1.0}]
    if {$depth <= ($side_edge ? $side_limit : $far_limit)} {
      continue
    }

    # way to the band
    # The channel on the pin's side, or the other one where the macro stands at the core edge.
    # A pin on a side edge that is not deep gets only the buffer at the mouth of its channel.
    set west_x [expr {max($x0 - $halo - $clearance, $core_x0 + $clearance)}]
    set east_x [expr {min($x1 + $halo + $clearance, $core_x1 - 2 * $clearance)}]
    set west_open [expr {$x0 - $halo - $clearance > $core_x0 + $clearance}]
    set east_open [expr {$x1 + $halo + $clearance < $core_x1 - 2 * $clearance}]
    if {$px - $x0 < 1.0 || $x1 - $px < 1.0} {
      set channel_x [expr {$px - $x0 < 1.0 ? $west_x : $east_x}]
      set points [list [list $channel_x $mouth_y]]
      if {$depth > $far_limit} {
        set points [linsert $points 0 [list $channel_x $py]]
      }
    } else {
      if {($px - $x0 < $x1 - $px && $west_open) || !$east_open} {
        set channel_x $west_x
      } else {
        set channel_x $east_x
      }
      set points [list [list $px $strip_y] [list $channel_x $strip_y] [list $channel_x $mouth_y]]
    }

    # chain from the pin outwards
    # Nets and buffers need names of their own: a Verilog netlist can't hold a wire and a cell of
    # one name, and the extracted SPEF mixes them up (run r3).
    set base [string map {/ _ [ _ ] _} "far_[$inst getName]_$pin"]
    set input [$iterm isInputSignal]
    $iterm disconnect
    set link [chain_net ${base}_net_pin]
    $iterm connect $link
    set index 0
    foreach point $points {
      set buffer [chain_buffer ${base}_$index {*}$point]
      if {$input} {
        [$buffer findITerm X] connect $link
        set link [expr {$index == [llength $points] - 1 ? $net : [chain_net ${base}_net_$index]}]
        [$buffer findITerm A] connect $link
      } else {
        [$buffer findITerm A] connect $link
        set link [expr {$index == [llength $points] - 1 ? $net : [chain_net ${base}_net_$index]}]
        [$buffer findITerm X] connect $link
      }
      incr index
      incr buffers
    }
    incr chains
  }
}
puts "Far SRAM pins: $chains chains, $buffers buffers"
global_connect
