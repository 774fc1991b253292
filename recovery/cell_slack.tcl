# Worst slack of each cell at one corner and mode

source [file join [file dirname [file normalize [info script]]] ../flow/common.tcl]
source [file join [file dirname [file normalize [info script]]] kit.tcl]
set ::clock_tree_built 1
set corner $::env(SLACK_CORNER)
set check $::env(SLACK_CHECK)
set spef $::env(SLACK_SPEF)

# Open the routed layout at this corner alone, on its extracted wires
open_low_power $::env(SLACK_ODB) $::env(SLACK_SDC) [list $corner]
read_spef $spef
set_propagated_clock [all_clocks]
if {[info exists ::env(SLACK_HOOK)] && $::env(SLACK_HOOK) ne ""} {
    source $::env(SLACK_HOOK)
}
puts [format "Worst %s slack at %s: %.2f ps" $check $corner [worst_slack -$check]]

# Write one row a cell, with its clock-tree role
set clock_cells [clock_tree_cells]
puts "Clock-tree cells: [dict size $clock_cells]"
set out [open $::env(SLACK_OUT) w]
puts $out "instance\tmaster\tflavour\tclock_tree\tslack_ps\tleakage_w"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    set slack [cell_slack $inst $check]
    set slack_text [expr {$slack eq "" ? "untimed" : [format %.2f $slack]}]
    set leakage [lindex [sta::instance_power [sta::db_inst_to_sta $inst] [sta::cmd_scene]] 2]
    puts $out "[$inst getName]\t$master\t[master_flavour $master]\t[dict exists $clock_cells [$inst getName]]\t$slack_text\t$leakage"
    incr count
}
close $out
puts "Wrote $count cells to $::env(SLACK_OUT)"
