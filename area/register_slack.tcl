# Setup slack of every register at one corner, at its data input and at its output, on the routed layout's
# extracted wires or on a placed or clocked stage's estimate
#
# Environment: SLACK_ODB, SLACK_SDC, SLACK_CORNER, SLACK_CHECK (max or min), SLACK_OUT, and SLACK_SPEF for a routed
# layout (else the placement's estimate); SLACK_PROPAGATED 1 once the tree is built.

source [file join [file dirname [file normalize [info script]]] ../flow/common.tcl]
source [file join [file dirname [file normalize [info script]]] ../recovery/kit.tcl]
set corner $::env(SLACK_CORNER)
set check $::env(SLACK_CHECK)
set propagated [expr {[info exists ::env(SLACK_PROPAGATED)] && $::env(SLACK_PROPAGATED)}]
if {$propagated} { set ::clock_tree_built 1 }
open_low_power $::env(SLACK_ODB) $::env(SLACK_SDC) [list $corner]
if {[info exists ::env(SLACK_SPEF)] && $::env(SLACK_SPEF) ne ""} {
    read_spef $::env(SLACK_SPEF)
} else {
    estimate_parasitics -placement
}
if {$propagated} { set_propagated_clock [all_clocks] }
puts [format "Worst %s slack at %s: %.2f ps" $check $corner [worst_slack -$check]]

proc pin_slack {pin check} {
    set slack [get_property $pin slack_$check]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} { return "untimed" }
    return [format %.2f $slack]
}

set out [open $::env(SLACK_OUT) w]
puts $out "instance\tmaster\tdata_slack_ps\toutput_slack_ps"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} continue
    set data untimed
    set output untimed
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name ni {D QN Q}} continue
        set pin [sta::db_to_sta_pin $iterm]
        if {$pin eq "NULL" || $pin eq ""} continue
        if {$name eq "D"} { set data [pin_slack $pin $check] } else { set output [pin_slack $pin $check] }
    }
    puts $out "[$inst getName]\t$master\t$data\t$output"
    incr count
}
close $out
puts "Wrote $count registers to $::env(SLACK_OUT)"
