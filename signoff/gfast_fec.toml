# gfast_fec sign-off configuration; the limits come from the specification
include = "signoff/gfast_fec.limits.toml"
design = "design.json"

# About 95,000 cells and 12,300 flops: equivalence and gate-level runs take longer than the defaults allow.
patience = 3

# An intermediate database can be judged with -D stage=closure1 (no GDS before final).
[vars]
stage = "final"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# APB handshake toggles
[[crossing]]
scheme = "synchroniser"
from = ["req_reg"]
reason = "APB request toggle from pclk, taken into clk by the two-flop synchroniser in fec_regs"

[[crossing]]
scheme = "synchroniser"
from = ["ack_reg"]
reason = "Acknowledge toggle from clk, taken into pclk by the two-flop synchroniser in apb_bridge"

# held payloads
[[crossing]]
scheme = "qualified"
from = ["req_addr[*]_reg", "req_wdata[*]_reg", "req_strb[*]_reg", "req_write_reg"]
reason = "Address, write data, strobes and direction are loaded with the request toggle and held until the acknowledgment returns. fec_regs copies them only once the synchronised request is high."

[[crossing]]
scheme = "qualified"
from = ["rsp_rdata[*]_reg", "rsp_slverr_reg"]
reason = "Read data and error are loaded before the acknowledge toggle rises and held until the next request. apb_bridge takes them only once the synchronised acknowledgment is high."

# resets in the functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.*"]
modes = ["func"]
reason = "Core reset, asserted asynchronously and released through its own synchroniser on clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_to_apb.*"]
modes = ["func"]
reason = "Core reset seen by apb_bridge as a level (core_in_reset) through a reset synchroniser on pclk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.*"]
modes = ["func"]
reason = "APB reset, asserted asynchronously and released through its own synchroniser on pclk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_to_core.*"]
modes = ["func"]
reason = "APB reset seen by fec_regs as a level (apb_in_reset) through a reset synchroniser on clk"

# resets in scan shift
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "In shift, test_mode gives every flop its reset pin directly in place of the reset synchronisers, so both resets reach their flops unsynchronised. Shifting needs them inactive, and scan_en deselects the functional paths that use core_in_reset and apb_in_reset."

# APB inputs that the register map never reads
[[allow]]
what = "unread_input"
names = ["penable", "pprot", "paddr[0]", "paddr[1]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]",
  "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "apb_bridge takes a transfer in its first cycle with psel and needs no penable. pprot has no use in a slave without protection levels, registers are word aligned, and no register has a writable bit above bit 23."

# kit memories
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow; the RTL ties scan_out low"

[power]
workload = "test=workload"

# The kit's extra DRC rules take over an hour on this die; a release of over
# 10,000 cells leaves them out too.
[decks]
extra_rules = false
