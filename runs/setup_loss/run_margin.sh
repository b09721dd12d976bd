#!/bin/bash
# Tree-stage repair with a setup margin on the layout-11 base
# The run uses a scratch checkout of b673fb9 whose build folder starts from a
# copy of layout-11's spare stage, so placement and spares are layout-11's.
# Only the tree stage gets SETUP_MARGIN=15; routing and the final stage run
# with the flow's own settings.
set -e
work=${MARGIN_WORK:-${LAYOUT9_ROOT:?give the checkout of layout-9}-x}
here=$(cd "$(dirname "$0")" && pwd)
cd $work
mkdir -p build/flow/results

echo "run_margin: copying layout-11's spare stage"
cp ${LAYOUT11_RESULTS:?give the flow results of layout-11}/3_spares.odb build/flow/results/

echo "run_margin: tree stage as in the flow"
make pnr-script SCRIPT=flow/cts.tcl > $here/out/x_cts_margin0.log 2>&1
cmp <(grep -v '^# generated-by' build/flow/results/4_cts.def) \
    <(grep -v '^# generated-by' ${LAYOUT11_RESULTS:?give the flow results of layout-11}/4_cts.def) && echo "run_margin: 4_cts equals layout-11's"

echo "run_margin: tree stage with a 15 ps setup margin"
make pnr-script SCRIPT=flow/cts.tcl SETUP_MARGIN=15 > $here/out/x_cts_margin15.log 2>&1

for stage in route eco finish; do
    echo "run_margin: $stage"
    make pnr-script SCRIPT=flow/$stage.tcl > $here/out/x_$stage.log 2>&1
done
grep -h "timing 6_final\|trellis loop 6_final" $here/out/x_finish.log

echo "run_margin: sign-off slack"
signoff run signoff/rdoq.toml --only slack --out build/signoff/slack -j 4 > $here/out/x_signoff.log 2>&1
echo "run_margin: worst paths with sign-off's parasitics"
slack=$work/build/signoff/slack
TRACE_LABEL=margin15 TRACE_OUT=$here/out TRACE_ROOT=$work TRACE_SDC=$work/constraints/rdoq.sdc \
    TRACE_STA=$slack/timing/func/SS/sta.tcl TRACE_ODB=$slack/layout/final.odb TRACE_SPEF=$slack/parasitics/SS.spef \
    TRACE_PAIRS=$here/pairs.txt openroad -no_splash -threads 4 -exit $here/path_timing.tcl > $here/out/margin15.log 2>&1
echo "run_margin: done"
