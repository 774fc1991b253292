# Gannet-CFR release 2.1 sign-off: the speed grade at 1474.56 MHz with a smaller netlist, a new layout in release 1.3's
# outline
include = "signoff/gannet_cfr_fast.limits.toml"
design = "build/fast_area/src/design.json"

# The release's sources (release 1.1's with the grade's patch and the release's), their synthesis, and its layout
[files]
synth = "build/fast_area/synth/gannet_cfr.v"
def = "build/fast_area/final/gannet_cfr.def"
gds = "build/fast_area/final/gannet_cfr.gds"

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

# A drop-in for release 1.3: the abstract that the chip holds
[[rebuilt]]
committed = "views/1.3/gannet_cfr.lef"
built = "build/fast_area/handoff/gannet_cfr.lef"

# Hand-off views of release 2.1. The gate netlist and parasitics are rebuilt and not committed: the own checks compare
# them with their committed SHA-256 (views/2.1/gannet_cfr.sha256, make area-check-view-sums).
[[rebuilt]]
committed = "views/2.1/gannet_cfr.lef"
built = "build/fast_area/handoff/gannet_cfr.lef"

[[rebuilt]]
committed = "views/2.1/gannet_cfr_*.lib"
built = "build/fast_area/handoff/gannet_cfr_*.lib"

[[rebuilt]]
committed = "views/2.1/shift/gannet_cfr_*.lib"
built = "build/fast_area/handoff/shift/gannet_cfr_*.lib"

[[rebuilt]]
committed = "views/2.1/gannet_cfr_func.sdc"
built = "build/fast_area/handoff/gannet_cfr_func.sdc"

[[rebuilt]]
committed = "views/2.1/gannet_cfr_shift.sdc"
built = "build/fast_area/handoff/gannet_cfr_shift.sdc"

# Goals of release 2.1, set from release 2.0's tables of run r30 before the first attempt. Routed, the cells may take
# 58.0% of the core with the taps (61.7% less the 3.7 points from 56.7% to the specification's 53%), which leaves
# 6,338 um2 to the standard cells beside 11,303.9 um2 of macros and 70 um2 of taps.
[[goal]]
figure = "cell_area_um2"
max = 6338

# The logic's power on the workload at TT, 21.82 mW in release 2.0, falls by at least half the share of the
# starting cell area that goes (18.7%), to 19.78 mW. The sign-off's power adds the specification's 29.4 mW of SRAM
# power to the 5.48 mW that the SRAMs' views give, neither of which changes, so power_mw may reach 54.66 mW.
[[goal]]
figure = "power_mw"
max = 54.66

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

# Faults of the grade's RTL, moved onto the release's sources by make area-faults, each caught by the bench run named
# Even read-to-write-back latency, which elaboration refuses
[[fault]]
patch = "area/faults/even_latency.patch"
fails = "bench:run/case=collisions"

# Even latency with the elaboration check taken out, so a buffer macro is read and written in one cycle
[[fault]]
patch = "area/faults/even_latency_unchecked.patch"
fails = "bench:run/case=workload,gap=39,figures"

# A stage of the excess held by the stall, which stops the only unit that drains the queue
[[fault]]
patch = "area/faults/stall_held_excess.patch"
fails = "bench:run/case=collisions"

# One stall copy a cycle late
[[fault]]
patch = "area/faults/stall_copy_broken.patch"
fails = "bench:run/case=collisions"

# Two ingress credits more than the egress holds
[[fault]]
patch = "area/faults/egress_credit_over.patch"
fails = "bench:run/case=smoke,bp=200"

# Hazards of the design review, written anew for the grade's sources where release 1.0's patches no longer apply
# R1: gap between passes one cycle short
[[fault]]
patch = "area/faults/short_pass_gap.patch"
fails = "bench:run/case=collisions"

# Stall copy missing from one buffer macro's enable, which only the probes see because a repeated read returns the
# same word
[[fault]]
patch = "area/faults/stall_buffer_enable.patch"
command = "make area-bench-probes AREA_KEEP_SRC=1 || { grep -h 'BENCH FAIL probe' build/fast_area/bench-probes/*.log; false; }"
says = "BENCH FAIL probe stalled_enables"

# Stall copy missing from the clock gate of the sample register that takes the buffer's read data
[[fault]]
patch = "area/faults/stall_sample_gate.patch"
fails = "bench:run/case=workload,gap=39,figures"

# R12: excess not clamped at zero
[[fault]]
patch = "area/faults/unclamped_excess.patch"
fails = "bench:run/case=collisions"

# Faults of releases 1.0 and 1.1 that apply to the grade's sources, moved onto the release's as well
# R15: refill write taking a buffer macro before the drain read
[[fault]]
patch = "area/faults/refill_before_drain.patch"
fails = "bench:run/case=refill_gaps,gap=0,race"

# R14: stall gating the host port of every table, so a write in a stalled cycle is lost
[[fault]]
patch = "area/faults/stall_gates_every_table.patch"
fails = "bench:run/case=table_stall,gap=0"

# R16: pready high under presetn and in the first pclk cycle after it
[[fault]]
patch = "area/faults/pready_reset_high.patch"
fails = "bench:run/case=reset_apb,reset=apb"

# R2: peak list writes stopped by the stall
[[fault]]
patch = "area/faults/stalled_peak_list.patch"
fails = "bench:run/case=workload,gap=39,figures"

# R6: symbol after a cut written into the buffer that the engine holds
[[fault]]
patch = "area/faults/cut_takes_engine_buffer.patch"
fails = "bench:run/case=framing"

# R4: window still open at sample 2047 never pushed, written for the release's scan
[[fault]]
patch = "area/own_faults/late_window_dropped.patch"
fails = "bench:run/case=collisions"

# R7: ITERATIONS above the limit accepted
[[fault]]
patch = "area/faults/iterations_unchecked.patch"
fails = "bench:run/case=range"

# R7: symbol with sym_num of 140 or more processed and not counted
[[fault]]
patch = "area/faults/high_symbol_processed.patch"
fails = "bench:run/case=framing"

# R8: rst_n no longer sets CORE_RESET
[[fault]]
patch = "area/faults/core_reset_unflagged.patch"
fails = "bench:run/case=reset_core_a,reset=core,case2=reset_core_b"

# R13: first strobe after reset counted as a framing error
[[fault]]
patch = "area/faults/first_strobe_error.patch"
fails = "bench:run/case=framing"

# LAST_SYMBOL names the processed symbol before the last one
[[fault]]
patch = "area/faults/last_symbol_late.patch"
fails = "bench:run/case=config_live"

# VALID of LAST_SYMBOL never set
[[fault]]
patch = "area/faults/last_symbol_never_valid.patch"
fails = "bench:run/case=reset_core_a,reset=core,case2=reset_core_b"

# VALID of LAST_SYMBOL set by rst_n
[[fault]]
patch = "area/faults/last_symbol_valid_at_reset.patch"
fails = "bench:run/case=reset_core_a,reset=core,case2=reset_core_b"

# Table bits of LAST_SYMBOL swapped, so table 1 reads as table 2
[[fault]]
patch = "area/faults/last_symbol_table_swapped.patch"
fails = "bench:run/case=config_live"

# Table of LAST_SYMBOL taken from the schedule entry at the end of processing, which the host rewrote meanwhile
[[fault]]
patch = "area/faults/last_symbol_live_table.patch"
fails = "bench:run/case=refill_gaps,gap=0,race"

# A symbol released unprocessed still updates LAST_SYMBOL
[[fault]]
patch = "area/faults/last_symbol_bypass_updates.patch"
fails = "bench:run/case=bypass"

# LAST_SYMBOL updated at the start of processing, ahead of the figures
[[fault]]
patch = "area/faults/last_symbol_at_start.patch"
fails = "bench:run/case=refill_gaps,gap=0,race"

# Faults of the release's arithmetic
# The increment of the top digit's row lost from the I sum of the apply lanes
[[fault]]
patch = "area/own_faults/lane_increment_lost.patch"
fails = "bench:run/case=collisions"

# The row 2w of a negative half lost from the scan's squares
[[fault]]
patch = "area/own_faults/square_sign_row_lost.patch"
fails = "bench:run/case=saturation"

# ingress_ready leaving reset high, so the framer takes a beat that s_axis_tready did not accept in the first cycle
# after rst_n; only the ingress reset bench offers a beat then, and the sign-off runs that bench in its coverage and
# mutants checks only, so the fault's command runs it
[[fault]]
patch = "area/faults/ingress_ready_reset_high.patch"
command = "make area-bench-reset AREA_KEEP_SRC=1 || { grep -h 'BENCH FAIL' build/fast_area/bench-reset/*.log; false; }"
says = "BENCH FAIL egress beat 0"

# Faults of the own checks, each damaging the copy's built files in place
# A register left off its chain, which the scan shift must see
[[fault]]
name = "unchained_flop"
build = "python3 eco/faults/unchained_flop.py build/fast_area/final/gannet_cfr.def"
command = "make scan-shift LAYOUT_DEF=build/fast_area/final/gannet_cfr.def"
says = "FAIL  chains hold"
needs = ["build/fast_area/final/gannet_cfr.def"]

# Two flops moved from one chain of clk to another
[[fault]]
name = "unbalanced_chains"
build = "python3 fast/faults/unbalanced_chains.py build/fast_area/final/gannet_cfr.def"
command = "python3 flow/check_floorplan.py build/fast_area/final/gannet_cfr.def --chains --balance"
says = "FAIL  7 chains on clk"
needs = ["build/fast_area/final/gannet_cfr.def"]

# A block wire left in the corridor
[[fault]]
name = "corridor_wire"
build = "python3 fast/faults/corridor_wire.py build/fast_area/final/gannet_cfr.def"
command = "make area-check-access"
says = "FAIL  corridor"
needs = ["build/fast_area/final/gannet_cfr.def", "build/fast_area/handoff/gannet_cfr.lef"]

# A landing left under the abstract's M5 obstruction, which the drop-in abstract must see
[[fault]]
name = "landing_obstructed"
build = "python3 monitor/faults/landing_obstructed.py build/fast_area/handoff/gannet_cfr.lef"
fails = "rebuilt"

# The gate netlist changed after its sums were recorded, which the own check of the sums must see
[[fault]]
name = "netlist_altered"
build = "sed -i 's/^module gannet_cfr/module  gannet_cfr/' build/fast_area/handoff/gannet_cfr.v"
command = "make area-check-view-sums"
says = "FAIL  build/fast_area/handoff/gannet_cfr.v: SHA-256"
needs = ["build/fast_area/handoff/gannet_cfr.v", "build/fast_area/handoff/gannet_cfr_SS.spef",
    "build/fast_area/handoff/gannet_cfr_TT.spef", "build/fast_area/handoff/gannet_cfr_FF.spef"]
