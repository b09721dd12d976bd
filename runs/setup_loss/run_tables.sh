#!/bin/bash
# Path tables and pair comparisons
set -e
here=$(cd "$(dirname "$0")" && pwd)
cd $here
reports="setup loop pair1 pair6 pair11 pair12 pair14"

echo "run_tables: layout-9"
python3 path_table.py --label layout9 --report $(for r in $reports; do echo out/layout9.$r.rpt; done) \
    --places out/layout9.places.tsv --def ../build/flow/results/6_final.def \
    --spef ../build/signoff/slack/parasitics/SS.spef --out out/layout9.table.txt --summary out/layout9.summary.tsv

echo "run_tables: layout-11"
python3 path_table.py --label layout11 --report $(for r in $reports; do echo out/layout11.$r.rpt; done) \
    --places out/layout11.places.tsv --def ${LAYOUT11_RESULTS:?give the flow results of layout-11}/6_final.def \
    --spef ${LAYOUT11_SIGNOFF:?give the sign-off folder of layout-11}/parasitics/SS.spef --out out/layout11.table.txt --summary out/layout11.summary.tsv

echo "run_tables: register pairs in both layouts"
for pair in 1 6 11 12 14; do
    python3 compare_paths.py --labels layout9 layout11 --reports out/layout9.pair$pair.rpt out/layout11.pair$pair.rpt \
        --places out/layout9.places.tsv out/layout11.places.tsv
done > out/compare.txt
python3 endpoint_groups.py out/layout9.endpoints.tsv out/layout11.endpoints.tsv > out/endpoint_groups.txt

echo "run_tables: placement and spare stage moves"
python3 def_places.py ../build/flow/results/3_place.def ${LAYOUT11_RESULTS:?give the flow results of layout-11}/3_place.def > out/places.txt
python3 def_places.py ${LAYOUT11_RESULTS:?give the flow results of layout-11}/3_place.def ${LAYOUT11_RESULTS:?give the flow results of layout-11}/3_spares.def >> out/places.txt

echo "run_tables: threshold flavours by stage"
for stage in 3_place 4_cts 6_final; do
    python3 masters.py ../build/flow/results/$stage.v ${LAYOUT11_RESULTS:?give the flow results of layout-11}/$stage.v
done > out/masters.txt
echo "run_tables: done"
