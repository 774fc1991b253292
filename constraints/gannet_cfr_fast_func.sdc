# Gannet-CFR functional mode, speed grade at 1474.56 MHz

# Clocks
# Keep the period at 48 times the sample rate, 678.168 ps, not rounded up
set clk_period 678.168
set pclk_period 10000.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Test mode
# Hold test_mode low because it only selects the scan configuration.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low because the block never shifts while it runs; the shift mode times the chains.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the SRAMs by 10% because their Liberty has a typical corner only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set pclk_reference [at_mean_arrival pclk]

# Ingress and frame timer
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid sym_strobe sym_num[*]}]
set_input_delay {*}$clk_reference -max 366 $stream_inputs
set_input_delay {*}$clk_reference -min 0 $stream_inputs
set_output_delay {*}$clk_reference -max 326 [get_ports s_axis_tready]
set_output_delay {*}$clk_reference -min 0 [get_ports s_axis_tready]

# Egress
set_input_delay {*}$clk_reference -max 366 [get_ports m_axis_tready]
set_input_delay {*}$clk_reference -min 0 [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_output_delay {*}$clk_reference -max 326 $stream_outputs
set_output_delay {*}$clk_reference -min 0 $stream_outputs

# Scan ports
# Chains 0 to 6 hold clk flops and chain 7 the pclk flops, so each port is timed against its chain's clock.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_reference -max 366 $clk_scan_in
set_input_delay {*}$clk_reference -min 0 $clk_scan_in
set_output_delay {*}$clk_reference -max 326 $clk_scan_out
set_output_delay {*}$clk_reference -min 0 $clk_scan_out
set_input_delay {*}$pclk_reference -max 366 [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_reference -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_reference -max 326 [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_reference -min 0 [get_ports {scan_out[7]}]

# APB
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$pclk_reference -max 5000 $apb_inputs
set_input_delay {*}$pclk_reference -min 0 $apb_inputs
set_output_delay {*}$pclk_reference -max 5000 $apb_outputs
set_output_delay {*}$pclk_reference -min 0 $apb_outputs

# Asynchronous resets
# Bound each reset pin to its synchroniser first stages within one core clock period. The pins are asynchronous
# to both clocks, so they have no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Hold is meaningless at an asynchronous reset pin, because its synchronisers resolve the edge.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# Bound the APB request, acknowledge and held data to one core clock period. The data is stable for at least two
# cycles of the receiving clock before the synchronised handshake reads it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold across the handshake is covered by the synchronisers and the held data.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Bound the acknowledge and read data back to the APB registers likewise.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [all_registers -clock pclk]
# Hold across the handshake is covered by the synchronisers and the held data.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
