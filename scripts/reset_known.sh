#!/usr/bin/env bash
# Known control outputs after reset
#
# usage: scripts/reset_known.sh WORK_DIR [PATCH]
# FOUR_STATE_SIM is the simulator command, CELL_MODELS the clock gate models.
set -uo pipefail

work=$1
patch=${2:-}
root=$(pwd)
: "${FOUR_STATE_SIM:?set FOUR_STATE_SIM}"
: "${CELL_MODELS:?set CELL_MODELS}"

rm -rf "$work"
mkdir -p "$work/src"

# copy the design
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
for file in $files tb/models/fakeram7_256x256.sv tb/models/fakeram_256x64.sv; do
    mkdir -p "$work/src/$(dirname "$file")"
    cp "$file" "$work/src/$file" || exit 1
done
if [ -n "$patch" ]; then
    echo "reset_known: applying $patch"
    (cd "$work/src" && patch -p1 --no-backup-if-mismatch < "$root/$patch") || { echo "reset_known: FAIL the patch does not apply"; exit 1; }
fi
for file in $files tb/models/fakeram7_256x256.sv tb/models/fakeram_256x64.sv; do
    echo "$work/src/$file"
done > "$work/files.f"

# Each run starts unknown. The resets start together, rst_n first, then presetn first.
failed=0
for run in "1 0" "2 25000" "3 -25000"; do
    read -r seed stagger <<< "$run"
    log="$work/run_$seed.log"
    echo "reset_known: run $seed, presetn $stagger ps after rst_n"
    $FOUR_STATE_SIM -f "$work/files.f" -v "$CELL_MODELS" scripts/reset_known_tb.sv --top reset_known_tb \
        +seed="$seed" +stagger="$stagger" > "$log" 2>&1
    status=$?
    grep -E "^(reset_known_tb|FAIL)" "$log" | sed 's/^/  /'
    if [ $status -ne 0 ] || ! grep -q "^reset_known_tb: pass" "$log"; then
        echo "reset_known: FAIL run $seed (see $log)"
        failed=$((failed + 1))
    fi
done

if [ $failed -ne 0 ]; then
    echo "reset_known: FAIL $failed of 3 runs"
    exit 1
fi
echo "reset_known: pass, every control output known after the minimum resets"
