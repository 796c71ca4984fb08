# Tie groups, port buffers, electrical and setup repair, detailed placement

source $::env(FLOW_ROOT)/flow/lib/stage.tcl
open_stage stitch
read_flow_constraints
set_routing_layers -signal Metal2-Metal5

set_wire_estimates

# Ties
# The floorplan gives every tied pin its own tie, which global placement puts
# beside it. Now that the pins have places, nearby pins share one tie.
set file [open $report_dir/place_ties.rpt w]
foreach master {sg13g2_tiehi sg13g2_tielo} {
  lassign [share_ties $master $tie_fanout] pins ties
  report_section $file $master [list "pins $pins" "ties $ties"]
}
close $file
global_connect

# Port buffers
# buffer_ports passes over the inputs under case analysis, so those get theirs by name.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net $port -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# Electrical repair
# The kit's Liberty limits every output to a fanout of 8, so repair_design
# builds the fanout trees. It passes over nets held constant, so the scan
# enable and test mode are left free until their trees are built.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin -max_wire_length $place_max_wire_length
read_flow_constraints
set repaired_area [sta::format_area [rsz::design_area] 0]

# Setup repair
# Every violating endpoint is worked, so what still fails after placement is
# left for the RTL.
estimate_parasitics -placement
repair_timing -setup -sequence $place_setup_sequence -repair_tns $place_repair_tns \
  -setup_margin $place_setup_margin -verbose
global_connect

apply_padding
detailed_placement
optimize_mirroring
file delete $report_dir/place_legality.rpt
check_placement -verbose -report_file_name $report_dir/place_legality.rpt
save_stage place
write_def $flow_dir/place.def

# Timing at the slow corner, ideal clocks
estimate_parasitics -placement
set file [open $report_dir/place_timing.rpt w]
foreach {label scene side} {setup_wns_slow slow max hold_wns_slow slow min hold_wns_fast fast min} {
  puts $file "$label [format %.3f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]]"
}
puts $file "setup_tns_slow [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]]"
puts $file "area_after_repair_design_um2 $repaired_area"
puts $file "area_um2 [sta::format_area [rsz::design_area] 0]"
puts $file "instances [llength [[ord::get_db_block] getInsts]]"
close $file
report_checks -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 3 >> $report_dir/place_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 >> $report_dir/place_timing.rpt

# Worst path per unit, and over the whole block
source $::env(FLOW_ROOT)/flow/lib/unit_paths.tcl
set units {
  u_dtu_tracker u_dtu_tracker.*
  u_reorder_buffer u_reorder_buffer.*
  u_axis_egress u_axis_egress.*
  g_lane[*].u_lane g_lane[*].u_lane.*
  g_line[*].u_dint_line g_line[*].u_dint_line.*
  u_dint_readout u_dint_readout.*
  u_fec_regs u_fec_regs.*
  u_apb_bridge u_apb_bridge.*
  block *
}
report_unit_paths $report_dir/place_paths_by_unit.rpt $units

set file [open $report_dir/place_checks.rpt w]
set missing [unconnected_supply_pins]
report_section $file "supply pins" [list "unconnected [llength $missing]" {*}[lrange $missing 0 49]]
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net -error_file $report_dir/place_$net.rpt} message]
  report_section $file "power grid $net" [list [expr {$failed ? "fail $message" : "pass"}]]
}
close $file
