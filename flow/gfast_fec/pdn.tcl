# gfast_fec power grid

# Metal5 straps stay between the reserved tracks: 1.0 um wide, centred 0.84 um
# above a reserved track, which leaves 0.24 um to the wire on either side.
set strap_width 1.0
set strap_middle [expr {$metal5_reserved_pitch / 2.0}]

# A rail's own via stack would land on Metal5 between reserved tracks for only
# one rail in four, all of one net. So the rails reach TopMetal1 through Metal2
# stripes under each TopMetal1 strap: Via1 on every rail of the stripe's net,
# and the stack from Metal2 to TopMetal1 only where a Metal5 strap crosses.
set top_pitch 75.6
set top_width 4.0
set top_offset 20.0
set metal2_width 0.8
set core_strap_pitch [expr {24 * $metal5_reserved_pitch}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal2 -width $metal2_width -pitch $top_pitch \
  -offset $top_offset -spacing [expr {$top_pitch / 2.0 - $metal2_width}]
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch $core_strap_pitch \
  -offset $strap_middle -spacing [expr {$core_strap_pitch / 2.0 - $strap_width}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch \
  -offset $top_offset -spacing [expr {$top_pitch / 2.0 - $top_width}]
add_pdn_connect -grid core -layers {Metal1 Metal2}
add_pdn_connect -grid core -layers {Metal2 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# RAMs: Metal5 straps across each macro onto its upright Metal4 supply pins.
# VDD! covers only the bottom 39 to 47 um of a macro, so the straps run every
# 10.08 um and alternate nets. The halo keeps the core's Metal2 stripes away
# from the pin edge, where they would block the pins' escape and the placer.
set macro_strap_pitch [expr {12 * $metal5_reserved_pitch}]
define_pdn_grid -name rams -macro -cells $macros -voltage_domains CORE -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid rams -layer Metal5 -width $strap_width -pitch $macro_strap_pitch \
  -offset $strap_middle -spacing [expr {$macro_strap_pitch / 2.0 - $strap_width}]
add_pdn_connect -grid rams -layers {Metal4 Metal5}
add_pdn_connect -grid rams -layers {Metal5 TopMetal1}
