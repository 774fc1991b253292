# Layout picture of a DEF

# Read the kit's views and the layout, then draw it
set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_32x46.lef
read_def $::env(LAYOUT_DEF)
save_image -resolution $::env(LAYOUT_UM_PER_PIXEL) $::env(LAYOUT_PNG)
puts "Wrote $::env(LAYOUT_PNG)"
