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
# Add a strap pair at x 90.0 um, where the rows east of buffer B's odd macro start 4 um from the nearest strap and
# the grade's current dropped 7.0 mV on VSS at their ends, and one at x 106.95 um, west of the keep-out, where the
# rows between the keep-out and the macro row carry the monitor's return current too. Neither crosses the keep-out
# or the corridor, so the landings, the M9 pins and the abstract stay release 1.3's.
set strap_m5_added {88.65 105.6}
set stage_hooks(2_power) $grade_dir/landings.tcl

# Clock gates
# Copy the engine gates that the stall drives, one for each group of neighbouring registers, ahead of the tree
set grade_cloned_gates {u_engine.u_sequencer_gate.u_icg u_engine.u_fetch_gate.u_icg u_engine.u_sample_gate.u_icg
    u_engine.u_apply_gate.u_icg}
set grade_gate_master ICGx2_ASAP7_75t_L
set grade_gate_group 16
set grade_gate_root_buffer BUFx8_ASAP7_75t_L
set stage_hooks(6_detail_place) $grade_dir/gates.tcl
