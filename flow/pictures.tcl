# Gannet-CFR layout, placement and congestion pictures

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

# Find the monitor keep-out by its routing blockage on the lowest layer
set keepout_layer [lindex $keepout_routing_layers 0]
set keepout {}
foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $keepout_layer} {
        set keepout [lmap corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $corner}]
    }
}
if {![llength $keepout]} {
    error "No routing blockage on $keepout_layer, so the monitor keep-out can't be drawn"
}
puts "Monitor keep-out at $keepout um"

# Group the macros by pair for their highlights: buffers A and B, tables 0 and 1, tables 2 and 3, peak list
set macro_groups {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp $buffer_pattern $name -> buffer]} {
        lappend macro_groups $name $buffer
    } elseif {[regexp $table_pattern $name -> table]} {
        lappend macro_groups $name [expr {2 + $table / 2}]
    } elseif {[[$inst getMaster] getName] eq $peak_list_master} {
        lappend macro_groups $name 4
    } else {
        error "Macro $name is neither a buffer, a table nor the peak list"
    }
}

# Draw the cells and macros without the power mesh, fill cells and wires, with the keep-out outlined
# Highlights and rulers exist only in a GUI session, so this view runs in one without a window. Each macro pair
# gets its own highlight, because abutting macros of one colour would merge. Three rulers about a pixel apart on
# each side keep the outline visible in the small copy.
set placement_png $final_dir/${design}_placement.png
file delete -force $placement_png
set placement_view {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    foreach {name group} $macro_groups {
        select -type Inst -name $name -highlight $group
    }
    gui::set_display_controls "Rulers" color magenta
    lassign $keepout x0 y0 x1 y1
    foreach offset {-0.18 0 0.18} {
        gui::add_ruler $x0 [expr {$y0 + $offset}] $x1 [expr {$y0 + $offset}]
        gui::add_ruler [expr {$x1 + $offset}] $y0 [expr {$x1 + $offset}] $y1
        gui::add_ruler $x1 [expr {$y1 + $offset}] $x0 [expr {$y1 + $offset}]
        gui::add_ruler [expr {$x0 + $offset}] $y1 [expr {$x0 + $offset}] $y0
    }
    save_image -width $picture_width $placement_png
    gui::hide
}
gui::show $placement_view false
if {![file exists $placement_png]} {
    error "The placement view wrote no $placement_png"
}
puts "Wrote $placement_png"
