# Netlist into a database for the floorplan

source $::env(FLOW_ROOT)/flow/lib/stage.tcl

read_physical_views
read_timing_views
read_verilog $flow_dir/synth.v
link_design $design
save_stage synth
