# Worst slack of listed nets at one corner and mode

source [file join [file dirname [file normalize [info script]]] ../flow/common.tcl]
source [file join [file dirname [file normalize [info script]]] ../recovery/kit.tcl]
set ::clock_tree_built 1
set corner $::env(SLACK_CORNER)
set check $::env(SLACK_CHECK)

# Open the routed layout at this corner alone, on its extracted wires
open_low_power $::env(SLACK_ODB) $::env(SLACK_SDC) [list $corner]
read_spef $::env(SLACK_SPEF)
set_propagated_clock [all_clocks]
if {[info exists ::env(SLACK_HOOK)] && $::env(SLACK_HOOK) ne ""} {
    source $::env(SLACK_HOOK)
}
puts [format "Worst %s slack at %s: %.2f ps" $check $corner [worst_slack -$check]]

# Collect the registers and macros below each clock-tree net
set block [ord::get_db_block]
set clock_cells [clock_tree_cells]
proc clock_sinks {net} {
    global clock_cells
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} continue
            set inst [$iterm getInst]
            if {[dict exists $clock_cells [$inst getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } else {
                lappend sinks $inst
            }
        }
    }
    return $sinks
}

proc net_slack {net} {
    global check
    set worst ""
    foreach iterm [$net getITerms] {
        set pin [sta::db_to_sta_pin $iterm]
        if {$pin eq "NULL" || $pin eq ""} continue
        set slack [get_property $pin slack_$check]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Write one row a listed net, clock nets judged by the registers they clock
set clock_nets {}
foreach name [dict keys $clock_cells] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set clock_nets [[$iterm getNet] getName] 1 }
    }
}
foreach port {clk pclk} { dict set clock_nets [[[$block findBTerm $port] getNet] getName] 1 }
set out [open $::env(SLACK_OUT) w]
puts $out "net\tkind\tpins\tslack_ps"
set handle [open $::env(SLACK_NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name in the layout" }
    if {[dict exists $clock_nets $name]} {
        set kind clock
        set worst ""
        foreach sink [clock_sinks $net] {
            set slack [cell_slack $sink $check]
            if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
        }
    } else {
        set kind signal
        set worst [net_slack $net]
    }
    set text [expr {$worst eq "" ? "untimed" : [format %.2f $worst]}]
    puts $out "$name\t$kind\t[llength [$net getITerms]]\t$text"
}
close $out
puts "Wrote [llength $names] nets to $::env(SLACK_OUT)"
