# Slack of every timing endpoint at one corner and mode

source [file join [file dirname [file normalize [info script]]] ../flow/common.tcl]
source [file join [file dirname [file normalize [info script]]] kit.tcl]
set ::clock_tree_built 1
set corner $::env(SLACK_CORNER)
set check $::env(SLACK_CHECK)

# Open the routed layout at this corner alone, on its extracted wires
open_low_power $::env(SLACK_ODB) $::env(SLACK_SDC) [list $corner]
read_spef $::env(SLACK_SPEF)
if {[info exists ::env(SLACK_HOOK)] && $::env(SLACK_HOOK) ne ""} {
    source $::env(SLACK_HOOK)
}
puts [format "Worst %s slack at %s: %.2f ps" $check $corner [worst_slack -$check]]

# Write the worst path to each endpoint
set out [open $::env(SLACK_OUT) w]
puts $out "endpoint\tstartpoint\tslack_ps"
set count 0
foreach path [find_timing_paths -path_delay $check -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    puts $out "$end\t$start\t[format %.3f [get_property $path slack]]"
    incr count
}
close $out
puts "Wrote $count endpoints to $::env(SLACK_OUT)"
