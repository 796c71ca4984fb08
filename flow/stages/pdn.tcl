# Power grid and the Metal5 reservation

source $::env(FLOW_ROOT)/flow/lib/stage.tcl
open_stage scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $::env(FLOW_ROOT)/flow/$design/pdn.tcl
pdngen

# Every fourth Metal5 track belongs to the chip. Each one gets a wire-wide
# obstruction across the die, so routing keeps its spacing to it. pdngen drops
# whole grids where such obstructions exist, so they go in after the grid, and
# the grid is checked against them below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set half_width [expr {[$metal5 getWidth] / 2}]
set core [$block getCoreArea]
set die [$block getDieArea]
set pitch [expr {round($metal5_reserved_pitch * $dbu)}]
set first [expr {-(([$core yMin] - [$die yMin]) / $pitch)}]
set last [expr {([$die yMax] - [$core yMin]) / $pitch}]
for {set k $first} {$k <= $last} {incr k} {
  set y [expr {[$core yMin] + $k * $pitch}]
  odb::dbObstruction_create $block $metal5 [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}]
}

# Grid shapes on Metal5 keep the wide-wire spacing (0.24 um) to every reserved track.
set clearance [expr {$half_width + round(0.24 * $dbu)}]
set metal5_shapes 0
set too_close {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set shapes {}
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $metal5} {
            lappend shapes [expr {$y + [$shape yMin]}] [expr {$y + [$shape yMax]}]
          }
        }
      } elseif {[$box getTechLayer] eq $metal5} {
        lappend shapes [$box yMin] [$box yMax]
      }
      foreach {low high} $shapes {
        incr metal5_shapes
        set low [expr {$low - [$core yMin]}]
        set high [expr {$high - [$core yMin]}]
        set k [expr {int(floor(double($low + $clearance) / $pitch))}]
        if {$k * $pitch + $clearance > $low || ($k + 1) * $pitch - $clearance < $high} {
          lappend too_close "$net [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }
}

set file [open $report_dir/pdn.rpt w]
report_section $file "reserved tracks" [list "tracks [expr {$last - $first + 1}]" "metal5_grid_shapes $metal5_shapes" \
  "too_close [llength $too_close]" {*}[lrange $too_close 0 19]]
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net -floorplanning -error_file $report_dir/pdn_$net.rpt} message]
  report_section $file "power grid $net" [list [expr {$failed ? "fail $message" : "pass"}]]
}
close $file

save_stage pdn
