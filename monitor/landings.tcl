# Monitor corridor and supply landings

source [file join [file dirname [file normalize [info script]]] ../flow/common.tcl]
source [file join [file dirname [file normalize [info script]]] ../recovery/kit.tcl]
lassign $::env(MONITOR_CORRIDOR) corridor_x0 corridor_x1 corridor_top

# Read the layout with the rerouted nets spliced in
read_kit
read_rvt_views
read_def $::env(MONITOR_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Check that every net is connected by its metal alone
set faults [check_wiring]
if {$faults} { error "the spliced layout has $faults wiring faults" }

# Block the corridor on M5 and its cuts. The router and the sign-off's checker both read a blockage as wide metal
# and keep 0.072 um from it, so it stands one M5 pitch inside the corridor's sides and top: the block's wires then
# keep the layer's spacing of 0.024 um from the corridor.
set inset 0.048
foreach layer {M5 V4 V5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [dbu [expr {$corridor_x0 + $inset}]] 0 \
        [dbu [expr {$corridor_x1 - $inset}]] [dbu [expr {$corridor_top - $inset}]]
}

# Find the keep-out from its M1 blockage
set keepout {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"} {
        lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $keepout] != 1} { error "expected one M1 blockage for the keep-out, found [llength $keepout]" }
lassign [lindex $keepout 0] keepout_x0 keepout_y0 keepout_x1 keepout_y1

# Give every M5 strap that crosses the keep-out a pin shape of its net there
set m5 [$tech findLayer M5]
set landings 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    foreach special_wire [$net getSWires] {
        foreach box [$special_wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m5} continue
            if {[$box xMax] <= $keepout_x0 || [$box xMin] >= $keepout_x1} continue
            if {[$box yMin] > $keepout_y0 || [$box yMax] < $keepout_y1} continue
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $m5 [$box xMin] $keepout_y0 [$box xMax] $keepout_y1
            $pin setPlacementStatus FIRM
            puts [format "Landing %s M5 %.3f %.3f %.3f %.3f" $net_name [um [$box xMin]] [um $keepout_y0] \
                [um [$box xMax]] [um $keepout_y1]]
            incr landings
        }
    }
}
if {!$landings} { error "no M5 strap crosses the keep-out" }
puts "Made $landings supply landings over the keep-out"
save_stage 11_eco
