# Gannet-CFR release 1.1 sign-off: release 1.0's layout with the LAST_SYMBOL ECO
include = ["signoff/gannet_cfr.limits.toml", "signoff/gannet_cfr_last_symbol.frozen.toml"]
design = "build/last_symbol/src/design.json"

# The patched sources, their synthesis, and the layout that the ECO stage writes
[files]
synth = "build/last_symbol/synth/gannet_cfr.v"
def = "build/last_symbol/final/gannet_cfr.def"
gds = "build/last_symbol/final/gannet_cfr.gds"

# The ingress reset bench beside the bench of the design description: rst_n in mid-traffic with the first beat of
# the next symbol offered through the reset and its release, which falls at a different phase of clk in each run
[[extra_bench]]
top = "gannet_cfr_reset_tb"
files = ["tb/gannet_cfr_reset_tb.sv"]
plusargs = [
  "+case=reset_ingress_a +case2=reset_ingress_b +phase=10",
  "+case=reset_ingress_a +case2=reset_ingress_b +phase=35 +gap=2",
  "+case=reset_ingress_a +case2=reset_ingress_b +phase=60 +bp=20",
  "+case=reset_ingress_a +case2=reset_ingress_b +phase=85 +gap=1 +bp=5",
]

# Hand-off views of release 1.1
[[rebuilt]]
committed = "views/1.1/gannet_cfr.lef"
built = "build/last_symbol/handoff/gannet_cfr.lef"

[[rebuilt]]
committed = "views/1.1/gannet_cfr_*.lib"
built = "build/last_symbol/handoff/gannet_cfr_*.lib"

[[rebuilt]]
committed = "views/1.1/shift/gannet_cfr_*.lib"
built = "build/last_symbol/handoff/shift/gannet_cfr_*.lib"

# The frozen table is generated from the patch, so it must equal what the patch gives
[[rebuilt]]
committed = "signoff/gannet_cfr_last_symbol.frozen.toml"
built = "build/last_symbol/patch/frozen.toml"

# ECO size, from the patch: 209 gates and 11 registers copied in, up to 80 buffers that repair may add for the
# new paths, and the 178 gates that the new cones replace. No start cell may move or change size.
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets whose pins the patch changes (860), the clock, scan-enable and chain nets of the new registers (33), the nets
# of repair buffers (up to 160), and room for about 450 neighbours that the router may move
[[goal]]
figure = "nets_rerouted"
max = 1500

[[mode]]
name = "func"
sdc = ["constraints/gannet_cfr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gannet_cfr_shift.sdc"]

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

# Faults in the new register, each caught by the bench run named
# LAST_SYMBOL names the processed symbol before the last one
[[fault]]
patch = "eco/last_symbol/faults/last_symbol_late.patch"
fails = "bench:run/case=config_live"

# VALID of LAST_SYMBOL never set
[[fault]]
patch = "eco/last_symbol/faults/last_symbol_never_valid.patch"
fails = "bench:run/case=reset_core_a,reset=core,case2=reset_core_b"

# VALID of LAST_SYMBOL set by rst_n
[[fault]]
patch = "eco/last_symbol/faults/last_symbol_valid_at_reset.patch"
fails = "bench:run/case=reset_core_a,reset=core,case2=reset_core_b"

# Table bits of LAST_SYMBOL swapped, so table 1 reads as table 2
[[fault]]
patch = "eco/last_symbol/faults/last_symbol_table_swapped.patch"
fails = "bench:run/case=config_live"

# Table of LAST_SYMBOL taken from the schedule entry at the end of processing, which the host rewrote meanwhile
[[fault]]
patch = "eco/last_symbol/faults/last_symbol_live_table.patch"
fails = "bench:run/case=refill_gaps,gap=0,race"

# A symbol released unprocessed still updates LAST_SYMBOL
[[fault]]
patch = "eco/last_symbol/faults/last_symbol_bypass_updates.patch"
fails = "bench:run/case=bypass"

# LAST_SYMBOL updated at the start of processing, ahead of the figures
[[fault]]
patch = "eco/last_symbol/faults/last_symbol_at_start.patch"
fails = "bench:run/case=refill_gaps,gap=0,race"

# A new register left off its chain, which the scan shift must see
[[fault]]
name = "unchained_flop"
build = "python3 eco/faults/unchained_flop.py"
command = "make scan-shift LAYOUT_DEF=build/last_symbol/final/gannet_cfr.def"
says = "FAIL  chains hold"
needs = ["build/last_symbol/final/gannet_cfr.def"]
