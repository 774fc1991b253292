# Gannet-CFR release 1.2 sign-off: release 1.1's layout with Vt swaps for leakage
include = "signoff/gannet_cfr.limits.toml"
design = "build/last_symbol/src/design.json"

# Release 1.1's patched sources and their synthesis, and the layout that the recovery stage writes
[files]
synth = "build/last_symbol/synth/gannet_cfr.v"
def = "build/low_power/final/gannet_cfr.def"
gds = "build/low_power/final/gannet_cfr.gds"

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

# Swaps change masters only: no cell, pin or wire may move
[frozen]
start = "build/last_symbol/final/gannet_cfr.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
reason = "the recovery stage only swaps masters between Vt flavours of one footprint, outside the clock trees"

# Hand-off views of release 1.2. The abstract must stay release 1.1's, byte for byte.
[[rebuilt]]
committed = "views/1.1/gannet_cfr.lef"
built = "build/low_power/handoff/gannet_cfr.lef"

[[rebuilt]]
committed = "views/1.2/gannet_cfr.lef"
built = "build/low_power/handoff/gannet_cfr.lef"

[[rebuilt]]
committed = "views/1.2/gannet_cfr_*.lib"
built = "build/low_power/handoff/gannet_cfr_*.lib"

[[rebuilt]]
committed = "views/1.2/shift/gannet_cfr_*.lib"
built = "build/low_power/handoff/shift/gannet_cfr_*.lib"

# Goals of release 1.2, sized from release 1.1's sign-off power at TT on the workload (41.462 mW, of which 29.372 mW
# macros, leakage 1.247 mW) and from its cell slack, and set before the recovery's power was measured.
# The SRAMs' Liberty gives each of the nine macros a fixed 0.1289 mW of leakage, 1.160 mW together and 93% of
# release 1.1's leakage, which no swap reaches. The stage halves the standard cells' leakage (0.0872 mW) instead.
[[goal]]
figure = "cell_leakage_mw"
value = "leakage_power_mw - 1.1601"
max = 0.0436

[[goal]]
figure = "leakage_power_mw"
max = 1.2037

# Logic power, 12.090 mW in release 1.1, falls by 0.10 mW: at least 0.044 mW from the leakage goal, and 0.06 mW, half
# of what the registers' clock pins give. Their RVT energy is 2.6% below LVT at the smallest slew, on 7.05 mW of
# sequential power of which the slack lets about two thirds step. Only half is counted, because RVT drivers give
# slower edges and so more internal power in the cells that they drive.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 11.99

# Swaps within one footprint: no cell added, removed or moved, and no net rerouted. At most every standard cell
# outside the clock trees (37,979, with the 157 tie cells 38,136) changes its master.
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
max = 38136

[[goal]]
figure = "nets_rerouted"
max = 0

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
build = "python3 eco/faults/unchained_flop.py build/low_power/final/gannet_cfr.def"
command = "make scan-shift LAYOUT_DEF=build/low_power/final/gannet_cfr.def"
says = "FAIL  chains hold"
needs = ["build/low_power/final/gannet_cfr.def"]

# Faults of the recovery stage. Their builds run the stage on release 1.1's layout as it stands in the copy, and
# do not remake it.
# No cell steps, so release 1.2 keeps release 1.1's masters: its timing models then differ from the committed ones.
# A fault cannot name the goals check, which the leakage goal would fail too.
[[fault]]
patch = "recovery/faults/recovery_not_applied.patch"
build = "make -o build/last_symbol/12_final.odb lp-handoff lp-handoff-shift"
fails = "rebuilt"
needs = ["build/last_symbol/12_final.odb", "build/last_symbol/final/gannet_cfr_SS.spef",
         "build/last_symbol/final/gannet_cfr_FF.spef"]

# The guard band below zero, so the swaps miss setup
[[fault]]
patch = "recovery/faults/setup_guard_dropped.patch"
build = "make -o build/last_symbol/12_final.odb lp-final"
fails = "slack"
needs = ["build/last_symbol/12_final.odb", "build/last_symbol/final/gannet_cfr_SS.spef",
         "build/last_symbol/final/gannet_cfr_FF.spef"]

# A leaf buffer of the clk tree swapped to RVT
[[fault]]
name = "clock_buffer_swapped"
build = "python3 recovery/faults/clock_buffer_swapped.py"
fails = "frozen"

# The abstract keeps the RVT implant obstructions
[[fault]]
patch = "recovery/faults/abstract_keeps_rvt.patch"
build = "rm -rf build/low_power/handoff && make -o build/low_power/12_final.odb lp-handoff"
fails = "rebuilt"
needs = ["build/low_power/12_final.odb", "build/low_power/final/gannet_cfr.def", "build/low_power/final/gannet_cfr.v",
         "build/low_power/final/gannet_cfr_SS.spef", "build/low_power/final/gannet_cfr_FF.spef",
         "build/low_power/final/gannet_cfr_TT.spef"]
