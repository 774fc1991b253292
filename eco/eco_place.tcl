# Functional ECO: patch, place and global route

source [file join [file dirname [file normalize [info script]]] ../flow/common.tcl]
set ::clock_tree_built 1
open_stage 0_start 1 $repair_corners
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Keep the release's cells where they are: remember each one and its master
set start_masters {}
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# Apply the patch inside an incremental global route, so that only the touched nets are routed again
global_route -start_incremental
source $::env(ECO_PATCH)
puts [format "Patch: %d cells added, %d nets touched" [llength $eco_added] [llength [lsort -unique $eco_touched]]]

# Start each new cell at the centre of the placed cells it connects to, in a few sweeps
proc connected_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || ![$peer isPlaced]} continue
            lassign [$peer getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return {} }
    set count [llength $xs]
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double($count))}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / double($count))}]]
}

set unplaced $eco_added
for {set sweep 0} {$sweep < 10 && [llength $unplaced]} {incr sweep} {
    set left {}
    foreach inst $unplaced {
        set centre [connected_centre $inst]
        if {![llength $centre]} {
            lappend left $inst
            continue
        }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    set unplaced $left
}
if {[llength $unplaced]} { error "ECO: [llength $unplaced] new cells connect to nothing placed" }

# Clock each new register from the leaf of its nearest sibling under the same clock gate, with its scan enable
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

set chained {}
foreach flop $eco_new_flops {
    set best {}
    foreach name [dict get $eco_siblings [$flop getName]] {
        set sibling [$block findInst $name]
        if {$sibling eq "NULL"} { error "ECO: no sibling $name" }
        if {$best eq {} || [distance $flop $sibling] < [distance $flop $best]} { set best $sibling }
    }
    foreach pin {CLK SE} {
        set net [[$best findITerm $pin] getNet]
        [$flop findITerm $pin] connect $net
        lappend eco_touched [$net getName]
    }

    # Join the chain ahead of the sibling: what drove its scan input now drives the new flop's
    set sibling_in [$best findITerm SI]
    set chain_net [$sibling_in getNet]
    if {$chain_net eq "NULL"} { error "ECO: sibling [$best getName] is on no chain" }
    [$flop findITerm SI] connect $chain_net
    $sibling_in disconnect
    $sibling_in connect [[$flop findITerm QN] getNet]
    lappend eco_touched [$chain_net getName] [[[$flop findITerm QN] getNet] getName]
    lappend chained [list [$flop getName] [$best getName]]
    puts "Scan: [$flop getName] joins the chain ahead of [$best getName]"
}
global_connect

# Size the new cells for the paths they sit on, with every start cell held, then legalise them
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        $inst setDoNotTouch 1
        lappend locked $inst
    }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_cell_moves -skip_gate_cloning
detailed_placement
foreach inst $locked {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Keep the names of the start cells for the routed stage
set handle [open $report_dir/eco_start_cells.txt w]
foreach name [dict keys $start_masters] { puts $handle $name }
close $handle

# Drop the wires of the touched nets and route them again
foreach name [lsort -unique $eco_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# Report the estimated timing and save
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 > $report_dir/eco_place_setup.rpt
report_checks -path_delay min -group_path_count 10 > $report_dir/eco_place_hold.rpt
report_wns
report_tns
report_worst_slack -min
report_design_area
set handle [open $report_dir/eco_scan.txt w]
foreach pair $chained { puts $handle $pair }
close $handle
save_stage 1_eco_place
