# Gannet-CFR speed grade settings

set grade_dir [file dirname [file normalize [info script]]]

# Constraints
set func_sdc $constraints_dir/gannet_cfr_fast_func.sdc
set shift_sdc $constraints_dir/gannet_cfr_shift_1_2.sdc

# Floorplan
# Keep release 1.3's outline, because the chip's floorplan is built around it
set die_outline {194.4 162.0}
set stage_hooks(1_floorplan) $grade_dir/corridor.tcl

# Power grid
set stage_hooks(2_power) $grade_dir/landings.tcl
