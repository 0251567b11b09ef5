include = "signoff/peel_frc.limits.toml"
design = "designs/peel_frc.json"

[vars]
slice_views = "build/frc_slice/views"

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

[[corner]]
name = "SS"
lib = ["build/view/lib/asap7sc7p5t_*_SS_nldm_*.lib.gz"]

[[corner]]
name = "TT"
lib = ["build/view/lib/asap7sc7p5t_*_TT_nldm_*.lib.gz"]

[[corner]]
name = "FF"
lib = ["build/view/lib/asap7sc7p5t_*_FF_nldm_*.lib.gz"]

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

[[macro]]
name = "frc_slice"
lef = "$slice_views/frc_slice.lef"
gds = "build/frc_slice/final.gds"
lib = { slow = "$slice_views/frc_slice_SS.lib", typical = "$slice_views/frc_slice_TT.lib", fast = "$slice_views/frc_slice_FF.lib" }
model = ["rtl/frc_slice.sv"]

# TEST PORTS
# Scan ports are held by case analysis in func; their budgets time the scan-enable tree. The first
# entry that matches a port binds, so scan_en stands before scan_*.
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
