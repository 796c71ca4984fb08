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
# The outline is fixed at the RTL freeze of cbc34e6 (specification, Outline
# and utilization): 52% starting utilization of that commit's synthesized
# netlist after ABC's buffers are removed (1,502,363.1 um2 of cells and
# 1,683,538.4 um2 of macros), 1.6:1 die. Core 3,139.20 x 1,950.48 um (6,540
# sites, 516 rows), die 3,159.36 x 1,973.16 um. Release 1.0 used the outline
# of the first freeze, core 3,004.80 x 1,867.32 um.
set fixed_core_width 3139.20
set fixed_core_height 1950.48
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
# Before routing, slews are held to 40% of the kit's 2.51 ns limit. On run
# route-5's global routes the worst path crossed a nand2_1 and an a21oi_1 at
# 1.5 and 2.1 ns of slew, whose routed loads came out 1.1 to 1.5 times the
# estimate (run route-2). A slow edge turns such an error into delay.
set place_slew_margin 60
set place_cap_margin 20
# Single-size gates drove nets of 1,000 um and more in run route-2, whose
# extracted load was twice the placement estimate. Electrical repair splits
# longer wires.
set place_max_wire_length 500
# The kit has one size of many gates (nand3, o21ai, a22oi), so a long net
# from one of them can only be mended by a buffer.
set place_setup_sequence unbuffer,sizeup,swap,buffer,clone,split
# Setup is repaired to 0.2 ns at placement. Against the extraction of run
# signoff-2, placement estimates of register paths scatter by 0.22 ns (one
# standard deviation), and the endpoints that end worst after routing were
# estimated 0.2 to 0.7 ns too well.
set place_setup_margin 0.2
# Setup repair on the global routes aims as high as placement's.
set route_setup_margin 0.2
set place_repair_tns 100

# placement wire estimates
# Fitted to the extraction of run signoff-2's routed database (per-net R and C, sampled path delays, clock latency).
set wire_rc(signal) {1.08e-3 1.571e-4}
set wire_rc(clock) {0.85e-3 1.313e-4}

# scan stitching
# Chains on one clock may differ by one flop at most. The longest chain sets
# the shift cycles of every pattern, and stitching cuts the clk flops into
# equal counts, so any larger spread means a chain was built wrongly.
set scan_chain_balance 1

# global routing
# Metal2 carries most pin access, so it keeps the largest reserve.
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
