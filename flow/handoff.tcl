# Gannet-CFR hand-off views, one corner a session

source [file join [file dirname [file normalize [info script]]] common.tcl]
set corner $::env(VIEW_CORNER)
set final_dir $build_dir/final
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
set ::clock_tree_built 1
open_stage 12_final 0 [list $corner]
read_spef $final_dir/${design}_$corner.spef

# Time the model from the constraints without their port drivers, which the model would count into every arc
set source [open $func_sdc]
set text [read $source]
close $source
set model_sdc $handoff_dir/${design}_model.sdc
set target [open $model_sdc w]
foreach line [split $text \n] {
    if {![string match set_driving_cell* [string trim $line]]} { puts $target $line }
}
close $target
read_sdc $model_sdc

# Write the timing model of this corner
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib
puts "Wrote $handoff_dir/${design}_$corner.lib"

# Write the abstract, netlist, parasitics and constraints once, with the first corner
if {$corner eq [lindex $view_corners 0]} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
    file copy -force $final_dir/$design.v $final_dir/$design.sdc $handoff_dir
    foreach spef_corner $view_corners {
        file copy -force $final_dir/${design}_$spef_corner.spef $handoff_dir
    }
    puts "Wrote the abstract, netlist, parasitics and constraints to $handoff_dir"
}
