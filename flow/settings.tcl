# Gannet-CFR layout settings

# Design and kit
set design gannet_cfr
set platform /opt/orfs/flow/platforms/asap7
set lib_dir $platform/lib/NLDM
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set constraints_dir [file normalize $flow_dir/../constraints]
set func_sdc $constraints_dir/gannet_cfr_func.sdc
set shift_sdc $constraints_dir/gannet_cfr_shift.sdc
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set thread_count 8
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}

# Floorplan
set target_utilisation 0.53
set aspect_ratio 1.2
set core_margin 1.35
set channel_width 10.0
set keepout_size 18.0
set keepout_centre {0.60 0.40}
set keepout_routing_layers {M1 M2 M3 M4}
set keepout_macro_gap 2.0
set keepout_mouth_overlap 5.0
set peak_list_clearance 12.0
set pin_track_offset 0.012
set pin_track_pitch 0.048

# Macro instances by master and path
set buffer_master fakeram_256x128
set table_master fakeram_256x128
set peak_list_master fakeram_32x46
# Buffer index 0 and 1 are buffers A and B, macro 0 and 1 hold the even and odd words
set buffer_pattern {g_buffer\\?\[([01])\\?\]\.g_macro\\?\[([01])\\?\]}
set buffer_letters {0 a 1 b}
set half_names {0 even 1 odd}
set table_pattern {u_table([0-3])\.}

# Pins
set edge_pin_layer M4
set south_pin_layer M5
set stream_pin_pitch 0.672
set west_pin_pitch 0.864
set south_pin_pitch 0.768
set south_pin_start 6.0

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
set grid_pin_layer M9
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {0.12 0.072 5.4 0.30}
set strap_m6 {0.288 0.096 5.4 0.513}
set strap_m7 {0.544 0.128 10.8 2.0}
set strap_m8 {1.6 1.0 21.6 4.0}
set strap_m9 {1.6 1.0 21.6 6.0}
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.080
set cut_pitch_m8_m9 0.114

# Taps
set tap_distance 25
set macro_row_halo {1.08 1.08}

# Scan
set scan_chains 8
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_swap_pattern {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$}
set scan_swap_master {SDFHx%s_ASAP7_75t_%s}
set synchroniser_first_stage {stage1}
set scan_en_leaf_bin 8.0
set scan_en_leaf_buffer BUFx4_ASAP7_75t_L
set scan_en_trunk_buffer BUFx8_ASAP7_75t_L

# Placement
set place_density 0.60
set place_pad_left 0
set place_pad_right 0

# Timing repair
set repair_corners {SS FF}
set setup_margin 10.0
set hold_margin 12.0

# Clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 30.0
set small_clock_buffer BUFx8_ASAP7_75t_L

# Global and detailed route
set congestion_iterations 100
set bottom_routing_layer M2
set top_routing_layer M7
set detail_route_iterations 64

# Routed ECO
set eco_route_rounds 3

# Fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Final views
set picture_width 1200
set view_corners {SS FF TT}
set physical_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set rc_rules $platform/rcx_patterns.rules

# Speed grade
# Override these with the grade's own settings where FLOW_GRADE names them
if {[info exists ::env(FLOW_GRADE)]} {
    source $::env(FLOW_GRADE)
}
