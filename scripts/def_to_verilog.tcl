# Verilog netlist of a DEF

# Read the kit's views and the layout, then write its netlist
set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_32x46.lef
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_VERILOG)
puts "Wrote $::env(NETLIST_VERILOG)"
