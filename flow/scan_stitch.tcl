# Gannet-CFR scan stitching by location

source [file join [file dirname [file normalize [info script]]] common.tcl]
open_stage 4_global_place
set block [ord::get_db_block]
set db [ord::get_db]

# Collect scan flops by clock, with their places
set apb_flops {}
foreach inst [all_registers -clock pclk] {
    dict set apb_flops [[sta::sta_to_db_inst $inst] getName] 1
}
set core_flops {}
set apb_chain {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set entry [list $inst [um $x] [um $y] [regexp {^SDFL} [[$inst getMaster] getName]]]
    if {[dict exists $apb_flops [$inst getName]]} {
        lappend apb_chain $entry
    } else {
        lappend core_flops $entry
    }
}
puts "Scan flops: [llength $core_flops] on clk, [llength $apb_chain] on pclk"

# Order one chain up its west half and down its east half, falling-edge flops first
proc order_chain {flops} {
    set by_x [lsort -real -index 1 $flops]
    set middle [expr {[llength $by_x] / 2}]
    set up [lsort -real -index 2 [lrange $by_x 0 [expr {$middle - 1}]]]
    set down [lsort -real -decreasing -index 2 [lrange $by_x $middle end]]
    set chain [concat $up $down]
    concat [lsearch -all -inline -index 3 $chain 1] [lsearch -all -inline -index 3 $chain 0]
}

# Split the clk flops into vertical bands of equal count, one chain each; pclk flops take the last chain
set core_chain_count [expr {$scan_chains - 1}]
set by_x [lsort -real -index 1 $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    set first [expr {$chain * [llength $by_x] / $core_chain_count}]
    set last [expr {($chain + 1) * [llength $by_x] / $core_chain_count - 1}]
    lappend chains [order_chain [lrange $by_x $first $last]]
}
lappend chains [order_chain $apb_chain]

# Return the net on an output pin, making one where the pin is open
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Remove a net that now drives nothing, with the tie-off and port buffers behind it, so that no second driver
# keeps the port's name
proc remove_dead_driver {net} {
    if {[llength [$net getBTerms]] > 0} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        if {[llength [$input getITerms]] > 0 || [llength [$input getBTerms]] > 0} {
            set loads 0
            foreach iterm [$input getITerms] { if {[$iterm isInputSignal]} { incr loads } }
            if {$loads > 0 || [llength [$input getBTerms]] > 0} continue
        }
        remove_dead_driver $input
    }
}

# Stitch each chain from scan_in to scan_out through SI and QN
set chain_index 0
foreach chain $chains {
    set flops [lmap entry $chain {lindex $entry 0}]

    # Keep a synchroniser's first stage off the chain end
    set last [lindex $flops end]
    if {[string match *${synchroniser_first_stage}* [$last getName]]} {
        set flops [linsert [lrange $flops 0 end-1] end-1 $last]
    }

    set in_term [$block findBTerm "$scan_in_port\[$chain_index\]"]
    set source [$in_term getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "$scan_in_port\[$chain_index\]"]
        $in_term connect $source
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $source
        set source [output_net [$flop findITerm QN] "scan_link_[$flop getName]"]
    }

    # Drive scan_out from the last flop, dropping its tie-off
    set out_term [$block findBTerm "$scan_out_port\[$chain_index\]"]
    set old_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $source
    if {$old_net ne "NULL"} {
        remove_dead_driver $old_net
    }
    puts [format "Chain %d: %d flops, %s to %s" $chain_index [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr chain_index
}

# Build the scan_en tree: a buffer per bin of loads, and trunk buffers over groups of bins
proc buffer_loads {loads bin master prefix} {
    set block [ord::get_db_block]
    set db_master [[ord::get_db] findMaster $master]
    set groups {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        dict lappend groups "[expr {int([um $x] / $bin)}] [expr {int([um $y] / $bin)}]" $iterm
    }
    set inputs {}
    set index 0
    dict for {key members} $groups {
        set sum_x 0
        set sum_y 0
        foreach iterm $members {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set buffer [odb::dbInst_create $block $db_master ${prefix}_$index]
        set net [odb::dbNet_create $block ${prefix}_net_$index]
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer findITerm A]
        incr index
    }
    return $inputs
}

# Take down the buffers and inverter pairs that placement put on scan_en, keeping their loads
proc unbuffered_loads {net {inverted 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(?:CK)?(BUF|INV)(?:DC)?x} $master -> kind]} {
            set inner [[$inst findITerm Y] getNet]
            lappend loads {*}[unbuffered_loads $inner [expr {$kind eq "INV" ? !$inverted : $inverted}]]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $inner
        } elseif {$inverted} {
            error "[$inst getName] reads scan_en inverted"
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set loads [unbuffered_loads $scan_enable]
foreach iterm $loads {
    $iterm connect $scan_enable
}
set leaf_inputs [buffer_loads $loads $scan_en_leaf_bin $scan_en_leaf_buffer scan_en_leaf]
set trunk_inputs [buffer_loads $leaf_inputs [expr {4 * $scan_en_leaf_bin}] $scan_en_trunk_buffer scan_en_trunk]
foreach iterm $trunk_inputs {
    $iterm connect $scan_enable
}
puts "scan_en tree: [llength $loads] loads, [llength $leaf_inputs] leaf and [llength $trunk_inputs] trunk buffers"

global_connect
save_stage 5_scan_stitch
