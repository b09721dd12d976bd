include = "signoff/rdoq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/rdoq.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/rdoq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdoq.sdc"]

# memories with the project's own models
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after global placement"

# scan ports, timed against their own clock at a fifth of the period
[[timing.port]]
name = "scan_*"
input_pct = [0, 20]
output_pct = [0, 20]

# The functional budgets hold in shift too, where the clocks run at 10 ns.
[[timing.port]]
name = "coef_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# activity for power
[power]
workload = "test=workload"
