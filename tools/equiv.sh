#!/usr/bin/env bash
# Equivalence of a layout netlist against the RTL
#
# usage: tools/equiv.sh NETLIST STAGES_DIR WORK_DIR
# The reference is written from the RTL of RTL_FILES. The checker refuses paths
# through links and inputs in its own folder, so it runs in the real work
# folder with every input one folder below.
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
work=$(realpath -m "$3")
root=$(pwd)
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for lib in $SLOW_LIB_FILES $MACRO_LIB; do
    libs+=(--lib "$lib")
done
rtl=()
for file in $RTL_FILES; do
    rtl+=("$(realpath "$file")")
done

echo "equiv: writing the reference from the RTL"
gatesyn ref --top "$DESIGN_NAME" "${libs[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" --json "$work/ref.json" -o "$work/in/ref.v" "${rtl[@]}"

# The scan outputs exist only in the netlist, so they become plain wires there.
echo "equiv: copying the netlist without its scan outputs"
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r",\s*scan_out\b", "", text, count=1)
text = re.sub(r"\boutput\s+(\[7:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PY
cp -r "$stages" "$work/in/stages"

# The reference writes an if/else-if chain with an implicit hold as a
# parallel mux whose no-match input is x, with a hold mux after it. The
# netlist must agree whatever that x holds, so the proof runs with x free.
if grep -qE '^(x|z|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    echo "equiv: the reference holds x values:"
    grep -E '^(x|z|undriven|full_case|parallel_case) ' "$work/in/findings.txt" | sed 's/^/  /'
    python3 "$root/scripts/trace_x.py" "$work/ref.json" --top "$DESIGN_NAME"
fi
golden_x=free

quoted() { printf "'%s', " "$@" | sed 's/, $//'; }
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [$(quoted $SLOW_LIB_FILES $MACRO_LIB)]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_L']
hints: ['in/stages']
budget_wall_s: ${EQUIV_BUDGET:-900}
threads: ${THREADS:-4}
report_json: 'report.json'
log_file: 'equiv.log'
YAML

echo "equiv: proving $(basename "$netlist") against the RTL"
cd "$work"
eqcheck --config job.yaml
