# Parasitics of the first ECO round's database, for the closure round

source $::env(FLOW_ROOT)/flow/lib/stage.tcl
open_stage eco

# As in the extract stage: a session of its own, the kit's nominal rules, and
# the slow and fast corners at 1.12 and 0.88 times the extracted capacitance.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $flow_dir/eco.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $flow_dir/eco_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $flow_dir/eco_fast.spef
