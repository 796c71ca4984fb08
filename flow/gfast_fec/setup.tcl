# gfast_fec block settings

set design gfast_fec
set clock_period 9.435

set rtl_dir [expr {[info exists ::env(FLOW_RTL_DIR)] ? $::env(FLOW_RTL_DIR) : "$::env(FLOW_ROOT)/rtl"}]
set rtl_files [concat [lsort [glob -nocomplain $rtl_dir/*_pkg.sv]] \
  [lsort [lsearch -all -inline -not [glob $rtl_dir/*.sv] *_pkg.sv]]]

set sdc_func $::env(FLOW_ROOT)/constraints/func.sdc
set sdc_shift $::env(FLOW_ROOT)/constraints/shift.sdc

# macros
set macro_deinterleave RM_IHPSG13_2P_1024x32_c2_bm_bist
set macro_codeword RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_reorder RM_IHPSG13_1P_1024x64_c2_bm_bist
set macros [list $macro_deinterleave $macro_codeword $macro_reorder]

# synthesis
set dont_use [lsearch -all -inline -not [kit_dont_use] sg13g2_slgcp_1]

# floorplan
set utilization 0.52
set aspect_ratio 1.6
# Core margins are whole sites and rows, and whole Metal5 tracks.
set core_margin_x 10.08
set core_margin_y 11.34
set macro_halo 40.0
set macro_spacing 40.0
set north_channel 200.0
set metal5_reserved_pitch 1.68

# placement
set place_density 0.60
# Each tie drives at most the kit's fanout limit.
set tie_fanout 8
set place_slew_margin 20
set place_cap_margin 20
set place_setup_sequence unbuffer,sizeup,swap,clone,split
set place_setup_margin 0.0
set place_repair_tns 100

# global routing
# Metal2 carries most pin access, so it keeps the largest reserve.
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
