# gfast_fec closure round settings, on the first ECO's routed database

# Moves of setup repair in each round. The first round sizes, swaps pins,
# clones and splits loads. In run signoff-2 that left 11 endpoints behind
# single-size gates (sg13g2_nand3_1) that drive long nets, so the second round
# may also rebuffer.
set closure_setup_sequence(1) unbuffer,sizeup,swap,clone,split
set closure_setup_sequence(2) unbuffer,sizeup,swap,buffer,clone,split
# The first ECO's repair saw slack +0.013 ns at slow; sign-off read -0.416
# on its result (run signoff-1), because the nets that repair touched were
# timed with no wire. Placement estimates now stand for those nets, and they
# still read about 0.1 ns better than the extraction, which the margin covers.
set closure_setup_margin 0.15
set closure_hold_margin 0.06
set closure_antenna_rounds 3
set closure_diode sg13g2_antennanp

# buffers beside drivers near their capacitance limit
set closure_load_buffer sg13g2_buf_4
set closure_load_buffer_limit 64
