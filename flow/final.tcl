# Gannet-CFR final database, netlist and parasitics

source [file join [file dirname [file normalize [info script]]] common.tcl]
set ::clock_tree_built 1
open_stage 11_eco 1 $repair_corners
set final_dir $build_dir/final
set report_dir $build_dir/reports
file mkdir $final_dir $report_dir

# Write the layout before extraction, which drops the router's patches
save_stage 12_final
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $physical_cells $final_dir/$design.v

# Extract parasitics and write them for each corner; the kit has one set of rules, so the files are the same
extract_parasitics -ext_model_file $rc_rules
foreach corner $view_corners {
    write_spef $final_dir/${design}_$corner.spef
}

# Time each corner on its own parasitics
foreach corner $repair_corners {
    read_spef -corner $corner $final_dir/${design}_$corner.spef
}
read_sdc $func_sdc
write_sdc $final_dir/$design.sdc
foreach corner $repair_corners {
    report_checks -scenes $corner -path_delay max -group_path_count 10 > $report_dir/final_setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 10 > $report_dir/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_clock_skew > $report_dir/final_skew.rpt
report_wns
report_tns
report_worst_slack -min
report_design_area
