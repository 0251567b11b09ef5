# Release 1.1: the top of release 1.0 with the counter clear as a functional ECO. The bump plan is
# generated from the power grid by scripts/bump_plan.py, and the [frozen] table, which compares the
# ECO's layout with release 1.0's, by scripts/frozen_table.py.
include = ["signoff/peel_frc.limits.toml", "signoff/peel_frc.bumps.toml", "signoff/peel_frc_eco.frozen.toml"]
# The top keeps the name that its limits, pending rows and record use.
name = "peel_frc"
design = "designs/peel_frc_eco.json"
# The top is read flat with its four slices, about four times the slice alone.
patience = 3

[vars]
slice_views = "build/frc_slice/views"

[files]
synth = "build/peel_frc_eco/synth/synth.v"
def = "build/peel_frc_eco/final.def"
gds = "build/peel_frc_eco/final.gds"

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

# CLOCK-DOMAIN CROSSINGS
# The APB side and the core side talk through one request/acknowledge handshake; the rest are
# levels that only change while the block is idle, and the two reset inputs.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.block_enable", "u_apb_regs.request", "u_apb_regs.slice_enable", "u_core_regs.acknowledge", "u_core_regs.core_ready"]
reason = "request and acknowledge are toggles of the register handshake, enables and ready are levels; each passes two flops"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta"]
reason = "both edges of the core reset pass two plain flops on core_clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.meta"]
reason = "both edges of the APB reset pass two plain flops on apb_clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_index", "u_apb_regs.request_write", "u_apb_regs.request_wdata"]
to = ["u_core_regs.acknowledge_rdata", "u_core_regs.clear_color", "u_core_regs.flush_state", "u_core_regs.counter", "u_core_regs.event_sum", "u_core_regs.expand_sum"]
reason = "held by the APB side from the request toggle until the acknowledge returns; the core samples them on the synchronized request, the counter clear among them"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.acknowledge_rdata"]
to = ["u_apb_regs.rdata_q"]
reason = "held by the core side from the acknowledge toggle until the next request; the APB side samples it on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["u_slice*.evt_expand"]
to = ["u_core_regs.expand_q"]
reason = "a slice allocates at most one pixel a cycle and ties evt_expand[2:1] low, so its timing view has no arc on them"
