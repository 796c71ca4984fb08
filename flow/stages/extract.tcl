# Parasitics of the routed database for the timing ECO

source $::env(FLOW_ROOT)/flow/lib/stage.tcl
open_stage route

# Extraction rewrites the router's patches in memory, so it runs in a session
# of its own and the ECO reads its SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $flow_dir/route.spef
