# Gannet-CFR fill

source [file join [file dirname [file normalize [info script]]] common.tcl]
open_stage 9_detail_route 0

# Fill every gap in the rows with plain fillers, which carry no metal but the rails
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 10_fill
