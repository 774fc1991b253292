# Gannet-CFR speed grade at 1474.56 MHz: the specification's limits for the flat block
kind = "block"
kit = "asap7"
cells = 100000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power of the specification scaled by the clock ratio, 1474.56 / 1228.8 = 1.2
[power.macro_mw]
fakeram_256x128 = 3.6
fakeram_32x46 = 0.6

# clocks, functional mode: clk at 48 times the sample rate
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.678168
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# clocks, scan shift mode
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# drivers and loads at every port, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

# ingress, frame timer and egress handshake inputs
[[timing.port]]
name = ["s_axis_tdata", "s_axis_tvalid", "sym_strobe", "sym_num", "m_axis_tready"]
modes = ["func"]
input_ns = [0.0, 0.366]

# egress and ingress handshake outputs
[[timing.port]]
name = ["m_axis_tdata", "m_axis_tvalid", "s_axis_tready"]
modes = ["func"]
output_ns = [0.0, 0.326]

# APB
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["prdata", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 5.0]

# scan ports while the block runs
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.366]
output_ns = [0.0, 0.326]

# every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# throughput: one symbol at the peak-list limit, four iterations, stalls counted
[[goal]]
figure = "bench_symbol_cycles"
max = 70000

# latency: first input sample to first output sample, 4416 samples of the bench's 40 cycles plus 8 cycles
[[goal]]
figure = "bench_latency_cycles"
max = 176648

# outline of the released block, 194.4 x 162.0 um, kept for the chip's floorplan
[[goal]]
figure = "die_area_um2"
max = 31500
