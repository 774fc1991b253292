# Gannet-CFR sign-off configuration
include = "signoff/gannet_cfr.limits.toml"
design = "design.json"

[files]
synth = "build/gannet_cfr/synth/gannet_cfr.v"
def = "build/gannet_cfr/final/gannet_cfr.def"
gds = "build/gannet_cfr/final/gannet_cfr.gds"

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

# Hand-off views, equal to the ones that make handoff writes
[[rebuilt]]
committed = "views/gannet_cfr.lef"
built = "build/gannet_cfr/handoff/gannet_cfr.lef"

[[rebuilt]]
committed = "views/gannet_cfr_*.lib"
built = "build/gannet_cfr/handoff/gannet_cfr_*.lib"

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

# Hazards of the design review planted in the RTL, each caught by the bench run that covers it

# Stall missing from the clock gate of the sample register that takes the buffer's read data
[[fault]]
patch = "tests/faults/stall_sample_gate.patch"
fails = "bench:run/case=workload,gap=39,figures"

# Stall missing from one buffer macro's enable, which only the probes see because a repeated read returns the same word
[[fault]]
patch = "tests/faults/stall_buffer_enable.patch"
command = "make bench-probes SIM_THREADS=1 || { grep -h 'BENCH FAIL probe' build/bench-probes/*.log; false; }"
says = "BENCH FAIL probe stalled_enables"

# R15: refill write taking a buffer macro before the drain read
[[fault]]
patch = "tests/faults/refill_before_drain.patch"
fails = "bench:run/case=refill_gaps,gap=0"

# R14: stall gating the host port of every table, so a write in a stalled cycle is lost
[[fault]]
patch = "tests/faults/stall_gates_every_table.patch"
fails = "bench:run/case=table_stall,gap=0"

# R16: pready high under presetn and in the first pclk cycle after it
[[fault]]
patch = "tests/faults/pready_reset_high.patch"
fails = "bench:run/case=reset_apb,reset=apb"

# R2: peak list writes stopped by the stall
[[fault]]
patch = "tests/faults/stalled_peak_list.patch"
fails = "bench:run/case=workload,gap=39,figures"

# R1: gap between passes one cycle short
[[fault]]
patch = "tests/faults/short_pass_gap.patch"
fails = "bench:run/case=collisions"

# R6: symbol after a cut written into the buffer that the engine holds
[[fault]]
patch = "tests/faults/cut_takes_engine_buffer.patch"
fails = "bench:run/case=framing"

# R4: window still open at sample 2047 never pushed
[[fault]]
patch = "tests/faults/late_window_dropped.patch"
fails = "bench:run/case=collisions"

# R12: excess not clamped at zero
[[fault]]
patch = "tests/faults/unclamped_excess.patch"
fails = "bench:run/case=collisions"

# R7: ITERATIONS above the limit accepted
[[fault]]
patch = "tests/faults/iterations_unchecked.patch"
fails = "bench:run/case=range"

# R7: symbol with sym_num of 140 or more processed and not counted
[[fault]]
patch = "tests/faults/high_symbol_processed.patch"
fails = "bench:run/case=framing"

# R8: rst_n no longer sets CORE_RESET
[[fault]]
patch = "tests/faults/core_reset_unflagged.patch"
fails = "bench:run/case=reset_core_a,reset=core,case2=reset_core_b"

# R13: first strobe after reset counted as a framing error
[[fault]]
patch = "tests/faults/first_strobe_error.patch"
fails = "bench:run/case=framing"

# R11: one ingress credit more than the egress FIFO holds
[[fault]]
patch = "tests/faults/egress_credit_over.patch"
fails = "bench:run/case=smoke,bp=200"

# Planted faults of the own checks, each damaging the copy's built DEF in place
[[fault]]
name = "rotated_macro"
build = "python3 tests/faults/rotated_macro.py"
command = "python3 flow/check_floorplan.py build/gannet_cfr/6_detail_place.def --chains"
says = "FAIL  u_pulse_tables.u_table0.u_macro stands upright (E)"
needs = ["build/gannet_cfr/6_detail_place.def"]

# The routed DEF, because the placed one has no signal wires
[[fault]]
name = "keepout_wire"
build = "python3 tests/faults/keepout_wire.py"
command = "python3 flow/check_floorplan.py build/gannet_cfr/final/gannet_cfr.def --chains"
says = "FAIL  no signal wire or via on M3 in the keep-out"
needs = ["build/gannet_cfr/final/gannet_cfr.def"]

[[fault]]
name = "broken_chain"
build = "python3 tests/faults/broken_chain.py"
command = "make scan-shift LAYOUT_DEF=build/gannet_cfr/6_detail_place.def"
says = "FAIL  chain 3"
needs = ["build/gannet_cfr/6_detail_place.def"]

[[fault]]
name = "unreset_register"
build = "python3 tests/faults/unreset_register.py"
command = "make xcheck LAYOUT_DEF=build/gannet_cfr/6_detail_place.def"
says = "FAIL  m_axis_tvalid"
needs = ["build/gannet_cfr/6_detail_place.def"]

# Macro moved onto its nearest neighbour and kept upright, so only the overlap check sees it
[[fault]]
name = "overlapping_macro"
build = "python3 tests/faults/overlapping_macro.py"
command = "python3 flow/check_floorplan.py build/gannet_cfr/6_detail_place.def --chains"
says = "FAIL  u_engine.u_peak_finder.u_list.u_memory.u_macro overlaps no other macro or the keep-out"
needs = ["build/gannet_cfr/6_detail_place.def"]

# Chain wiring intact, so the trace passes and only the shift simulation fails
[[fault]]
name = "stuck_scan_enable"
build = "python3 tests/faults/stuck_scan_enable.py"
command = "make scan-shift LAYOUT_DEF=build/gannet_cfr/6_detail_place.def"
says = "MISMATCH chain 3"
needs = ["build/gannet_cfr/6_detail_place.def"]
