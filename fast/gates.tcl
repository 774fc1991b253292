# Engine clock gates at the leaves

set block [ord::get_db_block]
set db [ord::get_db]
set gate_master [$db findMaster $grade_gate_master]
set buffer_master [$db findMaster $grade_gate_root_buffer]

# Split loads into groups of neighbours, halving along the wider side
proc split_loads {loads size} {
    if {[llength $loads] <= $size} { return [list $loads] }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] [split_loads [lrange $sorted $half end] $size]
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Copy each engine gate for every group of neighbouring registers that it or a buffer below it drives, on the
# clock that reaches that driver, and keep a buffer in the gate's place while buffers remain below it. The tree is
# then built over the copies, so each copy's clock pin sees nearly the leaf clock and the stall reaches the
# enables in most of a period.
set copies 0
foreach gate_name $grade_cloned_gates {
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} { error "no clock gate $gate_name" }
    set clock_net [[$gate findITerm CLK] getNet]
    set gated_net [[$gate findITerm GCLK] getNet]
    set enable_net [[$gate findITerm ENA] getNet]
    set test_net [[$gate findITerm SE] getNet]

    # Find every driver in the branch with its register loads
    set drivers {}
    set pending [list $gate]
    while {[llength $pending]} {
        set driver [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set net [output_net $driver]
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend pending $inst
            } else {
                lassign [$inst getLocation] x y
                lappend loads [list $iterm $x $y]
            }
        }
        if {[llength $loads]} { lappend drivers [list $driver $loads] }
    }

    # Put a gate copy in front of each group of registers, on the driver's own input clock
    set group_count 0
    foreach entry $drivers {
        lassign $entry driver loads
        set source_net [expr {$driver eq $gate ? $clock_net : [input_net $driver]}]
        foreach group [split_loads $loads $grade_gate_group] {
            set name ${gate_name}_leaf$group_count
            set copy [odb::dbInst_create $block $gate_master $name]
            set leaf_net [odb::dbNet_create $block ${name}_gclk]
            $leaf_net setSigType CLOCK
            [$copy findITerm CLK] connect $source_net
            [$copy findITerm ENA] connect $enable_net
            [$copy findITerm SE] connect $test_net
            [$copy findITerm GCLK] connect $leaf_net
            set x 0
            set y 0
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $leaf_net
                set x [expr {$x + [lindex $load 1]}]
                set y [expr {$y + [lindex $load 2]}]
            }
            $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $copy setPlacementStatus PLACED
            incr group_count
        }

        # Drop a buffer that drives nothing now
        if {$driver ne $gate} {
            set net [output_net $driver]
            set left 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { incr left }
            }
            if {!$left} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
            }
        }
    }

    # Put a buffer where the gate stood, if the gate still drives buffers
    if {[llength [$gated_net getITerms]] > 1} {
        set buffer [odb::dbInst_create $block $buffer_master ${gate_name}_root]
        [$buffer findITerm A] connect $clock_net
        [$buffer findITerm Y] connect $gated_net
        lassign [$gate getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        odb::dbInst_destroy $gate
    } else {
        odb::dbInst_destroy $gate
        odb::dbNet_destroy $gated_net
    }
    puts "Split $gate_name into $group_count copies at [llength $drivers] drivers"
    incr copies $group_count
}
puts "Made $copies engine clock gate copies"

# Legalise the copies, then buffer the enables that now reach every copy, and repair setup as placement does
detailed_placement
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
