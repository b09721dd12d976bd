include = "signoff/rdoq.limits.toml"
design = "design.json"

# The gate-level update_beats run took 989 s of its 1,200 s on the loaded
# machine of the release 1.3 record run, and timed out in the first release
# run, so every tool gets twice its time-out.
patience = 2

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
# The window is the workload's measured segment, from its first beat taken
# to its last result beat (40,512 cycles), which make power-window holds to
# the bench. The table update before it is left out.
[power]
workload = "test=workload"
from_ns = 96034.500
to_ns = 136546.500

# The block's own power over that window, within what the chip budgets for
# the block at either speed grade: release 1.3's goal, 90% of release 1.2's
# 27.636 mW (runs/power_baseline.rst).
[[goal]]
figure = "block_power_mw"
value = "power_mw - macro_power_mw"
max = 24.872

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
to = ["u_core_registers.acknowledge_toggle", "u_core_registers.serving", "u_core_registers.response_data", "u_core_registers.response_error", "u_core_registers.word_data", "u_core_registers.word_valid", "u_core_registers.close", "u_core_registers.error_bits"]
reason = "the request word is loaded before the request toggle flips and holds until the acknowledge returns, and the core registers read it only after u_request_sync shows the new toggle and while neither reset holds the crossing; a reset of the minimum length clears the toggle on the pclk side, and u_request_sync shows it, before the clk side leaves reset, so no word is read again after a reset"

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

# Cases added after the bench was locked. The bench's twelve runs are the
# locked cases, so these run as a second bench of the same top, each under
# the name of the saturation run's script and from its own folder.
[[extra_bench]]
top = "rdoq_tb"
files = ["tb/rdoq_tb.sv"]
plusargs = ["+test=saturation +cases=tests/cases/end_sums", "+test=saturation +cases=tests/cases/traceback_start"]

# An APB or core reset after an accepted write, with an odd and an even count
# of core-register accesses before it. The error bits must read as the
# interface document gives them after the reset. One run for each reset.
[[extra_bench]]
top = "rdoq_reset_hold_tb"
files = ["tb/rdoq_reset_hold_tb.sv"]
plusargs = ["+reset=apb", "+reset=core"]

# The saturated-end case against the end test of mutant 21, which a release
# does not draw from the extra bench.
[[fault]]
name = "end_test_max_less_4"
patch = "tests/faults/end_test_max_less_4.patch"
command = "make extra-bench"
says = "BENCH FAIL: block 3"

# The request start without the crossing's reset, which the reset bench
# must catch after an odd count of accesses.
[[fault]]
name = "start_in_crossing_reset"
patch = "tests/faults/start_in_crossing_reset.patch"
command = "make extra-bench"
says = "BENCH FAIL: frame_apb_reset_odd: ERROR after the APB reset 00000000, expected 00000001"
