# Gannet-CFR detailed placement and placed timing

source [file join [file dirname [file normalize [info script]]] common.tcl]
open_stage 5_scan_stitch
set report_dir $build_dir/reports
file mkdir $report_dir

# Put a buffer on every port, so that no port meets logic straight
buffer_ports

# Keep each port's net to its one buffer, because timing repair after the tree removed some port buffers.
# Clock ports and the scan enable, which feeds its own trunk of buffers, stay free for the tree and repair.
foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getName] in {clk pclk} || [llength [$net getITerms]] != 1} continue
    $net setDoNotTouch 1
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Repair setup at SS, then legalise
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# Report placed timing at SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 > $report_dir/placed_setup.rpt
report_checks -path_delay min -group_path_count 10 > $report_dir/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/placed_electrical.rpt
report_wns
report_tns
report_worst_slack -min
report_design_area
save_stage 6_detail_place
