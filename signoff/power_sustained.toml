# Power of a final layout over the workload's sustained segment
include = "signoff/rdoq.limits.toml"
name = "rdoq_power_sustained"
design = "design.json"

# the current layout by default; give another with -D
[vars]
results = "build/flow/results"
stage = "6_final"
synth = "build/flow/synth/rdoq.v"

[files]
synth = "$synth"
def = "$results/$stage.def"
gds = "$results/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdoq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdoq.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[timing.port]]
name = "scan_*"
input_pct = [0, 20]
output_pct = [0, 20]

[power]
workload = "test=workload"
# first beat taken to last result beat of the measured segment, 40,512 cycles
from_ns = 96034.500
to_ns = 136546.500
