# Gannet-CFR layout helpers

source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $thread_count

# Read the kit's views, at SS alone or at each corner named
proc read_kit {{corners {}}} {
    global platform lib_dir
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $platform/lef/fakeram_32x46.lef
    set scoped [llength $corners]
    if {$scoped} {
        define_corners {*}$corners
    } else {
        set corners SS
    }
    foreach corner $corners {
        set scope [expr {$scoped ? [list -corner $corner] : {}}]
        foreach vt {LVT SLVT} {
            read_liberty {*}$scope $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty {*}$scope $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
            read_liberty {*}$scope $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty {*}$scope $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty {*}$scope $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        }
        # Read the SRAMs' typical view at every corner, because the kit has no other
        read_liberty {*}$scope $lib_dir/fakeram_256x128.lib
        read_liberty {*}$scope $lib_dir/fakeram_32x46.lib
    }
}

# Open the checkpoint of an earlier stage with constraints and wire values
proc open_stage {name {constraints 1} {corners {}}} {
    global build_dir func_sdc platform signal_layers clock_layers dont_use_cells
    read_kit $corners
    read_db $build_dir/$name.odb
    set_dont_use $dont_use_cells
    if {$constraints} { read_sdc $func_sdc }
    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    puts "Opened $name"
}

# Write a stage's checkpoint and DEF
proc save_stage {name} {
    global build_dir stage_hooks
    # Run a speed grade's hook for this stage first
    if {[info exists stage_hooks($name)]} {
        uplevel #0 [list source $stage_hooks($name)]
    }
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
    puts "Wrote $build_dir/$name.odb and .def"
}

# Convert between microns and database units
proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}
