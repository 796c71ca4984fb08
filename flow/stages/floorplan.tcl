# Floorplan: outline, macros, pins and rows

source $::env(FLOW_ROOT)/flow/lib/stage.tcl
open_stage synth

# Buffers from ABC go before the outline is sized; placement repairs what needs them.
remove_buffers
source $::env(FLOW_ROOT)/flow/$design/floorplan.tcl

# One tie cell for each tied pin
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tiehi/L_HI]

# No rows under a macro or its halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set file [open $report_dir/floorplan.rpt w]
report_section $file figures $floorplan_figures
report_section $file "padded masters" [padded_masters]
close $file

save_stage floorplan
