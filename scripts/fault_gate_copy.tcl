# A bad input for the merged netlist's proof: one clock gate copy takes its enable from another gate
#
# Environment: FAULT_DEF (input), FAULT_OUT (output DEF), FAULT_COPY (the copy to fault), FAULT_FROM (the clock gate
# whose enable net it takes).

set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_32x46.lef
read_def $::env(FAULT_DEF)

set block [ord::get_db_block]
set copy [$block findInst $::env(FAULT_COPY)]
set from [$block findInst $::env(FAULT_FROM)]
if {$copy eq "NULL" || $from eq "NULL"} { error "no instance $::env(FAULT_COPY) or $::env(FAULT_FROM)" }
set enable [[$from findITerm ENA] getNet]
set pin [$copy findITerm ENA]
puts "Fault: $::env(FAULT_COPY) enable [[$pin getNet] getName] replaced by [$enable getName]"
$pin disconnect
$pin connect $enable
write_def $::env(FAULT_OUT)
puts "Wrote $::env(FAULT_OUT)"
