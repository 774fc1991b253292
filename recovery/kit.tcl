# Release 1.2 kit additions

# List the RVT views of one corner
proc rvt_liberty_files {corner} {
    global lib_dir
    set files {}
    foreach group [list SIMPLE_RVT_${corner}_nldm_211120.lib.gz INVBUF_RVT_${corner}_nldm_220122.lib.gz \
                       AO_RVT_${corner}_nldm_211120.lib.gz OA_RVT_${corner}_nldm_211120.lib.gz \
                       SEQ_RVT_${corner}_nldm_220123.lib] {
        lappend files $lib_dir/asap7sc7p5t_$group
    }
    return $files
}

# Note the corners that a session defines, for the views read later
proc note_corners {command args} {
    set ::kit_corners [lrange $command 1 end]
}
trace add execution define_corners enter note_corners

# Add the RVT cells to the kit that a session has read, at each of its corners. A session that read no Liberty
# gets the abstracts alone. Read them after a database, which brings its own cell abstracts and drops others.
proc read_rvt_views {} {
    global platform
    if {[[ord::get_db] findMaster INVx1_ASAP7_75t_R] eq "NULL"} {
        read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    }
    if {[llength [get_libs -quiet *]] == 0} return
    set corners [expr {[info exists ::kit_corners] ? $::kit_corners : "default"}]
    if {$corners eq "default"} {
        foreach file [rvt_liberty_files SS] { read_liberty $file }
        return
    }
    foreach corner $corners {
        foreach file [rvt_liberty_files $corner] { read_liberty -corner $corner $file }
    }
}

# Open a layout of this release at the corners given, with the mode's constraints and the wire values
proc open_low_power {odb sdc corners} {
    global platform signal_layers clock_layers dont_use_cells
    read_kit $corners
    read_db $odb
    read_rvt_views
    set_dont_use $dont_use_cells
    read_sdc $sdc
    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Find the cells of the clock trees: buffers, inverters and clock gates reached from the clock ports before any
# register or macro
proc clock_tree_cells {} {
    set block [ord::get_db_block]
    set found {}
    set nets {}
    foreach port {clk pclk} {
        lappend nets [[$block findBTerm $port] getNet]
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|CKINV|ICG|HB)} $master]} continue
            if {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
            if {[dict exists $found [$inst getName]]} continue
            dict set found [$inst getName] $master
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $found
}

# Give a master's Vt flavour from its name
proc master_flavour {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
        return [dict get {SL SLVT L LVT R RVT} $suffix]
    }
    return ""
}

# Give the worst slack over the signal pins of an instance, or nothing where no path is timed
proc cell_slack {inst check} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [sta::db_to_sta_pin $iterm]
        if {$pin eq "NULL" || $pin eq ""} continue
        set slack [get_property $pin slack_$check]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}
