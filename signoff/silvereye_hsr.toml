include = "signoff/silvereye_hsr.limits.toml"
design = "design.json"

[files]
synth = "build/silvereye_hsr/synth/synth.v"
def = "build/silvereye_hsr/final/final.def"
gds = "build/silvereye_hsr/final/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/silvereye_hsr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/silvereye_hsr.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"
