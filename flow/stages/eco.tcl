# Timing ECO on the routed database: repair against extracted parasitics,
# then place and route only what changed

source $::env(FLOW_ROOT)/flow/lib/stage.tcl
source $::env(FLOW_ROOT)/flow/$design/route.tcl
source $::env(FLOW_ROOT)/flow/$design/eco.tcl
source $::env(FLOW_ROOT)/flow/$design/clock.tcl
open_stage route
# Port budgets follow the built tree.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc slack_lines {} {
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

# Each net's pins with their cells' masters and places, to find the nets that
# the repair touched
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

read_spef -corner slow $flow_dir/route_slow.spef
read_spef -corner fast $flow_dir/route_fast.spef
set before [slack_lines]
set file [open $report_dir/eco.rpt w]
report_section $file "before" $before
puts "before ECO: $before"
set setup_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold_before [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]], \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]])}]

set timing [expr {$setup_before < $eco_setup_margin || $hold_before < $eco_hold_margin}]
set signatures [net_signatures]
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# The fillers come out first, so that repair buffers and antenna diodes find room.
remove_fillers
set_routing_layers -signal Metal2-Metal5 -clock $clock_trunk_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin
if {$timing} {
  repair_timing -setup -sequence $eco_setup_sequence -setup_margin $eco_setup_margin -verbose
  repair_timing -hold -hold_margin $eco_hold_margin -verbose
}

# Only new and resized cells move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $existing $name] && [dict get $existing $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
apply_padding
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The router keeps a net's old wires unless they are removed, so every net
# whose pins changed or moved is routed again from scratch.
set changed 0
dict for {name pins} [net_signatures] {
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
global_route -end_incremental -allow_congestion
report_section $file "changed nets" [list "count $changed"]

set_routing_layers -signal Metal1-Metal5
if {$changed} {
  route_trunks $report_dir/eco_trunks_drc.rpt
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
}

# Antennas on the routed wires
# Each round puts diodes on the nets that still break a ratio and routes
# them again.
set rounds 0
set violations [check_antennas]
while {$violations && $rounds < $eco_antenna_rounds} {
  repair_antennas
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  set violations [check_antennas]
  incr rounds
}
report_section $file "antenna repair" [list "rounds $rounds" "violating_nets $violations"]

filler_placement $fill_cells
global_connect
# Padding is judged by the rules check on the final database, so legality is
# checked here without it, as after routing.
set_placement_padding -masters [padded_masters] -left 0 -right 0
# A failure here is recorded and the database kept, because sign-off judges
# placement legality on its own and the routing work would otherwise be lost.
file delete $report_dir/eco_legality.rpt
set legal [expr {[catch {check_placement -verbose -report_file_name $report_dir/eco_legality.rpt} message] ? "fail $message" : "pass"}]
report_section $file "legality" [list $legal]
save_stage eco

# Extraction rewrites the router's patches, so it comes after the database is saved.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
report_section $file "after" [slack_lines]
close $file
check_antennas -report_file $report_dir/eco_antennas.rpt
