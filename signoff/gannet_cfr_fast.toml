# Gannet-CFR release 2.0 sign-off: the speed grade at 1474.56 MHz, a new layout in release 1.3's outline
include = "signoff/gannet_cfr_fast.limits.toml"
design = "build/fast/src/design.json"

# The grade's sources (release 1.1's with the grade's patch), their synthesis, and the grade's layout
[files]
synth = "build/fast/synth/gannet_cfr.v"
def = "build/fast/final/gannet_cfr.def"
gds = "build/fast/final/gannet_cfr.gds"

# A drop-in for release 1.3: the abstract that the chip holds
[[rebuilt]]
committed = "views/1.3/gannet_cfr.lef"
built = "build/fast/handoff/gannet_cfr.lef"

[[mode]]
name = "func"
sdc = ["constraints/gannet_cfr_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gannet_cfr_shift_1_2.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_32x46"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_out is tied low in the RTL"

[[allow]]
what = "unread_input"
names = ["penable"]
reason = "the APB front end starts a transfer at psel and completes it no earlier than its access phase, so penable carries nothing it needs"

# Resets, each through a two-flop synchroniser into each domain it acts in
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core_clk.stage1", "u_reset_core_pclk.stage1"]
modes = ["func"]
reason = "asynchronous core reset pin, synchronised into clk and into pclk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_apb_clk.stage1", "u_reset_apb_pclk.stage1"]
modes = ["func"]
reason = "asynchronous APB reset pin, synchronised into pclk and into clk"

# APB crossing, four-phase request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.host_request", "u_regfile.host_acknowledge"]
reason = "request from pclk to clk and acknowledge back, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.host_address", "u_apb_slave.host_wdata", "u_apb_slave.host_write"]
reason = "held stable while the request is up; the clk side reads them only after its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.host_rdata", "u_regfile.host_error"]
reason = "held stable while the acknowledge is up; the pclk side reads them only after its synchronised acknowledge"
