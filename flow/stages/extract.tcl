# Parasitics of the routed database for the timing ECO

source $::env(FLOW_ROOT)/flow/lib/stage.tcl
open_stage route

# Extraction rewrites the router's patches in memory, so it runs in a session
# of its own and the ECO reads its SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $flow_dir/route.spef

# The kit's extraction rules are nominal only. The slow corner is timed with
# their capacitance times 1.12 and the fast one times 0.88, as at sign-off.
# Each adjustment scales the extracted values, not the previous adjustment.
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $flow_dir/route_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $flow_dir/route_fast.spef
