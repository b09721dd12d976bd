#!/usr/bin/env bash
# ACS proof against an earlier release
#
# usage: tools/acs_proof.sh REFERENCE_DIR WORK_DIR [PATCH]
# The reference is the ACS of a release's RTL committed in REFERENCE_DIR
# (tests/reference/, with its MANIFEST) behind the output stage and start load
# of tests/cases/acs/acs_step_reference.sv; the candidate is the current
# pre-stage and ACS behind tests/cases/acs/acs_step.sv, with PATCH applied
# to a copy of the RTL when given. Exit 0 only on a proof.
set -euo pipefail

reference=$1
work=$(realpath -m "$2")
patch=${3:-}
root=$(pwd)
rm -rf "$work"
mkdir -p "$work/in" "$work/old" "$work/new/rtl"

libs=()
for lib in $SLOW_LIB_FILES; do
    libs+=(--lib "$lib")
done

# take the reference ACS from the committed release RTL
commit=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["commit"][:7])' "$reference/MANIFEST") \
    || { echo "acs-proof: FAIL cannot read $reference/MANIFEST"; exit 1; }
echo "acs-proof: reference ACS from $reference (commit $commit)"
for file in rdoq_pkg.sv rdoq_trellis_acs.sv; do
    cp "$reference/rtl/$file" "$work/old/$file" || { echo "acs-proof: FAIL $reference lacks rtl/$file"; exit 1; }
done

# copy the candidate RTL, patched if asked
cp rtl/rdoq_pkg.sv rtl/rdoq_acs_terms.sv rtl/rdoq_trellis_acs.sv "$work/new/rtl/"
if [ -n "$patch" ]; then
    echo "acs-proof: applying $patch to the candidate"
    (cd "$work/new" && patch -s -p1 < "$root/$patch")
fi

echo "acs-proof: writing the reference"
gatesyn ref --top acs_step_reference "${libs[@]}" --findings "$work/in/findings.txt" -o "$work/in/ref.v" \
    "$work/old/rdoq_pkg.sv" "$work/old/rdoq_trellis_acs.sv" tests/cases/acs/acs_step_reference.sv

echo "acs-proof: synthesizing the candidate"
gatesyn --top acs_step "${libs[@]}" --same-polarity --threads "${THREADS:-4}" --stages "$work/in/stages" \
    -o "$work/in/net.v" "$work/new/rtl/rdoq_pkg.sv" "$work/new/rtl/rdoq_acs_terms.sv" \
    "$work/new/rtl/rdoq_trellis_acs.sv" tests/cases/acs/acs_step.sv > "$work/synth.log" 2>&1 \
    || { tail -5 "$work/synth.log"; echo "acs-proof: FAIL synthesis of the candidate"; exit 1; }

if grep -qE '^(x|z|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    echo "acs-proof: FAIL the reference holds x values:"
    grep -E '^(x|z|undriven|full_case|parallel_case) ' "$work/in/findings.txt" | sed 's/^/  /'
    exit 1
fi

quoted() { printf "'%s', " "$@" | sed 's/, $//'; }
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'acs_step_reference'
verilog_design2_top: 'acs_step'
liberty_files: [$(quoted $SLOW_LIB_FILES)]
mode: replace
golden_x: free
coarse_cells: true
hints: ['in/stages']
budget_wall_s: ${EQUIV_BUDGET:-900}
threads: ${THREADS:-4}
report_json: 'report.json'
log_file: 'equiv.log'
YAML

echo "acs-proof: proving the candidate against the reference over all inputs"
cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
case $status in
    0) echo "acs-proof: pass, the candidate equals the reference" ;;
    1) echo "acs-proof: FAIL the candidate differs from the reference" ;;
    *) echo "acs-proof: FAIL no proof (exit $status)" ;;
esac
exit $status
