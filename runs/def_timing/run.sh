#!/bin/bash
# Flow timing of the final layout read from its database and from its DEF,
# each with and without the platform's wire values. Run from the checkout
# root with the layout built (build/flow/results/6_final.*).
set -e
out=${DEF_TIMING_OUT:?give a folder for the SPEF files and logs}
mkdir -p "$out"
for source in odb def; do
    for setrc in 0 1; do
        make -s --eval="def-timing: ; env TRACE_SOURCE=$source TRACE_STAGE=6_final TRACE_SETRC=$setrc TRACE_OUT=$out LAYOUT_THREADS=2 \$(PNR) runs/def_timing/def_timing.tcl" \
            def-timing > "$out/${source}_$setrc.log" 2>&1 &
    done
done
wait
for source in odb def; do
    for setrc in 0 1; do
        if ! grep -h "^def_timing: " "$out/${source}_$setrc.log"; then
            echo "run: FAIL no timing in $out/${source}_$setrc.log"
            exit 1
        fi
    done
done
python3 runs/def_timing/spef_totals.py "$out/odb_setrc0.spef" "$out/def_setrc0.spef"
python3 runs/def_timing/spef_totals.py "$out/odb_setrc0.spef" "$out/def_setrc1.spef"
