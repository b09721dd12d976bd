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

# activity for power
[power]
workload = "test=workload"
