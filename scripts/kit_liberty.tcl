# Kit timing views

# Read the standard cells of both Vt flavours and the SRAM views at one corner
proc read_kit_liberty {lib_dir corner} {
    foreach vt {LVT SLVT} {
        foreach group [list SIMPLE_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                           AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz \
                           SEQ_${vt}_${corner}_nldm_220123.lib] {
            read_liberty $lib_dir/asap7sc7p5t_$group
        }
    }
    read_liberty $lib_dir/fakeram_256x128.lib
    read_liberty $lib_dir/fakeram_32x46.lib
}
