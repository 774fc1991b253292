# Monitor corridor: reconnect the nets that crossed it

source [file join [file dirname [file normalize [info script]]] ../flow/common.tcl]
source [file join [file dirname [file normalize [info script]]] ../recovery/kit.tcl]
lassign $::env(MONITOR_CORRIDOR) corridor_x0 corridor_x1 corridor_top

# Read the layout with the corridor ripped out of its nets, from the DEF, in a session of its own
read_kit
read_rvt_views
read_def $::env(MONITOR_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set handle [open $::env(MONITOR_NETS)]
set targets {}
foreach name [split [string trim [read $handle]] "\n"] { dict set targets $name 1 }
close $handle

# Hold every other routed net as special wiring, shape for shape. The router moves the wires of any net that is
# not special, and the release's nets must keep theirs. Special wiring would lose a clock net's non-default
# spacing, so nets with such a rule stay ordinary, and the splice checks that their wiring did not change.
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
set boxes 0
set dropped 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {[dict exists $targets [$net getName]]} {
        incr dropped
        continue
    }
    if {$wire eq "NULL" || [$net getNonDefaultRule] ne "NULL"} continue
    set special_wire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $special_wire $via $x $y NONE
        } else {
            odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                [$shape yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
if {$dropped != [dict size $targets]} { error "found $dropped of the [dict size $targets] nets to reroute" }
puts "Held $held nets as $boxes special shapes, rerouting $dropped from what is left of their wires"

# Block the corridor on M5 and its cuts. The router and the sign-off's checker both read a blockage as wide metal
# and keep 0.072 um from it, so it stands one M5 pitch inside the corridor's sides and top: the block's wires then
# keep the layer's spacing of 0.024 um from the corridor.
set inset 0.048
foreach layer {M5 V4 V5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [dbu [expr {$corridor_x0 + $inset}]] 0 \
        [dbu [expr {$corridor_x1 - $inset}]] [dbu [expr {$corridor_top - $inset}]]
}

# Reconnect the ripped nets around it, from what is left of their wires
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose
detailed_route -output_drc $build_dir/reports/reroute_drc.rpt -bottom_routing_layer $bottom_routing_layer \
    -top_routing_layer $top_routing_layer -droute_end_iter $detail_route_iterations -verbose 1

# Stop on any violation the router left
set handle [open $build_dir/reports/reroute_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
if {$violations} { error "the rerouted nets leave $violations violations" }
puts "Rerouted $dropped nets with no violation"
write_def $::env(MONITOR_OUT)
