# Global placement, and the checks that CI holds the flow to

source $::env(FLOW_ROOT)/flow/lib/stage.tcl
open_stage pdn
read_constraints $sdc_func

apply_padding
set_routing_layers -signal Metal2-Metal5

# RAM read registers
# Each register whose D pin is the only load of a RAM output is put in front
# of that pin and held there while the rest is placed around it, so that the
# logic it feeds comes to it rather than the other way round.
source $::env(FLOW_ROOT)/flow/$design/ram_registers.tcl
set file [open $report_dir/ram_registers.rpt w]
report_section $file "RAM read registers" [place_ram_registers]
close $file
set ram_registers [ram_register_instances]
foreach inst $ram_registers {
  $inst setPlacementStatus FIRM
}

global_placement -density $place_density -skip_io
foreach inst $ram_registers {
  $inst setPlacementStatus PLACED
}
save_stage global_place

lassign [unconstrained_endpoints] unconstrained floating
set file [open $report_dir/global_place_checks.rpt w]
report_section $file "unconstrained endpoints" [list "count [llength $unconstrained]" {*}[lrange $unconstrained 0 49]]
report_section $file "unstitched scan inputs" [list "count [llength $floating]"]
report_section $file "unmatched names" [list "count [llength $unmatched_names]" {*}$unmatched_names]
set problems [macro_problems]
report_section $file "macros" [list "count [llength $problems]" {*}$problems]
set missing [unconnected_supply_pins]
report_section $file "supply pins" [list "unconnected [llength $missing]" {*}[lrange $missing 0 49]]
# Cells are not on rows yet, so only the grid itself is checked here.
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net -floorplanning -error_file $report_dir/global_place_$net.rpt} message]
  report_section $file "power grid $net" [list [expr {$failed ? "fail $message" : "pass"}]]
}
close $file
