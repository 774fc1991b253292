# Verilog netlist of a DEF with its clock gate copies merged back, for the equivalence check
#
# The speed grade's layout copies each engine clock gate for every group of neighbouring registers, on the clock
# net that reaches the group, and repair then buffers the enables that now reach every copy and may copy their
# drivers to split the loads. Two rewrites undo that, and neither changes what any register sees at a clock edge:
#   1. An input of a clock gate is connected to its canonical net: through buffers to their source, and from the
#      output of a combinational cell to that of the first cell met of the same type whose inputs have the same
#      canonical nets. A buffer's output equals its input, and two cells of one type with equal inputs give
#      equal outputs.
#   2. Clock gates of one cell type whose clock, enable and test inputs are then the same nets are merged into the
#      first of them by name: their outputs are equal, so the loads of the others move to its output. A kept copy
#      takes the name of the gate that it was copied from, which the checker pairs with the RTL's.
# Buffers left without loads are removed. Nothing else in the netlist is touched: registers, macros and the logic
# ahead of their data pins stay as laid out, so a proof of the result against the RTL speaks for the layout's
# netlist too.
#
# Environment: MERGE_DEF (input), MERGE_VERILOG (output), MERGE_GATES (pattern of clock gate cell names),
# MERGE_BUFFERS and MERGE_INVERTERS (patterns of buffer and inverter cell names).

set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_32x46.lef
read_def $::env(MERGE_DEF)

set block [ord::get_db_block]
set gate_pattern $::env(MERGE_GATES)
set buffer_pattern $::env(MERGE_BUFFERS)
set inverter_pattern $::env(MERGE_INVERTERS)

proc master_of {inst} { [$inst getMaster] getName }

# The instance that drives a net, or NULL where a port or nothing drives it
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# The function of a cell: its name without drive strength and threshold flavour (NAND2xp5_ASAP7_75t_SL gives
# NAND2). Cells joined across names are listed, and the Liberty functions of each pair are compared after the run.
proc cell_function {name} {
    if {![regexp {^(.+?)x(p?[0-9]+)(p[0-9]+)?f?_ASAP7_75t_(L|SL|R)$} $name -> function]} {
        error "cell name $name has no drive strength"
    }
    return $function
}

# The net at the single input of a buffer or inverter
proc input_of {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend nets [$iterm getNet] }
    }
    if {[llength $nets] != 1 || [lindex $nets 0] eq "NULL"} { error "[$inst getName] has not one input net" }
    lindex $nets 0
}

# Whether an instance is a combinational standard cell of one output
proc is_combinational {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} { return 0 }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { incr outputs }
    }
    expr {$outputs == 1}
}

# The canonical net of a net: through a chain of buffers to its source, and where a combinational cell drives it,
# the output of the first instance met of the same cell type whose inputs have the same canonical nets, since
# repair may have copied a driver to split its loads. Memoised; ports, registers and macros end the walk.
proc canonical_of {net {depth 0}} {
    global buffer_pattern inverter_pattern canonical_net canonical_cell joined block
    set name [$net getName]
    if {[info exists canonical_net($name)]} { return $canonical_net($name) }
    if {$depth > 200} { error "canonical net search too deep at $name" }
    set result $net
    set driver [driver_of $net]
    if {$driver ne "NULL" && [is_combinational $driver]} {
        set inputs {}
        set first_input NULL
        foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} \
            [$driver getITerms]] {
            if {![$iterm isInputSignal]} continue
            set input [$iterm getNet]
            if {$input eq "NULL"} { error "[$driver getName] has an open input" }
            set input [canonical_of $input [expr {$depth + 1}]]
            if {$first_input eq "NULL"} { set first_input $input }
            lappend inputs [[$iterm getMTerm] getName] [$input getName]
        }
        set function [cell_function [master_of $driver]]
        set inner [driver_of $first_input]
        if {[regexp $buffer_pattern [master_of $driver]]} {
            set result $first_input
        } elseif {[regexp $inverter_pattern [master_of $driver]] && $inner ne "NULL" &&
            [regexp $inverter_pattern [master_of $inner]]} {
            # Two inverters in a row give their input
            set result [canonical_of [input_of $inner] [expr {$depth + 1}]]
        } else {
            # The first instance met with this function and these inputs stands for all of them
            set key [list $function {*}$inputs]
            if {![info exists canonical_cell($key)]} {
                set canonical_cell($key) [list $net [master_of $driver]]
            } elseif {[lindex $canonical_cell($key) 1] ne [master_of $driver]} {
                set joined([lsort [list [lindex $canonical_cell($key) 1] [master_of $driver]]]) 1
            }
            set result [lindex $canonical_cell($key) 0]
        }
    }
    set canonical_net($name) $result
    return $result
}

# Collect the clock gates, in name order
set gates {}
foreach inst [$block getInsts] {
    if {[regexp $gate_pattern [master_of $inst]]} { lappend gates [list [$inst getName] $inst] }
}
set gates [lsort -index 0 $gates]
if {![llength $gates]} { error "no clock gate matches $gate_pattern" }

# 1. Connect each gate input to the source of its buffer chain
set moved 0
foreach entry $gates {
    set inst [lindex $entry 1]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "clock gate [$inst getName] pin [[$iterm getMTerm] getName] is open" }
        set source [canonical_of $net]
        if {$source ne $net} {
            $iterm disconnect
            $iterm connect $source
            incr moved
        }
    }
}
puts "Connected $moved clock gate inputs to the sources of their buffer chains"

# 2. Merge gates of one cell type with equal inputs into the first by name
set kept 0
set merged 0
foreach entry $gates {
    set inst [lindex $entry 1]
    set key [list [master_of $inst]]
    set output NULL
    foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} \
        [$inst getITerms]] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            lappend key [[$iterm getMTerm] getName] [$net getName]
        } elseif {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { error "clock gate [$inst getName] drives no net" }
    if {![info exists first($key)]} {
        set first($key) $inst
        incr kept
        continue
    }
    set target [[$first($key) findITerm [[$output getMTerm] getName]] getNet]
    set net [$output getNet]
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        $iterm disconnect
        $iterm connect $target
    }
    if {[llength [$net getBTerms]]} { error "clock gate [$inst getName] drives a port" }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr merged
}
puts "Merged $merged clock gates into $kept"
foreach pair [lsort [array names joined]] { puts "Joined cells [join $pair { and }]" }

# Give a kept copy the name of the gate that it was copied from, where no instance holds that name now
set renamed 0
foreach key [lsort [array names first]] {
    set inst $first($key)
    if {[regexp {^(.*)_leaf[0-9]+$} [$inst getName] -> original] && [$block findInst $original] eq "NULL"} {
        $inst rename $original
        incr renamed
    }
}
puts "Renamed $renamed kept copies after their gates"

# Remove buffers that drive nothing, until none is left
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp $buffer_pattern [master_of $inst]]} continue
        set loads 0
        set output NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
        }
        if {$output ne "NULL"} {
            if {[llength [$output getBTerms]]} continue
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
        }
        if {!$loads} {
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} { odb::dbNet_destroy $output }
            incr removed
            set again 1
        }
    }
}
puts "Removed $removed buffers without loads"

write_verilog $::env(MERGE_VERILOG)
puts "Wrote $::env(MERGE_VERILOG)"
