# Gannet-CFR release 1.3 sign-off: release 1.2's layout with the monitor corridor and supply landings
include = "signoff/gannet_cfr.limits.toml"
design = "build/last_symbol/src/design.json"

# Release 1.1's patched sources and their synthesis, and the layout that the monitor stage writes
[files]
synth = "build/last_symbol/synth/gannet_cfr.v"
def = "build/monitor_access/final/gannet_cfr.def"
gds = "build/monitor_access/final/gannet_cfr.gds"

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

# A metal-only change: cells, pins and the clock tree stay release 1.2's. The supply pins gain the landings over
# the keep-out, and their M9 shapes are held by the abstract's comparison with views/1.3/gannet_cfr.lef.
[frozen]
start = "build/low_power/final/gannet_cfr.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "the monitor stage reroutes the nets that cross the corridor and adds supply landings; no cell changes"

# Hand-off views of release 1.3
[[rebuilt]]
committed = "views/1.3/gannet_cfr.lef"
built = "build/monitor_access/handoff/gannet_cfr.lef"

[[rebuilt]]
committed = "views/1.3/gannet_cfr_*.lib"
built = "build/monitor_access/handoff/gannet_cfr_*.lib"

[[rebuilt]]
committed = "views/1.3/shift/gannet_cfr_*.lib"
built = "build/monitor_access/handoff/shift/gannet_cfr_*.lib"

# No cell may change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The survey of release 1.2's layout (r21) finds 135 nets with an M5 shape or a V4 or V5 cut in the corridor or its
# spacing. A via stack that leaves the corridor changes the net's M4 and M6 segments, and can meet another net's
# wire on that track: 115 more nets have an M4 or M6 wire on the track of such a via, within half the corridor's
# width and the wide-metal spacing beyond its edges. Every one of them may be rerouted, and no other net.
[[goal]]
figure = "nets_rerouted"
max = 250

# Release 1.2's power goals, which the corridor's longer wires must not undo
[[goal]]
figure = "cell_leakage_mw"
value = "leakage_power_mw - 1.1601"
max = 0.0436

[[goal]]
figure = "leakage_power_mw"
max = 1.2037

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 11.99

[[mode]]
name = "func"
sdc = ["constraints/gannet_cfr_func.sdc"]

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

# Release 1.1's faults in the LAST_SYMBOL register, each caught by the bench run named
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
build = "python3 eco/faults/unchained_flop.py build/monitor_access/final/gannet_cfr.def"
command = "make scan-shift LAYOUT_DEF=build/monitor_access/final/gannet_cfr.def"
says = "FAIL  chains hold"
needs = ["build/monitor_access/final/gannet_cfr.def"]

# A leaf buffer of the clk tree swapped to RVT
[[fault]]
name = "clock_buffer_swapped"
build = "python3 recovery/faults/clock_buffer_swapped.py build/monitor_access/final/gannet_cfr.def"
fails = "frozen"

# Faults of the monitor stage
# A block wire left in the corridor, which the own access check must see
[[fault]]
name = "corridor_wire"
build = "python3 monitor/faults/corridor_wire.py build/monitor_access/final/gannet_cfr.def"
command = "make ma-check-access"
says = "FAIL  corridor"
needs = ["build/monitor_access/final/gannet_cfr.def", "build/monitor_access/handoff/gannet_cfr.lef",
         "build/monitor_access/nets.txt"]

# A cell next to the corridor moved by the reroute
[[fault]]
name = "cell_moved"
build = "python3 monitor/faults/cell_moved.py build/monitor_access/final/gannet_cfr.def"
fails = "frozen"

# A landing left under the abstract's M5 obstruction
[[fault]]
name = "landing_obstructed"
build = "python3 monitor/faults/landing_obstructed.py build/monitor_access/handoff/gannet_cfr.lef"
fails = "rebuilt"
