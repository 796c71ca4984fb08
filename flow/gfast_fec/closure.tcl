# gfast_fec closure round settings, on the routed database

# Moves of setup repair in each round. The first round sizes, swaps pins,
# clones and splits loads. Later rounds may also rebuffer, because the
# endpoints that a round without it left (run signoff-2) sat behind gates that
# come in one size only (sg13g2_nand3_1) driving long nets. On the router's own
# database, setup repair stopped in the incremental global route with GRT-0703
# (run route-3), once while rebuffering and once after removing buffers, so
# round 1 does neither.
set closure_setup_sequence(1) sizeup,swap,clone,split
set closure_setup_sequence(2) unbuffer,sizeup,swap,buffer,clone,split
set closure_setup_sequence(3) $closure_setup_sequence(2)
# The first ECO's repair saw slack +0.013 ns at slow; sign-off read -0.416
# on its result (run signoff-1), because the nets that repair touched were
# timed with no wire. Placement estimates now stand for those nets, and they
# still read about 0.1 ns better than the extraction, which the margin covers.
set closure_setup_margin 0.15
# Wire capacitance of the placement estimates that stand for changed nets, as
# a factor on the block's wire values: on 3,723 sampled nets of run route-2's
# second closure round, the extracted wire capacitance was 1.07 to 1.10 times
# the estimate for nets under 200 um and 0.99 to 1.04 above.
set closure_wire_cap_scale 1.10
set closure_hold_margin 0.06
# On routed wires electrical repair works to the kit's limits with the usual
# 20% margin, so that it changes few nets after routing.
set closure_slew_margin 20
set closure_antenna_rounds 3
# Router iterations of the first pass over the changed nets. The markers that
# remain are mostly shorts against held nets under new or moved cells, which
# only the next pass can clear by routing those nets too. In the first round
# on run route-5's database, iterations 5 to 20 took the count from 564 to
# 523 in 13 minutes.
set closure_route_end_iteration 5
set closure_diode sg13g2_antennanp

# A register more than this far from its clock leaf buffer gets a leaf
# buffer of its own. The tree stage gives registers that the tree builder
# hung on a trunk one leaf buffer at their centre, and in run route-2 one such
# leaf spanned 800 um, with 172 ps of clock slew at the typical corner
# against 150.
set closure_clock_leaf_distance 100

# buffers beside drivers near their capacitance limit
set closure_load_buffer sg13g2_buf_4
set closure_load_buffer_limit 64
