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

# Clock gates
# Copy the engine gates that the stall drives, one for each group of neighbouring registers, ahead of the tree
set grade_cloned_gates {u_engine.u_sequencer_gate.u_icg u_engine.u_fetch_gate.u_icg u_engine.u_sample_gate.u_icg
    u_engine.u_apply_gate.u_icg}
set grade_gate_master ICGx2_ASAP7_75t_L
set grade_gate_group 16
set grade_gate_root_buffer BUFx8_ASAP7_75t_L
set stage_hooks(6_detail_place) $grade_dir/gates.tcl
