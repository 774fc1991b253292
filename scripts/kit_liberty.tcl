# Kit timing views

# List the standard cell views of the three Vt flavours and the SRAM views at one corner
proc kit_liberty_files {lib_dir corner} {
    set files {}
    foreach vt {LVT SLVT RVT} {
        foreach group [list SIMPLE_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                           AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz \
                           SEQ_${vt}_${corner}_nldm_220123.lib] {
            lappend files $lib_dir/asap7sc7p5t_$group
        }
    }
    lappend files $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_32x46.lib
    return $files
}

# Read the standard cells of the three Vt flavours and the SRAM views at one corner
proc read_kit_liberty {lib_dir corner} {
    foreach file [kit_liberty_files $lib_dir $corner] {
        read_liberty $file
    }
}
