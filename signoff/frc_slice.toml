include = "signoff/frc_slice.limits.toml"
design = "designs/frc_slice.json"

[files]
synth = "build/frc_slice/synth/synth.v"
def = "build/frc_slice/final.def"
gds = "build/frc_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/frc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frc_slice.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
