# Global routing after the clock tree, with the reserved Metal5 tracks blocked

source $::env(FLOW_ROOT)/flow/lib/stage.tcl
source $::env(FLOW_ROOT)/flow/$design/clock.tcl
open_stage cts
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

proc global_route_slacks {} {
  set lines {}
  foreach {label scene side} {setup_wns_slow slow max setup_tns_slow slow max hold_wns_fast fast min hold_wns_slow slow min} {
    if {[string match *tns* $label]} {
      set value [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
    } else {
      set value [sta::worst_slack_scene [sta::find_scene $scene] $side]
    }
    lappend lines "$label [format %.3f [sta::time_sta_ui $value]]"
  }
  return $lines
}

# The reserved Metal5 tracks are obstructions from the grid stage, so the
# router takes them out of the Metal5 capacity.
set_routing_layers -signal Metal2-Metal5 -clock $clock_trunk_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -file $report_dir/global_route.log {
  global_route -allow_congestion -verbose \
    -congestion_report_file $report_dir/global_route_congestion.rpt
}

# Repair on the global routes
# Placement estimates miss the router's layers and detours: run place-6 read
# -0.044 ns after the tree and -0.960 ns on its own global routes. So the
# block is repaired again on the parasitics of the global routes, and the
# cells that repair adds or moves are legalised and routed incrementally.
estimate_parasitics -global_routing
set file [open $report_dir/global_route.rpt w]
report_section $file "timing before repair" [global_route_slacks]
close $file
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin -max_wire_length $place_max_wire_length
global_route -start_incremental
apply_padding
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
# Setup under the functional constraints as sign-off reads them, hold with
# the scan enable free, as in the closure rounds.
read_constraints $sdc_func
set_propagated_clock [all_clocks]
repair_timing -setup -sequence $place_setup_sequence -repair_tns $place_repair_tns \
  -setup_margin $route_setup_margin -verbose
read_flow_constraints
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $clock_hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# Antennas
# Diodes go in while the guides are in memory, and the router then takes the
# changed nets again incrementally. The padding is set again first, because the
# diodes are legalised here and would otherwise abut padded cells.
apply_padding
repair_antennas -iterations 5 -ratio_margin 20
check_antennas -report_file $report_dir/global_route_antennas.rpt
save_stage global_route

# Overflow from the router's own congestion table
set file [open $report_dir/global_route.log]
set overflow ""
foreach line [split [read $file] "\n"] {
  if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> value]} {
    set overflow $value
  }
}
close $file

# Trunks: clock nets that drive a clock buffer or gate. Their guides must stay
# on the trunk layers, apart from the via stacks in the gcells of their pins.
set trunk_layers [lmap name [split $clock_trunk_layers -] {[ord::get_db_tech] findLayer $name}]
set lowest [[lindex $trunk_layers 0] getRoutingLevel]
set highest [[lindex $trunk_layers 1] getRoutingLevel]
set trunks 0
set off_layers {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set trunk 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([string match sg13g2_buf_* [$master getName]] || [string match *gcp* [$master getName]])} {
      set trunk 1
    }
  }
  if {!$trunk} {
    continue
  }
  incr trunks
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach guide [$net getGuides] {
    set level [[$guide getLayer] getRoutingLevel]
    if {$level >= $lowest && $level <= $highest} {
      continue
    }
    set box [$guide getBox]
    set stack 0
    foreach pin $pins {
      lassign $pin x0 y0 x1 y1
      if {$x0 <= [$box xMax] && $x1 >= [$box xMin] && $y0 <= [$box yMax] && $y1 >= [$box yMin]} {
        set stack 1
      }
    }
    if {!$stack} {
      lappend off_layers "[$net getName] [[$guide getLayer] getName]"
      break
    }
  }
}

estimate_parasitics -global_routing
set file [open $report_dir/global_route.rpt a]
report_section $file overflow [list "total $overflow"]
report_section $file "clock trunks" [list "count $trunks" "off_layers [llength $off_layers]" {*}[lrange $off_layers 0 19]]
report_section $file timing [global_route_slacks]
close $file
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 3 >> $report_dir/global_route.rpt
