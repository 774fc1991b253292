# Release 1.2 leakage recovery: Vt swaps by slack

source [file join [file dirname [file normalize [info script]]] ../flow/common.tcl]
source [file join [file dirname [file normalize [info script]]] kit.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]
set ::clock_tree_built 1
set mode $::env(RECOVERY_MODE)
set spef_dir $::env(RECOVERY_SPEF_DIR)
set swap_log $build_dir/swaps.tsv

# Open the layout at both repair corners on release 1.1's extracted wires, which no swap changes
open_low_power $::env(RECOVERY_IN) $::env(RECOVERY_SDC) $repair_corners
foreach corner $repair_corners {
    read_spef -corner $corner $spef_dir/${design}_$corner.spef
}
if {[info exists ::env(RECOVERY_HOOK)] && $::env(RECOVERY_HOOK) ne ""} {
    source $::env(RECOVERY_HOOK)
}
set block [ord::get_db_block]
set db [ord::get_db]
proc report_slack {label} {
    puts [format "%s: setup %.2f ps, hold %.2f ps, slew violations %d, capacitance violations %d" $label \
        [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_slack "Start of $mode"
set start_hold [worst_slack -min]
set hold_floor [expr {min($hold_guard, $start_hold)}]
if {[worst_slack -max] < $setup_guard} { error "setup is below the guard band before any swap" }

# Give the master one Vt step from this one, or nothing
proc next_master {master} {
    global vt_steps db
    foreach {from to} $vt_steps {
        if {[regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_$to" next] && [$db findMaster $next] ne "NULL"} {
            return $next
        }
    }
    return ""
}

# Every standard cell outside the clock trees may step
set clock_cells [clock_tree_cells]
set candidates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match CORE* [[$inst getMaster] getType]] || [dict exists $clock_cells [$inst getName]]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    lappend candidates $inst
}
puts "Candidates: [llength $candidates] cells, [dict size $clock_cells] clock-tree cells kept"

# Swap log of earlier steps: instance, master of release 1.1, master now
set original {}
if {[file exists $swap_log]} {
    set handle [open $swap_log]
    gets $handle
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] name from to
        dict set original $name $from
    }
    close $handle
}

proc swap {inst master} {
    if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
        error "swap of [$inst getName] to $master refused"
    }
}

# Take back the swaps of this pass on a path, on the nets that it crosses, and on the clock nets of its registers,
# whose loads a swap changed
proc take_back_on {path_ends batch_name} {
    upvar $batch_name batch
    upvar frozen frozen
    set count 0
    foreach path_end $path_ends {
        foreach point [get_property $path_end points] {
            set iterm [sta::sta_to_db_pin [get_property $point pin]]
            if {$iterm eq "NULL" || $iterm eq ""} continue
            set insts [list [$iterm getInst]]
            set nets [list [$iterm getNet]]
            foreach other [[$iterm getInst] getITerms] {
                if {[$other isClocked] || [[$other getMTerm] getName] eq "CLK"} { lappend nets [$other getNet] }
            }
            foreach net $nets {
                if {$net eq "NULL"} continue
                foreach load [$net getITerms] { lappend insts [$load getInst] }
            }
            foreach inst $insts {
                set name [$inst getName]
                if {![dict exists $batch $name]} continue
                swap $inst [dict get $batch $name]
                dict unset batch $name
                dict set frozen $name 1
                incr count
            }
        }
    }
    return $count
}

# Take back swaps until both checks clear their guards again. Paths within a margin of the guard are taken back
# too, because a take-back changes the loads of its drivers and can push a neighbouring path below the guard. Where
# no swap of the pass is found on the failing paths, the whole pass is taken back, which restores timing that met
# both guards.
proc repair_pass {batch_name} {
    upvar $batch_name batch
    upvar frozen frozen
    global setup_guard hold_floor takeback_margin block
    set taken 0
    foreach {side floor} [list max $setup_guard min $hold_floor] {
        while {[worst_slack -$side] < $floor} {
            set ends [find_timing_paths -path_delay $side -slack_max [expr {$floor + $takeback_margin}] \
                -group_path_count 200 -endpoint_path_count 1]
            set count [take_back_on $ends batch]
            if {$count == 0} {
                foreach name [dict keys $batch] {
                    swap [$block findInst $name] [dict get $batch $name]
                    dict set frozen $name 1
                    incr count
                }
                set batch {}
                puts "Took back the whole pass on $side paths"
            }
            incr taken $count
            if {$count == 0} { error "$side slack below its guard band with no swap left to take back" }
        }
    }
    if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
        error "a swap broke a slew or capacitance limit"
    }
    return $taken
}

# Step cells by slack, largest first, and take back what breaks a guard
set frozen {}
if {$mode eq "func"} {
    foreach vt_steps $vt_phases {
        foreach threshold $swap_thresholds {
            for {set pass 0} {$pass < $passes_per_threshold} {incr pass} {
                set batch {}
                foreach inst $candidates {
                    set name [$inst getName]
                    if {[dict exists $frozen $name]} continue
                    set master [[$inst getMaster] getName]
                    set next [next_master $master]
                    if {$next eq ""} continue
                    set slack [cell_slack $inst max]
                    if {$slack ne "" && $slack < $setup_guard + $threshold} continue
                    dict set batch $name $master
                    if {![dict exists $original $name]} { dict set original $name $master }
                }
                foreach name [dict keys $batch] {
                    set inst [$block findInst $name]
                    swap $inst [next_master [dict get $batch $name]]
                }
                set stepped [dict size $batch]
                set taken [repair_pass batch]
                report_slack [format "Steps %s, threshold %g ps, pass %d: %d steps, %d taken back" $vt_steps \
                    $threshold $pass $stepped $taken]
                if {[dict size $batch] == 0} break
            }
        }
    }
} else {
    # Another mode only takes back swaps that break its guards, all of them counted as one pass
    set batch {}
    foreach name [dict keys $original] {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {$master ne [dict get $original $name]} { dict set batch $name [dict get $original $name] }
    }
    set hold_floor $hold_guard
    set taken [repair_pass batch]
    report_slack "Checked in $mode: $taken swaps taken back"
}

# Write the swap log and the database
set handle [open $swap_log w]
puts $handle "instance\tfrom\tto"
set counts {}
foreach name [lsort [dict keys $original]] {
    set master [[[$block findInst $name] getMaster] getName]
    if {$master eq [dict get $original $name]} continue
    puts $handle "$name\t[dict get $original $name]\t$master"
    dict incr counts "[master_flavour [dict get $original $name]] to [master_flavour $master]"
}
close $handle
dict for {step count} $counts { puts "Swapped $step: $count" }
report_slack "End of $mode"
write_db $::env(RECOVERY_OUT)
puts "Wrote $::env(RECOVERY_OUT)"
