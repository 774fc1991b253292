# Gannet-CFR clock trees and timing repair

source [file join [file dirname [file normalize [info script]]] common.tcl]
open_stage 6_detail_place 1 $repair_corners
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Build the clk and pclk trees from their pins. The SRAM clock pins stay on their gated nets: each SRAM has a
# gate of its own, so the builder balances it as a gated branch of the register tree. Taken off before the tree
# and hung back after, they arrived 110 ps after the registers and hold repair took 3,300 buffers in place of 1,400.
clock_tree_synthesis -root_buf $clock_root_buffer -tree_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew

# Buffer each clock net that still drives registers straight from its pin
foreach port {clk pclk} {
    set net [[$block findBTerm $port] getNet]
    set registers [llength [lsearch -all -inline -glob [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}] *DF*]]
    if {$registers > 1} {
        insert_buffer -net [$net getName] -buffer_cell $small_clock_buffer -buffer_name ${port}_root -net_name ${port}_root
        puts "Buffered $port, which drove $registers registers without a tree"
    }
}
detailed_placement

# Read the constraints again, so that port budgets count from the mean arrival of the tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $func_sdc
report_clock_skew > $report_dir/cts_skew.rpt
report_clock_latency > $report_dir/cts_latency.rpt
report_wns
report_worst_slack -min

# Repair setup at SS and hold at FF in the functional mode
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Repair hold along the scan chains with the shift constraints
estimate_parasitics -placement
read_sdc $shift_sdc
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Report timing after the tree in the functional mode
read_sdc $func_sdc
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 > $report_dir/cts_hold.rpt
report_clock_skew >> $report_dir/cts_skew.rpt
report_wns
report_tns
report_worst_slack -min
report_design_area
save_stage 7_cts
