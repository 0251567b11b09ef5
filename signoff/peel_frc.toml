include = "signoff/peel_frc.limits.toml"
design = "designs/peel_frc.json"

[files]
synth = "build/peel_frc/synth.v"
def = "build/peel_frc/final.def"
gds = "build/peel_frc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/peel_frc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/peel_frc.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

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
