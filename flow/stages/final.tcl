# Final database, DEF and netlist of the routed block, and its timing from
# extracted parasitics. The hand-off views are built from it by flow/handoff.mk.

source $::env(FLOW_ROOT)/flow/lib/stage.tcl
open_stage reserved
save_stage final
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

# Port budgets follow the built tree. The timing is read under the
# functional constraints as sign-off's func mode reads them.
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
# The last held routing extracted these wires and scaled them as sign-off
# scales the corners.
read_spef -corner slow $flow_dir/reserved_slow.spef
read_spef -corner fast $flow_dir/reserved_fast.spef
set file [open $report_dir/final_timing.rpt w]
foreach {label scene side} {setup_wns_slow slow max hold_wns_slow slow min setup_wns_fast fast max hold_wns_fast fast min} {
  puts $file "$label [format %.3f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]]"
}
foreach {label scene side} {setup_tns_slow slow max hold_tns_fast fast min} {
  puts $file "$label [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]]"
}
close $file
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 3 >> $report_dir/final_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 3 >> $report_dir/final_timing.rpt
