# Port timing of the block or of its timing model

source [file join [file dirname [file normalize [info script]]] kit_liberty.tcl]

set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set started [clock seconds]
puts "Timing the $side at $corner"

# Read the routed block with the kit's views of the corner, or a wrapper around the timing model
if {$side eq "block"} {
    read_kit_liberty $lib_dir $corner
    read_verilog $::env(CHECK_NETLIST)
    link_design gannet_cfr
    read_spef $::env(CHECK_SPEF)
} else {
    if {$side eq "probe"} {
        read_liberty [lsearch -inline -glob [kit_liberty_files $lib_dir $corner] *INVBUF_LVT*]
    }
    read_liberty $::env(CHECK_LIB)
    read_verilog $::env(CHECK_WRAPPER)
    link_design gannet_cfr_model
}
read_sdc $::env(CHECK_SDC)

# Report the slew that the chip's port driver gives into each input of the model, and the load of one driver input
if {$side eq "probe"} {
    set driver $::env(CHECK_DRIVER)
    set_driving_cell -lib_cell $driver -pin Y -input_transition_rise 0 -input_transition_fall 0 [all_inputs]
    foreach port [all_inputs] {
        puts [format "DRIVER %s %.3f %.3f" [get_full_name $port] [get_property $port slew_max_rise] \
                  [get_property $port slew_max_fall]]
    }
    puts [format "RECEIVER %.4f" [get_property [get_lib_pins */$driver/A] capacitance]]
    puts "CHECK DONE"
    exit
}

# Read the checked ports with their clock, and the slews or loads of the three points
set source [open $::env(CHECK_PORTS)]
set entries [split [string trim [read $source]] \n]
close $source
set points {0 1 2}

proc set_slews {kind point} {
    foreach entry $::entries {
        if {[lindex $entry 0] ne $kind} continue
        set_input_transition [lindex $entry [expr {3 + $point}]] [get_ports [lindex $entry 2]]
    }
}

# Tell whether a path passes an SRAM pin, whose timing view is typical only
proc through_sram {end} {
    foreach pin [concat [[$end path] pins] [list [$end pin]]] {
        if {[string match fakeram* [get_property [$pin instance] ref_name]]} { return sram }
    }
    return -
}

# Setup or hold margin of an input as a model states it: data delay, less the clock latency, plus the check
proc input_arc {port clock edge check point} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set worst ""
    foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
                     -group_path_count 100000 -endpoint_path_count 1] {
        if {![$end is_check] || [get_name [$end target_clk]] ne $clock} continue
        set data [$end data_arrival_time]
        set latency [$end target_clk_delay]
        set margin [$end margin]
        set value [expr {$check eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
        if {$worst eq "" || $value > $worst} {
            set worst $value
            set worst_end $end
        }
    }
    if {$worst eq ""} {
        puts "MISSING $clock $port $check $edge $point"
        return
    }
    puts [format "ARC %s %s %s %s %s %.3f %s" $clock $port $check $edge $point [expr {$worst * 1e12}] \
              [through_sram $worst_end]]
}

# Clock-to-output delay, from the clock port's edge to the output
proc output_arc {port clock edge bound point} {
    set side [expr {$bound eq "late" ? "max" : "min"}]
    set end [lindex [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $side] 0]
    if {$end eq "" || ![$end is_output_delay]} {
        puts "MISSING $clock $port $bound $edge $point"
        return
    }
    puts [format "ARC %s %s %s %s %s %.3f %s" $clock $port $bound $edge $point \
              [expr {[$end data_arrival_time] * 1e12}] [through_sram $end]]
}

# Rising-edge insertion delay to the registers and to the SRAM clock pins
proc clock_latency {clock point} {
    if {$::side eq "model"} {
        sta::with_output_to_variable text [list report_clock_latency -include_internal_latency -clock $clock]
        if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> early late]} {
            error "no internal latency of $clock in the model"
        }
        puts [format "LATENCY %s registers %s %.3f %.3f" $clock $point $early $late]
        return
    }

    # Bring the arrivals up to date, which the vertex queries below leave as they are
    sta::find_timing
    set times {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set group [expr {[string match fakeram* [get_property [$pin instance] ref_name]] ? "sram" : "registers"}]
        set vertex [lindex [$pin vertices] 0]
        foreach bound {min max} {
            set path [sta::vertex_worst_arrival_path_rf $vertex rise $bound]
            if {$path eq "NULL"} { error "no clock arrival at [get_full_name $pin]" }
            dict lappend times $group,$bound [expr {[$path arrival] * 1e12}]
        }
    }
    foreach group {registers sram} {
        if {![dict exists $times $group,min]} continue
        puts [format "LATENCY %s %s %s %.3f %.3f" $clock $group $point \
                  [tcl::mathfunc::min {*}[dict get $times $group,min]] [tcl::mathfunc::max {*}[dict get $times $group,max]]]
    }
}

# Time the input checks at each clock slew and data slew, with the constraints' derates, which the model keeps
# inside its check arcs. Each port is clocked from its clock's edge alone, so that a port checked against both
# clocks gives each clock's arcs apart.
foreach clock_point $points {
    set_slews clock $clock_point
    foreach data_point $points {
        set_slews input $data_point
        puts "Inputs at point $clock_point,$data_point after [expr {[clock seconds] - $started}] s"
        foreach entry $entries {
            lassign $entry direction clock port
            if {$direction ne "input"} continue
            set_input_delay 0 -clock $clock [get_ports $port]
            foreach check {setup hold} {
                foreach edge {rise fall} { input_arc $port $clock $edge $check $clock_point,$data_point }
            }
            unset_input_delay -clock $clock [get_ports $port]
        }
    }
}

# Time the outputs and latencies at each load and clock slew without derates, which the chip applies to the
# model's delay arcs
unset_timing_derate
foreach load_point $points {
    foreach entry $entries {
        if {[lindex $entry 0] ne "output"} continue
        set_load [lindex $entry [expr {3 + $load_point}]] [get_ports [lindex $entry 2]]
    }

    # Read the checked outputs' parasitics again after each change of load. The open timer keeps the reduced
    # parasitics of a net from its first timing, and timed m_axis_tvalid 21 ps late at 0.5 fF with those of 8 fF.
    if {$side eq "block"} { read_spef $::env(CHECK_OUTPUT_SPEF) }

    foreach clock_point $points {
        set_slews clock $clock_point
        if {$load_point == 0} {
            foreach clock {clk pclk} { clock_latency $clock $clock_point }
        }
        puts "Outputs at point $clock_point,$load_point after [expr {[clock seconds] - $started}] s"
        foreach entry $entries {
            lassign $entry direction clock port
            if {$direction ne "output"} continue
            set_output_delay 0 -clock $clock [get_ports $port]
            foreach bound {late early} {
                foreach edge {rise fall} { output_arc $port $clock $edge $bound $clock_point,$load_point }
            }
            unset_output_delay -clock $clock [get_ports $port]
        }
    }
}
puts "CHECK DONE"
