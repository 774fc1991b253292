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

# Find the pin bands and nets of the turned tables, whose markers stay
set table_bands {}
set table_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $table_master} continue
    if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
    set band {}
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$term getNet] ne "NULL"} { dict set table_nets [[$term getNet] getName] 1 }
        set box [$term getBBox]
        if {$band eq ""} {
            set band [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $band x0 y0 x1 y1
            set band [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
    }
    set margin [dbu $table_band_margin]
    lassign $band x0 y0 x1 y1
    lappend table_bands [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    puts [format "Pin band of %s: %.3f %.3f %.3f %.3f um" [$inst getName] [um $x0] [um $y0] [um $x1] [um $y1]]
}

# Check the routed design and return the signal nets of markers away from the turned tables
# A table net's marker on the pins' access layers stays, because routing it again only moves it along the pin edge.
proc stray_marker_nets {round} {
    global report_dir table_bands table_nets table_access_layers
    set block [ord::get_db_block]
    drt::check_drc -output_file $report_dir/eco_drc_$round.rpt -marker_name eco_$round
    set markers [[$block findMarkerCategory eco_$round] getAllMarkers]
    set nets {}
    set stray 0
    foreach marker $markers {
        set box [$marker getBBox]
        set banded 0
        foreach band $table_bands {
            lassign $band x0 y0 x1 y1
            if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                set banded 1
                break
            }
        }
        if {$banded} continue
        set marker_nets {}
        foreach source [$marker getSources] {
            if {[$source getTypeName] ne "dbNet"} continue
            if {[$source isSpecial] || [$source getSigType] in {POWER GROUND}} continue
            lappend marker_nets [$source getName]
        }
        if {$marker_nets eq ""} continue
        set layer [$marker getTechLayer]
        set layer_name [expr {$layer eq "NULL" ? "-" : [$layer getName]}]
        set tabled 0
        foreach name $marker_nets {
            if {[dict exists $table_nets $name] && $layer_name in $table_access_layers} { set tabled 1 }
        }
        if {$tabled} continue
        incr stray
        puts [format "  stray marker on %s at %.3f %.3f um: %s" $layer_name \
            [um [$box xMin]] [um [$box yMin]] [join $marker_nets {, }]]
        lappend nets {*}$marker_nets
    }
    set nets [lsort -unique $nets]
    puts [format "Round %d: %d markers, %d stray on %d nets" $round [llength $markers] $stray [llength $nets]]
    return $nets
}

# Route the nets of stray markers again, a bounded number of rounds
set stray_nets [stray_marker_nets 0]
set first_count [llength $stray_nets]
set rerouted 0
for {set round 1} {$round <= $eco_route_rounds && [llength $stray_nets]} {incr round} {
    global_route -start_incremental
    foreach name $stray_nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental

    # Hold the other table nets while routing, because the router otherwise rips up their pin markers and leaves shorts
    set held [lmap name [dict keys $table_nets] { expr {$name in $stray_nets ? [continue] : $name} }]
    foreach name $held {
        [$block findNet $name] setWireType FIXED
    }
    detailed_route -output_drc $report_dir/eco_route_$round.rpt -bottom_routing_layer $bottom_routing_layer \
        -top_routing_layer $top_routing_layer -droute_end_iter $detail_route_iterations -verbose 1
    foreach name $held {
        [$block findNet $name] setWireType ROUTED
    }
    set rerouted 1
    set stray_nets [stray_marker_nets $round]
}
puts "Nets with stray markers: $first_count before the ECO route, [llength $stray_nets] after"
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
