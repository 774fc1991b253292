# Supply landings over the keep-out

set block [ord::get_db_block]
set tech [ord::get_db_tech]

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
