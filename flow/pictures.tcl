# Gannet-CFR layout and congestion pictures

source [file join [file dirname [file normalize [info script]]] settings.tcl]
set final_dir $build_dir/final

# Read the final DEF, since the router's database holds more than this viewer reads
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_32x46.lef
read_def $final_dir/$design.def

# Draw the layout
save_image -width $picture_width $final_dir/$design.png
puts "Wrote $final_dir/$design.png"

# Route globally again for the congestion map, and draw it over the cells alone
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion
save_image -width $picture_width -display_option {"Heat Maps/Routing Congestion" true} \
    $final_dir/${design}_congestion.png
puts "Wrote $final_dir/${design}_congestion.png"
