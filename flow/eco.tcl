# Gannet-CFR routed ECO

source [file join [file dirname [file normalize [info script]]] common.tcl]
set ::clock_tree_built 1
open_stage 10_fill 1 $repair_corners
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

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

# Repair only when the routed design misses, cell by cell, and route the touched nets again
if {[extract_and_time]} {
    remove_fillers
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0 -few_cells
    repair_timing -hold -hold_margin [expr {$hold_margin / 2}]

    # Legalise only the new and resized cells
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
        if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental

    detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $bottom_routing_layer \
        -top_routing_layer $top_routing_layer -droute_end_iter $detail_route_iterations -verbose 1
    filler_placement $fill_cells
    global_connect
    extract_and_time
}

# Check the routed design and return the signal nets of its markers
proc marker_nets {round} {
    global report_dir
    set block [ord::get_db_block]
    drt::check_drc -output_file $report_dir/eco_drc_$round.rpt -marker_name eco_$round
    set markers [[$block findMarkerCategory eco_$round] getAllMarkers]
    set nets {}
    foreach marker $markers {
        foreach source [$marker getSources] {
            if {[$source getTypeName] ne "dbNet"} continue
            if {[$source isSpecial] || [$source getSigType] in {POWER GROUND}} continue
            lappend nets [$source getName]
        }
    }
    set nets [lsort -unique $nets]
    puts [format "Round %d: %d markers on %d signal nets" $round [llength $markers] [llength $nets]]
    return $nets
}

# Route the nets of markers again, a bounded number of rounds
set marker_nets_left [marker_nets 0]
set first_count [llength $marker_nets_left]
set rerouted 0
for {set round 1} {$round <= $eco_route_rounds && [llength $marker_nets_left]} {incr round} {
    global_route -start_incremental
    foreach name $marker_nets_left {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $report_dir/eco_route_$round.rpt -bottom_routing_layer $bottom_routing_layer \
        -top_routing_layer $top_routing_layer -droute_end_iter $detail_route_iterations -verbose 1
    set rerouted 1
    set marker_nets_left [marker_nets $round]
}
puts "Nets with markers: $first_count before the ECO route, [llength $marker_nets_left] after"
if {$rerouted} {
    filler_placement $fill_cells
    global_connect
    extract_and_time
}

# Report the routed timing
report_checks -path_delay max -group_path_count 10 > $report_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 > $report_dir/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.rpt
report_wns
report_tns
report_worst_slack -min
report_design_area
save_stage 11_eco
