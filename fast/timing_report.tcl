# Timing report of a grade stage

source [file join [file dirname [file normalize [info script]]] ../flow/common.tcl]
set stage $::env(REPORT_STAGE)
set out_dir $::env(REPORT_DIR)
file mkdir $out_dir

# Open the stage at both repair corners, with propagated clocks once the tree is built
open_stage $stage 0 $repair_corners
set block [ord::get_db_block]
set propagated [expr {[lindex [split $stage _] 0] >= 7}]
if {$propagated} {
    set ::clock_tree_built 1
}
read_sdc $func_sdc
if {$propagated} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Write the worst setup endpoints at SS and hold endpoints at FF, one path each
proc write_endpoints {path_delay corner count file_name} {
    set paths [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count $count \
        -endpoint_path_count 1 -sort_by_slack]
    set target [open $file_name w]
    puts $target "endpoint\tslack_ps\tstartpoint"
    foreach path [lrange $paths 0 [expr {$count - 1}]] {
        puts $target [format "%s\t%.1f\t%s" [get_full_name [get_property $path endpoint]] \
            [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
    close $target
}
write_endpoints max SS 100 $out_dir/setup_SS.tsv
write_endpoints min FF 100 $out_dir/hold_FF.tsv

# Report the stall's enable at each clock gate that it or a copy of it reaches
set stall [get_cells -quiet {u_engine.u_peak_finder.u_queue.stall*}]
if {![llength $stall]} { error "found no stall register" }
set target [open $out_dir/stall_gates.tsv w]
puts $target "gate\tsetup_SS_ps\thold_FF_ps"
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"] {
    set setup [find_timing_paths -from $stall -to $pin -path_delay max -corner SS]
    if {![llength $setup]} continue
    set hold [find_timing_paths -from $stall -to $pin -path_delay min -corner FF]
    puts $target [format "%s\t%.1f\t%.1f" [get_full_name $pin] [get_property [lindex $setup 0] slack] \
        [get_property [lindex $hold 0] slack]]
}
close $target
report_checks -from $stall -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"] -path_delay max -corner SS \
    -format full_clock_expanded -digits 1 > $out_dir/stall_SS.rpt
report_checks -from $stall -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"] -path_delay min -corner FF \
    -format full_clock_expanded -digits 1 > $out_dir/stall_FF.rpt

# Summarise slack, cells and area
set cells 0
set registers 0
set slvt 0
set buffers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master] || [string match FILLER* $master]} continue
    incr cells
    if {[regexp {^(DFF|SDF)} $master]} { incr registers }
    if {[regexp {^(BUF|HB)} $master]} { incr buffers }
    if {[string match *_SL $master]} { incr slvt }
}
set target [open $out_dir/summary.txt w]
puts $target [format "stage %s propagated_clocks %d" $stage $propagated]
foreach {name path_delay corner} {worst_setup_SS_ps max SS worst_setup_FF_ps max FF worst_hold_SS_ps min SS \
        worst_hold_FF_ps min FF} {
    set slacks [lmap path [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1] \
        {get_property $path slack}]
    puts $target [format "%s %.1f" $name [tcl::mathfunc::min {*}$slacks]]
}
puts $target [format "cells %d registers %d buffers %d slvt_pct %.1f" $cells $registers $buffers \
    [expr {100.0 * $slvt / $cells}]]
close $target
report_design_area
puts [read [open $out_dir/summary.txt]]
