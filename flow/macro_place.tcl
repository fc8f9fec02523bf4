# SRAM rows, halos and channel blockages

source [file join [file dirname [info script]] macros.tcl]

proc place_sram {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [microns $x] [microns $y]
  $inst setPlacementStatus FIRM
  puts [format "Macro %-24s %-3s at (%.3f, %.3f)" [$inst getName] $orient {*}[lrange [box_microns $inst] 0 1]]
}

proc soft_blockage {x0 y0 x1 y1} {
  if {$x1 - $x0 < 1.0 || $y1 - $y0 < 1.0} {
    return
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
  $blockage setSoft
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

lassign $::env(MACRO_PLACE_HALO) halo
set channel $::env(MACRO_CHANNEL)
set strip $::env(MACRO_STRIP)

# SRAM top edges sit on a multiple of the 6.9 um routing cell. Each row has pins on its top edge
# (dout1 in the north, port 0 in the mirrored south). With the edge 0.8 um into a routing cell, the
# router counts that whole cell as macro and finds no track out of it: 21 such pins overflowed.
set edge_pitch 6.9
set edge_offset 0.0

# north row
# Port 0 (its pins on the macro's bottom edge and the lower part of its west edge) faces the band
# as drawn, so the north row stays R0. Free width is shared so that each end gets half a channel.
set north {}
set north_width 0.0
foreach index {0 1 2 3 4} {
  set inst [find_macro u_row_sram_$index]
  lappend north $inst
  set north_width [expr {$north_width + [lindex [macro_size $inst] 0]}]
}
set north_channel [expr {($core_width - $north_width) / [llength $north]}]
if {$north_channel < $channel} {
  utl::error FLW 911 [format "North row channels of %.1f um are under %.1f um" $north_channel $channel]
}

set north_top [expr {floor(($core_y1 - $strip - $edge_offset) / $edge_pitch) * $edge_pitch + $edge_offset}]
set x [expr {$core_x0 + $north_channel / 2}]
foreach inst $north {
  lassign [macro_size $inst] width height
  set x_site [expr {$core_x0 + floor(($x - $core_x0) / $site_width) * $site_width}]
  place_sram $inst $x_site [expr {$north_top - $height}] R0
  set x [expr {$x + $width + $north_channel}]
}

# south row
# Mirrored about the x axis, port 0 faces the band and the pins keep their x offsets. The pin gap
# stays centred, and the width beyond the minimum channel and halo is split between the channel and
# the end strip on each side.
set west [list [find_macro u_hist_sram_0] [find_macro u_surv_sram]]
set east [list [find_macro u_row_sram_5] [find_macro u_hist_sram_1]]
set side_width 0.0
foreach inst $west {
  set side_width [expr {$side_width + [lindex [macro_size $inst] 0]}]
}
set pin_gap $::env(SOUTH_PIN_GAP)
# One site of allowance in the channel and the end strip absorbs the snapping to sites.
set spare [expr {($core_width - $pin_gap) / 2 - $side_width - $channel - $halo - 2 * $site_width}]
if {$spare < 0} {
  set pin_gap [expr {$pin_gap + 2 * $spare}]
  set spare 0.0
  utl::warn FLW 912 [format "South pin gap narrowed to %.1f um" $pin_gap]
}
set south_channel [expr {$channel + $site_width + $spare / 2}]

set south_height 0.0
foreach inst [concat $west $east] {
  set south_height [expr {max($south_height, [lindex [macro_size $inst] 1])}]
}
set south_top [expr {ceil(($core_y0 + $strip + $south_height - $edge_offset) / $edge_pitch) * $edge_pitch + $edge_offset}]

set centre [expr {($core_x0 + $core_x1) / 2}]
set x [expr {$centre - $pin_gap / 2}]
foreach inst [lreverse $west] {
  lassign [macro_size $inst] width height
  set x [expr {$x - $width}]
  set x_site [expr {$core_x0 + ceil(($x - $core_x0) / $site_width) * $site_width}]
  place_sram $inst $x_site [expr {$south_top - $height}] MX
  set x [expr {$x - $south_channel}]
}
set x [expr {$centre + $pin_gap / 2}]
foreach inst $east {
  lassign [macro_size $inst] width height
  set x_site [expr {$core_x0 + ceil(($x - $core_x0) / $site_width) * $site_width}]
  place_sram $inst $x_site [expr {$south_top - $height}] MX
  set x [expr {$x + $width + $south_channel}]
}

# halos
foreach inst [concat $north $west $east] {
  odb::dbBox_create $inst [microns $halo] [microns $halo] [microns $halo] [microns $halo]
}

# soft blockages
# Channels and far strips are kept free of logic in global placement, so that routing to the far
# ports fills them. Buffers and legalization may still use them. The south pin gap stays open.
set north_bottom [lindex [box_microns [lindex $north 0]] 1]
set rows [list \
  [list $north $north_bottom $core_y1] \
  [list $west $core_y0 $south_top] \
  [list $east $core_y0 $south_top]]
foreach row $rows {
  lassign $row macros channel_y0 channel_y1
  set previous_x1 $core_x0
  if {$macros eq $east} {
    set previous_x1 {}
  }
  foreach inst $macros {
    lassign [box_microns $inst] x0 y0 x1 y1
    if {$previous_x1 ne {}} {
      soft_blockage $previous_x1 $channel_y0 [expr {$x0 - $halo}] $channel_y1
    }
    if {$channel_y1 == $core_y1} {
      soft_blockage [expr {$x0 - $halo}] [expr {$y1 + $halo}] [expr {$x1 + $halo}] $core_y1
    } else {
      soft_blockage [expr {$x0 - $halo}] $core_y0 [expr {$x1 + $halo}] [expr {$y0 - $halo}]
    }
    set previous_x1 [expr {$x1 + $halo}]
  }
  if {$macros ne $west} {
    soft_blockage $previous_x1 $channel_y0 $core_x1 $channel_y1
  }
}
