# Monitor corridor

lassign $::env(MONITOR_CORRIDOR) corridor_x0 corridor_x1 corridor_top
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Block the corridor on M5 and its cuts from the die's edge to the keep-out's top. The router and the sign-off's
# checker both read a blockage as wide metal, so it stands one M5 pitch inside the corridor's sides and top.
set inset 0.048
foreach layer {M5 V4 V5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [dbu [expr {$corridor_x0 + $inset}]] 0 \
        [dbu [expr {$corridor_x1 - $inset}]] [dbu [expr {$corridor_top - $inset}]]
}
puts [format "Blocked the monitor corridor x %.3f to %.3f up to y %.3f on M5, V4 and V5" \
    $corridor_x0 $corridor_x1 $corridor_top]
