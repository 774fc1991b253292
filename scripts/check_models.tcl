# Port timing of the block or of its timing model

source [file join [file dirname [file normalize [info script]]] kit_liberty.tcl]

set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
puts "Timing the $side at $corner"

# Read the routed block with the kit's views of the corner, or a wrapper around the timing model
if {$side eq "block"} {
    read_kit_liberty $lib_dir $corner
    read_verilog $::env(CHECK_NETLIST)
    link_design gannet_cfr
    read_spef $::env(CHECK_SPEF)
} else {
    read_liberty $::env(CHECK_LIB)
    read_verilog $::env(CHECK_WRAPPER)
    link_design gannet_cfr_model
}
read_sdc $::env(CHECK_SDC)

# Clock each checked port from the clock edge itself
set source [open $::env(CHECK_PORTS)]
set ports [split [string trim [read $source]] \n]
close $source
foreach entry $ports {
    lassign $entry direction clock port
    if {$direction eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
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
proc input_arc {port clock edge check} {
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
        puts "MISSING $port $check $edge"
        return
    }
    puts [format "ARC %s %s %s %.3f %s" $port $check $edge [expr {$worst * 1e12}] [through_sram $worst_end]]
}

# Clock-to-output delay, from the clock port's edge to the output
proc output_arc {port clock edge bound} {
    set side [expr {$bound eq "late" ? "max" : "min"}]
    set end [lindex [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $side] 0]
    if {$end eq "" || ![$end is_output_delay]} {
        puts "MISSING $port $bound $edge"
        return
    }
    puts [format "ARC %s %s %s %.3f %s" $port $bound $edge [expr {[$end data_arrival_time] * 1e12}] [through_sram $end]]
}

# Time the input checks with the constraints' derates, which the model keeps inside its check arcs
foreach entry $ports {
    lassign $entry direction clock port
    if {$direction ne "input"} continue
    foreach check {setup hold} {
        foreach edge {rise fall} { input_arc $port $clock $edge $check }
    }
}

# Time the outputs and latencies without derates, which the chip applies to the model's delay arcs
unset_timing_derate
foreach entry $ports {
    lassign $entry direction clock port
    if {$direction ne "output"} continue
    foreach bound {late early} {
        foreach edge {rise fall} { output_arc $port $clock $edge $bound }
    }
}

# Report the rising-edge insertion delay to the registers and to the SRAM clock pins
foreach clock {clk pclk} {
    if {$side eq "model"} {
        sta::with_output_to_variable text [list report_clock_latency -include_internal_latency -clock $clock]
        if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> early late]} {
            error "no internal latency of $clock in the model"
        }
        puts [format "LATENCY %s registers %.3f %.3f" $clock $early $late]
        continue
    }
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
        puts [format "LATENCY %s %s %.3f %.3f" $clock $group \
                  [tcl::mathfunc::min {*}[dict get $times $group,min]] [tcl::mathfunc::max {*}[dict get $times $group,max]]]
    }
}
puts "CHECK DONE"
