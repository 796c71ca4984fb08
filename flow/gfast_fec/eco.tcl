# gfast_fec timing ECO settings on the routed database

set eco_setup_sequence unbuffer,sizeup,swap,clone,split
set eco_setup_margin 0.0
set eco_hold_margin 0.06
set eco_antenna_rounds 3
