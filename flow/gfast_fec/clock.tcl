# gfast_fec clock tree settings, read by the clock tree stage

# Trunks, the nets that drive clock buffers or gates, route on Metal4 and
# Metal5 only. Leaf nets take any signal layer.
set clock_trunk_layers Metal4-Metal5

# The kit's Liberty limits fanout to 8, clock nets included.
set clock_cluster_size 8
set clock_buffer_distance 100
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
set clock_leaf_buffer sg13g2_buf_4

# The RAM clock pins lead the register tree by about 0.7 ns at the slow corner,
# so address and data meet the macros' hold time there.
set ram_clock_lead 0.7

# repair after the tree
set clock_setup_margin 0.0
set clock_hold_margin 0.03
