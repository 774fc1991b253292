# Functional ECO: detailed route, routed repair and fill

source [file join [file dirname [file normalize [info script]]] ../flow/common.tcl]
set ::clock_tree_built 1
open_stage 1_eco_place 1 $repair_corners
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Route what the patch left open, on the global routes
detailed_route -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer $bottom_routing_layer \
    -top_routing_layer $top_routing_layer -droute_end_iter $detail_route_iterations -verbose 1

# Time the routed design on extracted wires
proc extract_and_time {} {
    global rc_rules func_sdc
    extract_parasitics -for_timing -ext_model_file $rc_rules
    read_sdc $func_sdc
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set slews [sta::max_slew_violation_count]
    puts [format "Routed slack: setup %.2f, hold %.2f, slew violations %d" $setup $hold $slews]
    expr {$setup < 0 || $hold < 0 || $slews > 0}
}

# Repair a routed miss with new cells only, and route the touched nets again
set start_cells {}
set handle [open $report_dir/eco_start_cells.txt]
foreach name [split [string trim [read $handle]] "\n"] { dict set start_cells $name 1 }
close $handle
set rounds 0
while {[extract_and_time] && $rounds < $eco_route_rounds} {
    incr rounds
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_cells [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        $inst setDoNotTouch 1
        lappend locked $inst
    }
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0 -skip_cell_moves
    repair_timing -hold -hold_margin 0 -hold_missed_only
    detailed_placement
    foreach inst $locked {
        $inst setDoNotTouch 0
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    detailed_route -output_drc $report_dir/eco_route_drc_$rounds.rpt -bottom_routing_layer $bottom_routing_layer \
        -top_routing_layer $top_routing_layer -droute_end_iter $detail_route_iterations -verbose 1
}

# Fill the rows again and report
filler_placement $fill_cells
global_connect
check_placement -verbose
extract_and_time
report_checks -path_delay max -group_path_count 10 > $report_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 > $report_dir/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.rpt
report_wns
report_tns
report_worst_slack -min
report_design_area
save_stage 11_eco
