# Fill and detailed routing

source $::env(FLOW_ROOT)/flow/lib/stage.tcl
source $::env(FLOW_ROOT)/flow/$design/route.tcl
source $::env(FLOW_ROOT)/flow/$design/clock.tcl
open_stage global_route

# Fill
# Decap cells are left out because their Metal1 breaks the kit's M1.b rule
# beside some cells. Placed before detailed routing, the fillers route clean.
filler_placement $fill_cells
global_connect
file delete $report_dir/route_legality.rpt
check_placement -verbose -report_file_name $report_dir/route_legality.rpt

# Detailed routing, clock trunks first
route_trunks $report_dir/route_trunks_drc.rpt
set_routing_layers -signal Metal1-Metal5
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
log_access_points "route"
save_stage route

# Antennas after routing
check_antennas -report_file $report_dir/route_antennas.rpt
