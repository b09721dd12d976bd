include = "signoff/rdoq.limits.toml"
name = "rdoq_idle"
design = "build/idle/src/design.json"

[files]
synth = "build/idle/synth/rdoq.v"
def = "build/idle/results/7_idle.def"
gds = "build/idle/results/7_idle.gds"

# metal-only change on the release 1.1 base
[frozen]
start = "build/flow/results/6_final.def"
# Left out of keep: netlist and logic, which the ECO changes by design
# (spares take new inputs and five base pins move); placement, which
# base_layers holds more strictly with fill included; ports, which pins and
# pin_order hold shape by shape and in order.
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
# The ECO routes on M1 to M4 and removes three old segments on M5, so the
# layers from V5 up, the power mesh on M8 and M9 among them, stay as they are.
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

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
model = ["build/idle/src/tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/idle/src/tb/models/fakeram_256x64.sv"]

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

# clock domain crossings
# Each reset enters two-flop synchronizers alone. Shift mode runs with the
# resets released, so the entry holds for the functional mode.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
to = ["u_core_reset_clk.first_stage", "u_core_reset_pclk.first_stage", "u_apb_reset_clk.first_stage", "u_apb_reset_pclk.first_stage"]
modes = ["func"]
reason = "rst_n and presetn are asynchronous inputs, and each passes a two-flop synchronizer into each clock domain, whose outputs alone reset the logic"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request_toggle"]
to = ["u_core_registers.u_request_sync.first_stage"]
reason = "the request toggle flips once for each APB access to the core registers and is held until the acknowledge returns; u_request_sync brings it into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_registers.acknowledge_toggle"]
to = ["u_apb_slave.u_acknowledge_sync.first_stage"]
reason = "the acknowledge toggle flips once when the core registers have served a request; u_acknowledge_sync brings it into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_address", "u_apb_slave.request_data", "u_apb_slave.request_write"]
reason = "the request word is loaded before the request toggle flips and holds until the acknowledge returns, and the core registers read it only after u_request_sync shows the new toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.response_data", "u_core_registers.response_error"]
to = ["u_apb_slave.apb_prdata", "u_apb_slave.apb_pslverr"]
reason = "the response word is loaded when a request starts, no later than the acknowledge toggle flips, and holds until the next request, and the APB side takes it only after u_acknowledge_sync shows the new toggle"

# unread inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "apb_paddr is a byte address and every register is a 32-bit word, so bits 1:0 are ignored, as the interface document states for the APB ports"

# metal-only change: no base cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the nets of the ECO report (build/idle/reports/7_idle_eco.rpt)
[[goal]]
figure = "nets_rerouted"
max = 28
