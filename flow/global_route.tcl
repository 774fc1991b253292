# Gannet-CFR global route

source [file join [file dirname [file normalize [info script]]] common.tcl]
set ::clock_tree_built 1
open_stage 7_cts 1 $repair_corners
set report_dir $build_dir/reports
file mkdir $report_dir

# Route on a grid of gcells, which stops on any overflow
global_route -congestion_iterations $congestion_iterations -congestion_report_file $report_dir/congestion.rpt \
    -verbose

# Report timing on the routes
estimate_parasitics -global_routing
read_sdc $func_sdc
report_wns
report_tns
report_worst_slack -min

# Repair setup and hold on the routes, and route the changes again
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Check antennas, for which the kit has no rules
check_antennas

# Report routed timing and usage
report_wire_length -summary -global_route
report_checks -path_delay max -group_path_count 10 > $report_dir/global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 > $report_dir/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_electrical.rpt
report_wns
report_tns
report_worst_slack -min
report_design_area
save_stage 8_global_route
