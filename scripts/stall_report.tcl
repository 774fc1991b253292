# Stall net report at one corner

source [file join [file dirname [file normalize [info script]]] kit_liberty.tcl]

# Read the kit's views of the corner, the routed layout, its parasitics and the constraints
set platform /opt/orfs/flow/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(STALL_CORNER)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_32x46.lef
read_kit_liberty $lib_dir $corner
read_def $::env(STALL_DEF)
if {[info exists ::env(STALL_SPEF)] && $::env(STALL_SPEF) ne ""} {
    read_spef $::env(STALL_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(STALL_SDC)
set_propagated_clock [all_clocks]

# Find the stall register and its copies beside the clock gates, where a speed grade has them
set stall_cells [get_cells -quiet {u_engine.u_peak_finder.u_queue.stall*}]
if {![llength $stall_cells]} {
    error "found no stall register"
}
set stall_names [lmap cell $stall_cells {get_full_name $cell}]
puts "Stall registers: [join $stall_names {, }]"

# Report the worst setup and hold paths that start at them
report_checks -from $stall_cells -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -from $stall_cells -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1
set from_setup [get_property [lindex [find_timing_paths -from $stall_cells -path_delay max] 0] slack]
set from_hold [get_property [lindex [find_timing_paths -from $stall_cells -path_delay min] 0] slack]

# Count the buffer and inverter stages between the register and each load
set block [ord::get_db_block]
set depth_max 0
set loads 0
proc walk {net depth} {
    global depth_max loads
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { walk [$out getNet] [expr {$depth + 1}] }
            }
        } else {
            incr loads
            if {$depth > $depth_max} { set depth_max $depth }
        }
    }
}
foreach stall_cell $stall_cells {
    set stall_inst [sta::sta_to_db_inst $stall_cell]
    foreach iterm [$stall_inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { walk [$iterm getNet] 0 }
    }
}
puts [format "STALL corner %s registers %d setup_slack_ps %.1f hold_slack_ps %.1f buffer_depth %d loads %d" \
    $corner [llength $stall_names] [expr {$from_setup}] [expr {$from_hold}] $depth_max $loads]
