# Gannet-CFR detailed route

source [file join [file dirname [file normalize [info script]]] common.tcl]
set ::clock_tree_built 1
open_stage 8_global_route 1 $repair_corners
set report_dir $build_dir/reports
file mkdir $report_dir

# Route on the tracks along the global routes
detailed_route -output_drc $report_dir/detail_route_drc.rpt -bottom_routing_layer $bottom_routing_layer \
    -top_routing_layer $top_routing_layer -droute_end_iter $detail_route_iterations -verbose 1

# Check the wires by metal
check_wiring
report_wire_length -summary -detailed_route

# Report timing on extracted wires
extract_parasitics -for_timing -ext_model_file $rc_rules
read_sdc $func_sdc
report_checks -path_delay max -group_path_count 10 > $report_dir/detail_route_setup.rpt
report_checks -path_delay min -group_path_count 10 > $report_dir/detail_route_hold.rpt
report_wns
report_tns
report_worst_slack -min
report_design_area
save_stage 9_detail_route
