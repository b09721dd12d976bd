#!/usr/bin/env bash
# Figures of the interface document and the specification that come from
# runs on the RTL: throughput at each lane count on the sustained workload
# and the ring_wrap sequence, and the window and error-bit cycles (K, J).
# Run from the project's root as: runs/interface_figures/run.sh SIM
# where SIM is the bench command of tools/ (make's COMPARE_SIM).
set -euo pipefail
sim=${1:?give the bench command (COMPARE_SIM of make)}
work=build/interface_figures
mkdir -p "$work"
make --no-print-directory cell-models > /dev/null
models=build/checks/cells/cells.v
rtl=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

file_list() {
    printf '%s\n' "$models" tb/models/fakeram7_256x256.sv tb/models/fakeram_256x64.sv $rtl "$@"
}

# The bench instantiates the block with no parameter, so each lane count
# runs a copy of it with the lane count given to the instance.
for lanes in 1 2 3; do
    bench=$work/rdoq_tb_lanes$lanes.sv
    sed "s/^  rdoq dut (/  rdoq #(.LANES($lanes)) dut (/" tb/rdoq_tb.sv > "$bench"
    grep -q "rdoq #(.LANES($lanes)) dut (" "$bench" || { echo "interface-figures: the bench's instance was not found"; exit 1; }
    file_list "$bench" > "$work/bench_lanes$lanes.f"
    for test in workload ring_wrap; do
        log=$work/${test}_lanes$lanes.log
        $sim "$work/bench_lanes$lanes.f" rdoq_tb +test=$test +period_ns=1.0 > "$log" 2>&1 || true
        echo "LANES $lanes $test: $(grep -E 'positions in|FIGURE|^BENCH' "$log" | tr '\n' ' ')"
    done
done

# K and J, at each lane count
file_list runs/interface_figures/kj_tb.sv > "$work/kj.f"
for lanes in 1 2 3; do
    log=$work/kj_lanes$lanes.log
    $sim "$work/kj.f" kj_tb -G LANES=$lanes > "$log" 2>&1
    grep -q "^kj_tb: done" "$log" || { echo "interface-figures: kj_tb did not finish at LANES $lanes ($log)"; exit 1; }
    grep -q "KJ FAIL" "$log" && { echo "interface-figures: kj_tb failed at LANES $lanes ($log)"; exit 1; }
    echo "LANES $lanes: $(grep -E '^K largest|^J over|^CODE least' "$log" | tr '\n' ' ')"
done

# Later blocks against an unloaded block's latency: the baseline of each
# size and the cases that reach the largest delay, at each lane count
file_list runs/interface_figures/latency_tb.sv > "$work/latency.f"
for lanes in 1 2 3; do
    log=$work/latency_lanes$lanes.log
    report=$work/latency_lanes$lanes.out
    $sim "$work/latency.f" latency_tb -G LANES=$lanes +scenarios=runs/interface_figures/latency_cases.txt \
        +report="$report" > "$log" 2>&1
    grep -q "^latency_tb: done, 10 scenarios" "$log" || { echo "interface-figures: latency_tb did not run its 10 cases at LANES $lanes ($log)"; exit 1; }
    python3 - "$report" "$lanes" <<'PY'
import sys
worst = {}
for line in open(sys.argv[1]):
    fields = line.split()
    size, latency, excess = int(fields[4]), int(fields[6]), int(fields[8])
    worst[size] = max(worst.get(size, (0, 0)), (excess, latency))
print(f"LANES {sys.argv[2]} latency: " + ", ".join(
    f"{('4x4', '8x8', '16x16', '32x32')[size]} {latency} (+{excess})" for size, (excess, latency) in sorted(worst.items())))
PY
done
