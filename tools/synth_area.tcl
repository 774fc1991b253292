# Gannet-CFR release 2.1 synthesis with gatesyn
#
# Run as: gatesyn tools/synth.tcl, with SYNTH_RTL, SYNTH_TOP, SYNTH_SDC and SYNTH_OUT in the environment.

set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir
set platform /opt/orfs/flow/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# Read SS libraries, LVT first for its units, SRAMs last
foreach vt {LVT SLVT} {
    foreach group {SIMPLE_$vt_SS_nldm_211120.lib.gz INVBUF_$vt_SS_nldm_220122.lib.gz AO_$vt_SS_nldm_211120.lib.gz
                   OA_$vt_SS_nldm_211120.lib.gz SEQ_$vt_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[string map [list {$vt} $vt] $group]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_32x46.lib
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $platform/lef/fakeram_256x128.lef
read_lef -library $platform/lef/fakeram_32x46.lef

# Bar cells without a scan twin, latches, scan flops and the platform's thin cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDFH* SDFL*}

# Keep registers as written and in true polarity for the equivalence check
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
# Release 2.1's settings: high effort, which keeps the better of a high and a medium build
set_layout_estimate -figures {leak_price 0.3}
synthesize -effort high -stages $out_dir/stages

# Write netlist and reports
write_netlist -flat $out_dir/gannet_cfr.v
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
