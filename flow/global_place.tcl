# Gannet-CFR global placement

source [file join [file dirname [file normalize [info script]]] common.tcl]
open_stage 3_scan_swap

# Place cells around the fixed macros and blockages
set_placement_padding -global -left $place_pad_left -right $place_pad_right
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_wns
report_tns
save_stage 4_global_place
