# Monitor corridor and landings picture

source [file join [file dirname [file normalize [info script]]] ../flow/settings.tcl]
lassign $::env(MONITOR_CORRIDOR) corridor_x0 corridor_x1 corridor_top

# Read the final DEF with every Vt flavour
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_32x46.lef
read_def $build_dir/final/$design.def

# Find the keep-out and the landings
set block [ord::get_db_block]
set keepout {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1"} {
        set keepout [lmap corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $corner}]
    }
}
if {![llength $keepout]} { error "No M1 blockage marks the monitor keep-out" }
set landings {}
foreach net {VDD VSS} {
    foreach pin [[$block findBTerm $net] getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M5"} {
                lappend landings [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
            }
        }
    }
}
if {![llength $landings]} { error "No supply landing on M5" }
puts "Keep-out at $keepout um, landings at $landings um"

# Draw the cells and macros with M5 alone, the keep-out and corridor outlined and the landings marked
set picture $build_dir/final/${design}_monitor.png
file delete -force $picture
set view {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Rulers" color magenta
    lassign $keepout x0 y0 x1 y1
    foreach {left bottom right top} [list $x0 $y0 $x1 $y1 $corridor_x0 0 $corridor_x1 $corridor_top] {
        foreach offset {-0.18 0 0.18} {
            gui::add_ruler $left [expr {$bottom + $offset}] $right [expr {$bottom + $offset}]
            gui::add_ruler [expr {$right + $offset}] $bottom [expr {$right + $offset}] $top
            gui::add_ruler $right [expr {$top + $offset}] $left [expr {$top + $offset}]
            gui::add_ruler [expr {$left + $offset}] $top [expr {$left + $offset}] $bottom
        }
    }
    foreach x $landings {
        gui::add_ruler $x $y0 $x $y1
    }
    save_image -width $picture_width $picture
    gui::hide
}
gui::show $view false
if {![file exists $picture]} { error "The view wrote no $picture" }
puts "Wrote $picture"
