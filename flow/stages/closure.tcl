# Repair of a closure round on the routed database, against the parasitics
# extracted from the previous round's wires. The changed nets are routed
# afterwards with every other net held (held_route.py), which also repairs
# antennas and extracts the result for the next round. CLOSURE_ROUND numbers
# the round: round 1 starts from the routed database and its extraction. A
# later round whose start already meets setup, hold and the load limits
# changes nothing.

source $::env(FLOW_ROOT)/flow/lib/stage.tcl
source $::env(FLOW_ROOT)/flow/$design/route.tcl
source $::env(FLOW_ROOT)/flow/$design/closure.tcl
source $::env(FLOW_ROOT)/flow/$design/clock.tcl
set round $::env(CLOSURE_ROUND)
if {$round == 1} {
  set previous route
} else {
  set previous closure[expr {$round - 1}]
}
set stage closure$round
open_stage $previous
# Port budgets follow the built tree.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc closure_slacks {} {
  set lines {}
  foreach {label scene side} {setup_wns_slow slow max setup_tns_slow slow max hold_wns_slow slow min
      hold_wns_fast fast min hold_tns_fast fast min} {
    if {[string match *tns* $label]} {
      set value [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
    } else {
      set value [sta::worst_slack_scene [sta::find_scene $scene] $side]
    }
    lappend lines "$label [format %.3f [sta::time_sta_ui $value]]"
  }
  return $lines
}

# Each net's pins with their cells' masters and places
proc closure_net_pins {} {
  set pins_of [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins_of [$net getName] [lsort $pins]
  }
  return $pins_of
}

proc closure_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# Legalise with padding, moving only the cells that $movable accepts; the
# rest are locked for the call and placed again after it.
proc closure_legalise {movable} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![{*}$movable $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  apply_padding
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# New or resized cells, and every antenna diode: the post-route repair places
# its diodes without the padding or the grid's vias in view.
proc closure_changed_or_diode {inst} {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq $::closure_diode} {
    return 1
  }
  if {![dict exists $::cells_before $name]} {
    return 1
  }
  return [expr {[dict get $::cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]}]
}

# Removes the wires of every net whose pins changed or moved since $before,
# so the router connects it again from scratch. Returns the names of those
# with two pins or more, which the router must connect, and of every such net
# left without a wire.
proc closure_unroute_changed {before} {
  set changed {}
  dict for {name pins} [closure_net_pins] {
    set net [[ord::get_db_block] findNet $name]
    set wire [$net getWire]
    # A net whose pins are as before keeps its wire, unless repair took the
    # wire away: a move that repair tries and then undoes leaves the net's
    # pins as they were and its wire gone (run route-7's second round: three
    # such nets, unrouted until sign-off).
    if {[dict exists $before $name] && [dict get $before $name] eq $pins && $wire ne "NULL"} {
      continue
    }
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {[llength $pins] + [llength [$net getBTerms]] >= 2} {
      lappend changed $name
    }
  }
  return $changed
}

# Repaired database and the nets to route
proc closure_save {changed} {
  set file [open $::flow_dir/${::stage}_nets.txt w]
  puts -nonewline $file [join [lmap name $changed {string cat $name \n}] ""]
  close $file
  save_stage ${::stage}_repair
}

set pins_before [closure_net_pins]
set cells_before [closure_cells]

# The fillers come out first, so that repair buffers find room.
remove_fillers
set_routing_layers -signal Metal2-Metal5 -clock $clock_trunk_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Incremental global routing on the router's own database stopped twice with
# GRT-0703 during setup repair (run route-3), while later rounds start from
# guides that global routing wrote itself. So round 1 routes globally afresh
# first, which leaves the detailed wires as they are.
if {$round == 1} {
  global_route -allow_congestion
}
global_route -start_incremental

# Clock leaves over long distances
set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
set dbu [$block getDbUnitsPerMicron]
set split_pins {}
set split_count 0
foreach leaf [$block getNets] {
  if {![string match clknet_registers_* [$leaf getName]]} {
    continue
  }
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  set near {}
  foreach iterm [$leaf getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    if {$distance > $closure_clock_leaf_distance} {
      lappend far [list $distance $iterm]
    } else {
      lappend near $iterm
    }
  }
  if {![llength $far]} {
    continue
  }

  # With every register far away, the nearest keeps the old buffer, which
  # moves beside it.
  set far [lsort -real -index 0 $far]
  if {![llength $near]} {
    set kept [lindex $far 0 1]
    set far [lrange $far 1 end]
    [$driver getInst] setLocation {*}[[$kept getInst] getLocation]
  }
  lappend split_pins [[$driver getInst] getName]/X
  foreach entry $far {
    set iterm [lindex $entry 1]
    set buffer [odb::dbInst_create $block $leaf_master ${stage}_clock_leaf_$split_count]
    set net [odb::dbNet_create $block ${stage}_clock_leaf_net_$split_count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    $iterm disconnect
    $iterm connect $net
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    lappend split_pins ${stage}_clock_leaf_$split_count/A ${stage}_clock_leaf_$split_count/X
    incr split_count
  }
}
global_connect

# Placement estimates stand for the nets that repair changes; every other net
# keeps its extracted parasitics. Without the estimates, a changed net would
# be timed with no wire at all. They are made after the fillers come out, so
# that no net waits for new estimates when repair starts (EST-0104).
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach kind {signal clock} {
    lassign $::wire_rc($kind) resistance capacitance
    set_wire_rc -$kind -corner $corner -resistance $resistance \
      -capacitance [expr {$capacitance * $scale * $closure_wire_cap_scale}]
  }
}
estimate_parasitics -placement
read_spef -corner slow $flow_dir/${previous}_slow.spef
read_spef -corner fast $flow_dir/${previous}_fast.spef
# The split leaves and their parents are timed on their estimates.
foreach pin $split_pins {
  est::estimate_parasitic_net [get_nets -of_objects [get_pins $pin]]
}
# Slacks are reported under the functional constraints as sign-off reads
# them, with the scan enable held at 0.
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set report_file [open $report_dir/$stage.rpt w]
set before [closure_slacks]
report_section $report_file "before" $before
report_section $report_file "clock leaves" [list "registers_given_own_buffer $split_count"]
puts "before $stage: $before"
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 3

# A round whose start meets setup (functional constraints), hold (scan enable
# free, as hold is repaired) and the load limits with the electrical margin
# changes nothing: repair would only move cells within the margins and route
# them again.
if {$round > 1} {
  set setup_start [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  read_flow_constraints
  set_propagated_clock [all_clocks]
  set hold_start [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]], \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]])}]
  set slew_start [sta::max_slew_check_slack_limit]
  set cap_start [sta::max_capacitance_check_slack_limit]
  puts "start of $stage: setup $setup_start hold $hold_start slew $slew_start capacitance $cap_start"
  if {$setup_start >= 0 && $hold_start >= 0 && $slew_start >= 0 && $cap_start >= $place_cap_margin / 100.0} {
    report_section $report_file "passed on" [list "setup_wns_slow $setup_start" "hold_wns $hold_start" \
      "slew_limit_slack $slew_start" "capacitance_limit_slack $cap_start"]
    close $report_file
    closure_save {}
    exit
  }
  read_constraints $sdc_func
  set_propagated_clock [all_clocks]
}

# Loads near their driver's limit on the extracted wires
# repair_design judges a net by its placement estimate, which misses the
# router's detours: lane 0's RAM output A_DOUT[16], 269 um from its flop, read
# 67 fF against 64 after run signoff-2, and with it buffered the next one read
# 64.25 fF (run closure-1). So while the worst driver has less than the
# electrical repair's margin left, a buffer goes in beside it.
set limits_report $report_dir/${stage}_load_limits.rpt
set limit_buffers {}
while {[sta::max_capacitance_check_slack_limit] < $place_cap_margin / 100.0} {
  if {[llength $limit_buffers] >= $closure_load_buffer_limit} {
    error "closure: more than $closure_load_buffer_limit drivers near their capacitance limit"
  }
  report_check_types -max_capacitance > $limits_report
  set file [open $limits_report]
  set worst {}
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+} $line -> worst]} {
      break
    }
  }
  close $file
  set pin [get_pins -quiet $worst]
  if {[llength $pin] != 1 || [sta::pin_direction $pin] ne "output"} {
    error "closure: no driver pin found in $limits_report"
  }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set count [llength $limit_buffers]
  insert_buffer -buffer_cell $closure_load_buffer -net [get_nets -of_objects $pin] -location $location \
    -buffer_name ${stage}_load_buffer_$count -net_name ${stage}_load_net_$count
  lappend limit_buffers $worst
}
report_section $report_file "load limits" [list "buffers [llength $limit_buffers]" {*}$limit_buffers]

# Repair
# repair_design passes over nets held constant, so the scan enable and test
# mode trees are repaired with both free, as in placement.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $closure_slew_margin -cap_margin $place_cap_margin
# Setup is repaired under the functional constraints as sign-off reads them,
# with the scan enable held at 0: its input-delay paths to the scan flops'
# enables are timed in no sign-off mode, and they are the flow's worst.
read_constraints $sdc_func
set_propagated_clock [all_clocks]
repair_timing -setup -sequence $closure_setup_sequence($round) -setup_margin $closure_setup_margin -verbose
# Hold with the scan enable free, so that the shift paths keep their margin.
read_flow_constraints
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $closure_hold_margin -verbose
closure_legalise closure_changed_or_diode
set changed [closure_unroute_changed $pins_before]
global_route -end_incremental -allow_congestion
report_section $report_file "repair, estimated, scan enable free" [list "changed_nets [llength $changed]" {*}[closure_slacks]]
close $report_file

# The new and moved cells get pin access on every signal layer, as the full
# route computes it.
set_routing_layers -signal Metal1-Metal5
pin_access
log_access_points "$stage pin access"
closure_save $changed
