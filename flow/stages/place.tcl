# Port buffers, electrical repair, detailed placement and timing at the slow corner

source $::env(FLOW_ROOT)/flow/lib/stage.tcl
open_stage global_place
read_constraints $sdc_func
set_routing_layers -signal Metal2-Metal5
estimate_parasitics -placement

# A buffer at every port that switches. buffer_ports passes over the inputs
# under case analysis, so those get theirs by name.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net $port -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
repair_design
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
close $file
report_checks -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 3 >> $report_dir/place_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 >> $report_dir/place_timing.rpt

set file [open $report_dir/place_checks.rpt w]
set missing [unconnected_supply_pins]
report_section $file "supply pins" [list "unconnected [llength $missing]" {*}[lrange $missing 0 49]]
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net -error_file $report_dir/place_$net.rpt} message]
  report_section $file "power grid $net" [list [expr {$failed ? "fail $message" : "pass"}]]
}
close $file
