# gfast_fec: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# planned size is about 31,000 cells; this is a ceiling of twice that
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 105.984 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.435
uncertainty_ns = [0.05, 0.283]

# APB clock, 50 MHz, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.283]

# scan shift, 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.283]

# west edge, byte-pair stream
[[timing.port]]
name = ["fin_*"]
modes = ["func"]
input_ns = [0.0, 3.8]

# east edge, AXI4-Stream and acknowledgments
[[timing.port]]
name = ["m_axis_*", "ack_*"]
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

# north edge, APB4 against pclk
[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "pstrb", "pprot", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# test ports in the functional mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# resets, where the SDC times them as inputs rather than bounding them as asynchronous
[[timing.port]]
name = ["rst_n", "presetn"]
modes = ["func"]
input_pct = [0.0, 25.0]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# drive and load, every port and mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# four lines at 400 Mb/s, coded
[[goal]]
figure = "bench_coded_mbps"
min = 1600

# four lines at 400 Mb/s, coded bits of the DTUs delivered on m_axis
[[goal]]
figure = "bench_delivered_mbps"
min = 1600

# outline fixed at the RTL freeze of cbc34e6: 1.6:1 at 52% starting utilization of its
# synthesized netlist (1,502,363 um2 of cells and 1,683,538 um2 of macros, core about
# 6.127 mm2); the range is 51.85% to 52.15%, for rounding the core to sites and rows
[[goal]]
figure = "die_area_um2"
min = 6220000
max = 6256000
