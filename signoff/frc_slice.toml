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

# SLICE PORT BUDGETS
# Derived in the slice constraints from the spine paths of the top. The least input delays are the
# earliest arrivals from the top's launching flops at the fast corner. q_valid leaves the pool's valid
# register with no gate after it, so it takes the register's 8 ps ahead of the quad's 18 ps.
[[timing.port]]
name = "q_valid"
modes = ["func"]
input_ns = [0.008, 0.56]

[[timing.port]]
name = "q_*"
modes = ["func"]
input_ns = [0.018, 0.56]
output_ns = [0.0, 0.70]

[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.008, 0.45]
output_ns = [0.0, 0.70]

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.008, 0.35]
output_ns = [0.0, 0.70]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.008, 0.35]

[[timing.port]]
name = "evt_*"
modes = ["func"]
output_ns = [0.0, 0.60]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.008, 0.35]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.70]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# SLICE-LEVEL BENCH
# Checks the rx_ ready rule of the slice links at the slice's own ports, where the top's bench
# cannot drive an unrequested beat.
[[extra_bench]]
top = "frc_slice_rx_tb"
files = ["tb/frc_slice_rx_tb.sv"]
plusargs = ["+run=1"]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["evt_expand[1]", "evt_expand[2]"]
reason = "the spill sequencer expands at most one pixel a cycle, so the RTL ties the count's upper two bits low"
