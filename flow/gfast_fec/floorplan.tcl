# gfast_fec floorplan: outline, macro rows, codeword RAMs and pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Instances of one macro, in name order, so line 0 and lane 0 come first
proc macro_instances {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

# Outline, fixed at RTL freeze. The starting utilization of this netlist is
# reported against it.
set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set mx $core_margin_x
set my $core_margin_y
set core_width $fixed_core_width
set core_height $fixed_core_height
set die_width [expr {$core_width + 2.0 * $mx}]
set die_height [expr {$core_height + 2.0 * $my}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $mx $my [expr {$mx + $core_width}] [expr {$my + $core_height}]]

# Tracks on the cells' grid, 0.48 across and 0.42 up, from the die origin. The
# core margins are multiples of these, so the Metal5 tracks also count from the
# core origin as the reservation needs. The platform's own Metal5 pitch (0.48)
# would miss the reserved tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# Macro rows
set deinterleave [macro_instances $macro_deinterleave]
set codeword [macro_instances $macro_codeword]
set reorder [macro_instances $macro_reorder]

set deinterleave_width [microns [[[lindex $deinterleave 0] getMaster] getWidth]]
set deinterleave_height [microns [[[lindex $deinterleave 0] getMaster] getHeight]]
set reorder_width [microns [[[lindex $reorder 0] getMaster] getWidth]]
set reorder_height [microns [[[lindex $reorder 0] getMaster] getHeight]]
set codeword_width [microns [[[lindex $codeword 0] getMaster] getWidth]]
set codeword_height [microns [[[lindex $codeword 0] getMaster] getHeight]]

proc place_at {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [expr {round(($::core_margin_x + $x) * $::dbu)}] [expr {round(($::core_margin_y + $y) * $::dbu)}]
  $inst setPlacementStatus FIRM
}

# Macro bottoms sit on the 1.68 um period of the reserved Metal5 tracks, so the
# macro grid's straps fall between reserved tracks. The north row's top edge
# therefore lies up to 1.68 um below the core's top.
set y_grid $metal5_reserved_pitch
set second_x [snap_up [expr {$deinterleave_width + $macro_spacing}] $site_width]
set reorder_x [snap_down [expr {$core_width - $reorder_width}] $site_width]
set north_deinterleave_y [snap_down [expr {$core_height - $deinterleave_height}] $y_grid]
set north_reorder_y [snap_down [expr {$core_height - $reorder_height}] $y_grid]

# Pins along the bottom edge face the core's middle: R0 in the north row, MX in the south.
place_at [lindex $deinterleave 0] 0 $north_deinterleave_y R0
place_at [lindex $deinterleave 1] $second_x $north_deinterleave_y R0
place_at [lindex $reorder 0] $reorder_x $north_reorder_y R0
place_at [lindex $deinterleave 2] 0 0 MX
place_at [lindex $deinterleave 3] $second_x 0 MX
place_at [lindex $reorder 1] $reorder_x 0 MX

set channel_west [expr {$second_x + $deinterleave_width}]
set channel_east $reorder_x
if {$channel_east - $channel_west < $north_channel} {
  error "north channel [expr {$channel_east - $channel_west}] um is below $north_channel um"
}

# Codeword RAMs in the middle of the logic band, one above the other, pins out
# toward their lanes (lane 0 north, lane 1 south).
set band_south $deinterleave_height
set band_north $north_deinterleave_y
set band_middle [expr {($band_south + $band_north) / 2.0}]
set codeword_x [snap_down [expr {($core_width - $codeword_width) / 2.0}] $site_width]
place_at [lindex $codeword 0] $codeword_x [snap_up [expr {$band_middle + $macro_spacing / 2.0}] $y_grid] MX
place_at [lindex $codeword 1] $codeword_x \
  [snap_down [expr {$band_middle - $macro_spacing / 2.0 - $codeword_height}] $y_grid] R0

# Pins
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap term [$::block getBTerms] {
      if {[string match $pattern [$term getName]]} {$term getName} else {continue}
    }]]
    if {$matched eq {}} {
      error "no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

# Spread ports evenly along one edge between two core coordinates, each on a
# track of its layer.
proc spread_pins {names edge layer from to} {
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west {
        set location [list 0 [snap_down [expr {$::core_margin_y + $along}] 0.42]]
        set size {1.0 0.2}
      }
      east {
        set location [list $::die_width [snap_down [expr {$::core_margin_y + $along}] 0.42]]
        set size {1.0 0.2}
      }
      north {
        set location [list [snap_down [expr {$::core_margin_x + $along}] $::site_width] $::die_height]
        set size {0.2 1.0}
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set band_from [expr {$band_south + $macro_halo}]
set band_to [expr {$band_north - $macro_halo}]
spread_pins [port_names {fin_data* fin_valid* fin_line* fin_start}] west Metal3 $band_from $band_to
spread_pins [port_names {m_axis_* ack_valid* ack_good* ack_sid_valid* {ack_sid\[*}}] east Metal3 $band_from $band_to

# The clock ports sit in the middle of the channel, where the trunk comes down.
set north_ports [port_names {paddr* psel penable pwrite pwdata* pstrb* pprot* clk rst_n pclk presetn scan_en \
  test_mode scan_in* scan_out* prdata* pready pslverr}]
spread_pins $north_ports north Metal2 [expr {$channel_west + $macro_halo}] [expr {$channel_east - $macro_halo}]

set floorplan_figures [list \
  "cells $cell_count" \
  "cell_area_um2 [format %.1f $cell_area]" \
  "macro_area_um2 [format %.1f $macro_area]" \
  "die_um [format %.2f $die_width] [format %.2f $die_height]" \
  "core_um [format %.2f $core_width] [format %.2f $core_height]" \
  "die_aspect [format %.4f [expr {$die_width / $die_height}]]" \
  "utilization [format %.4f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]" \
  "north_channel_um [format %.2f [expr {$channel_east - $channel_west}]]" \
  "logic_band_um [format %.2f [expr {$band_north - $band_south}]]"]

