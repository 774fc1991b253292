# Gannet-CFR sign-off configuration
include = "signoff/gannet_cfr.limits.toml"
design = "design.json"

[files]
synth = "build/gannet_cfr/synth/gannet_cfr.v"
def = "build/gannet_cfr/final/gannet_cfr.def"
gds = "build/gannet_cfr/final/gannet_cfr.gds"

[[mode]]
name = "func"
sdc = ["constraints/gannet_cfr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gannet_cfr_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_32x46"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_out is tied low in the RTL"
