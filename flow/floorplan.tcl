# Gannet-CFR floorplan

source [file join [file dirname [file normalize [info script]]] common.tcl]

# Read netlist
read_kit
read_verilog $build_dir/synth/$design.v
link_design $design
read_sdc $func_sdc
set block [ord::get_db_block]

# Size the core from cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# Keep the die at 1.2:1 exactly. With a margin of 1.35 um, a core of k rows is 0.54 + 0.324 k um wide, a whole
# number of sites, so pick the row count whose utilisation lies closest to the target.
set site_width 0.054
set row_height 0.27
set best_rows 0
foreach rows [lmap step {-2 -1 0 1 2} {expr {int(sqrt(($cell_area + $macro_area) / $target_utilisation / \
        $aspect_ratio) / $row_height) + $step}}] {
    set die_height [expr {2 * $core_margin + $rows * $row_height}]
    set width [expr {$aspect_ratio * $die_height - 2 * $core_margin}]
    set error [expr {abs(($cell_area + $macro_area) / ($width * $rows * $row_height) - $target_utilisation)}]
    if {$best_rows == 0 || $error < $best_error} {
        set best_rows $rows
        set best_error $error
    }
}
# Keep a released outline where the settings give one
if {[info exists die_outline]} {
    set best_rows [expr {round(([lindex $die_outline 1] - 2 * $core_margin) / $row_height)}]
}
set core_height [expr {$best_rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [expr {$site_width * round($aspect_ratio * $die_height / $site_width)}]
set core_width [expr {$die_width - 2 * $core_margin}]
set utilisation [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilisation %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100 * $utilisation}]]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]

# Locate the monitor keep-out
set keepout_x [expr {[lindex $keepout_centre 0] * $die_width}]
set keepout_y [expr {[lindex $keepout_centre 1] * $die_height}]
set half [expr {$keepout_size / 2}]
set keepout [list [expr {$keepout_x - $half}] [expr {$keepout_y - $half}] [expr {$keepout_x + $half}] [expr {$keepout_y + $half}]]
lassign $keepout keepout_left keepout_bottom keepout_right keepout_top
puts [format "Keep-out %.2f %.2f %.2f %.2f" {*}$keepout]

# Find macros by master and path
set buffers {}
set tables {}
set peak_list {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $peak_list_master} {
        set peak_list $inst
    } elseif {$master eq $buffer_master && [regexp $buffer_pattern $name -> buffer half_name]} {
        dict set buffers [dict get $buffer_letters $buffer][dict get $half_names $half_name] $inst
    } elseif {$master eq $table_master && [regexp $table_pattern $name -> table]} {
        dict set tables $table $inst
    }
}
if {[dict size $buffers] != 4 || [dict size $tables] != 4 || $peak_list eq ""} {
    error "Expected 4 buffer macros, 4 table macros and the peak list; found [dict keys $buffers], [dict keys $tables]"
}

# Turn a macro so that its pins face one side and its clock pin sits at one end of that side
proc orient_macro {inst pin_side clock_end} {
    foreach orient {R0 R90 R180 R270 MX MY MXR90 MYR90} {
        $inst setOrient $orient
        $inst setLocation 0 0
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        set clock [[$inst findITerm clk] getBBox]
        set data [[$inst findITerm rd_out\[0\]] getBBox]
        set cx [expr {([$clock xMin] + [$clock xMax]) / 2.0}]
        set cy [expr {([$clock yMin] + [$clock yMax]) / 2.0}]
        set dx [expr {([$data xMin] + [$data xMax]) / 2.0}]
        set dy [expr {([$data yMin] + [$data yMax]) / 2.0}]
        set side [lindex [lsort -real -index 1 [list [list W [expr {$cx - $x0}]] [list E [expr {$x1 - $cx}]] \
            [list S [expr {$cy - $y0}]] [list N [expr {$y1 - $cy}]]]] 0 0]
        if {$side ne $pin_side} continue
        if {$side in {W E}} {
            set end [expr {$cy > $dy ? "N" : "S"}]
        } else {
            set end [expr {$cx > $dx ? "E" : "W"}]
        }
        if {$end eq $clock_end} { return $orient }
    }
    error "No orientation of [$inst getName] puts its pins on $pin_side with the clock at $clock_end"
}

# Move a position so that a pin at the given offset lies on a track, up or down
proc snap_to_track {position pin_offset down} {
    global pin_track_offset pin_track_pitch
    set steps [expr {($position + $pin_offset - $pin_track_offset) / $pin_track_pitch}]
    set steps [expr {$down ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
    expr {round(($steps * $pin_track_pitch + $pin_track_offset - $pin_offset) * 1000) / 1000.0}
}

proc put_macro {inst x y pin_side clock_end} {
    global core_right core_top
    set orient [orient_macro $inst $pin_side $clock_end]

    # Put the pins on M4 rows, and on M5 columns where they face north or south, or the router finds no way in
    set box [$inst getBBox]
    set pin [[$inst findITerm rd_out\[0\]] getBBox]
    set pin_x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set pin_y [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    set y [snap_to_track $y $pin_y [expr {$y + [um [$box getDY]] > $core_top - 0.001}]]
    if {$pin_side in {N S}} {
        set x [snap_to_track $x $pin_x [expr {$x + [um [$box getDX]] > $core_right - 0.001}]]
    }

    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "Placed %s at %.3f %.3f %s" [$inst getName] $x $y $orient]
}

set macro_width [um [[[dict get $buffers aeven] getMaster] getWidth]]
set macro_height [um [[[dict get $buffers aeven] getMaster] getHeight]]
set north_y [expr {$core_top - $macro_height}]
set channels {}

# Place buffers A and B in the north row west of the keep-out, in facing pairs with the clock at the south mouth
set x $core_left
foreach buffer {a b} {
    put_macro [dict get $buffers ${buffer}even] $x $north_y E S
    put_macro [dict get $buffers ${buffer}odd] [expr {$x + $macro_width + $channel_width}] $north_y W S
    lappend channels [list [expr {$x + $macro_width}] $north_y [expr {$x + $macro_width + $channel_width}] $core_top]
    set x [expr {$x + 2 * $macro_width + $channel_width}]
}

# Place the four tables upright in the north row from the east edge, tables 0 and 1 over the keep-out
set x [expr {$core_right - 4 * $macro_width - 2 * $channel_width}]
foreach {west east} {0 1 2 3} {
    put_macro [dict get $tables $west] $x $north_y E S
    put_macro [dict get $tables $east] [expr {$x + $macro_width + $channel_width}] $north_y W S
    lappend channels [list [expr {$x + $macro_width}] $north_y [expr {$x + $macro_width + $channel_width}] $core_top]
    set x [expr {$x + 2 * $macro_width + $channel_width}]
}

# Check that the row clears the keep-out and that half of each channel mouth or more opens beside it
foreach inst [concat [dict values $buffers] [dict values $tables]] {
    set bottom [um [[$inst getBBox] yMin]]
    if {$bottom < $keepout_top + $keepout_macro_gap} {
        error [format "%s ends at y %.2f, within %.1f um of the keep-out" [$inst getName] $bottom $keepout_macro_gap]
    }
}
foreach channel $channels {
    lassign $channel mouth_left _ mouth_right _
    set covered [expr {min($mouth_right, $keepout_right) - max($mouth_left, $keepout_left)}]
    if {$covered > $keepout_mouth_overlap} {
        error [format "Channel mouth %.2f to %.2f lies %.2f um over the keep-out" $mouth_left $mouth_right $covered]
    }
}

# Place the peak list west of the keep-out, pins toward it
set list_master [$peak_list getMaster]
set list_x [expr {$keepout_left - $peak_list_clearance - [um [$list_master getWidth]]}]
set list_y [expr {$keepout_y - [um [$list_master getHeight]] / 2.0}]
put_macro $peak_list $list_x $list_y E N

# Block placement in the keep-out and the channels
set blockage [odb::dbBlockage_create $block {*}[lmap value $keepout {dbu $value}]]
foreach channel $channels {
    odb::dbBlockage_create $block {*}[lmap value $channel {dbu $value}]
}

# Block routing on M1 to M4 in the keep-out
set tech [ord::get_db_tech]
foreach layer $keepout_routing_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}[lmap value $keepout {dbu $value}]
}

# Cut rows out of the keep-out and the channels
foreach area [linsert $channels 0 $keepout] {
    lassign [lmap value $area {dbu $value}] ax0 ay0 ax1 ay1
    foreach row [$block getRows] {
        set box [$row getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] rx0 ry0 rx1 ry1
        if {$ry1 <= $ay0 || $ry0 >= $ay1 || $rx1 <= $ax0 || $rx0 >= $ax1} continue
        set name [$row getName]
        set row_site [$row getSite]
        set step [$row getSpacing]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        set left_sites [expr {($ax0 - $rx0) / $step}]
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_w $row_site $rx0 $ry0 $orient HORIZONTAL $left_sites $step
        }
        set start [expr {$rx0 + $step * int(ceil(double($ax1 - $rx0) / $step))}]
        set right_sites [expr {($rx1 - $start) / $step}]
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_e $row_site $start $ry0 $orient HORIZONTAL $right_sites $step
        }
    }
}

# Place pins on one edge at fixed steps
proc place_edge {ports edge layer start step} {
    global die_width die_height
    set position $start
    foreach port $ports {
        switch $edge {
            W { set location [list 0 $position] }
            E { set location [list $die_width $position] }
            S { set location [list $position 0] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$edge eq "S" ? $position + $step : $position - $step}]
    }
    return $position
}

# List the bits of a bus, lowest first
proc bits {name width} {
    set result {}
    for {set i 0} {$i < $width} {incr i} { lappend result "$name\[$i\]" }
    return $result
}

# Put ingress on the west and egress on the east at the same heights, below the macro row
set stream_top [expr {$north_y - 2.0}]
set ingress [concat [bits s_axis_tdata 32] s_axis_tvalid s_axis_tready]
set egress [concat [bits m_axis_tdata 32] m_axis_tvalid m_axis_tready]
set stream_bottom [place_edge $ingress W $edge_pin_layer $stream_top $stream_pin_pitch]
place_edge $egress E $edge_pin_layer $stream_top $stream_pin_pitch

# Put frame timer, clock and reset on the west below the ingress
set west_ports [concat sym_strobe [bits sym_num 8] clk rst_n]
place_edge $west_ports W $edge_pin_layer [expr {$stream_bottom - $west_pin_pitch}] $west_pin_pitch

# Put APB and test on the south
set south_ports [concat pclk presetn psel penable pwrite [bits paddr 16] [bits pwdata 32] [bits prdata 32] pready pslverr \
    test_mode scan_en [bits scan_in 8] [bits scan_out 8]]
set south_end [place_edge $south_ports S $south_pin_layer [expr {$core_left + $south_pin_start}] $south_pin_pitch]
if {$south_end > $core_right} {
    error "South pins reach x $south_end, past the core"
}

save_stage 1_floorplan
