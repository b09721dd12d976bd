#!/bin/bash
# Layout-9 with sign-off's parasitics
set -e
here=$(cd "$(dirname "$0")" && pwd)
export TRACE_LABEL=layout9
export TRACE_OUT=$here/out
export TRACE_ROOT=${LAYOUT9_ROOT:?give the checkout of layout-9}
export TRACE_SDC=${LAYOUT9_ROOT:?give the checkout of layout-9}/constraints/rdoq.sdc
export TRACE_STA=${LAYOUT9_SIGNOFF:?give the sign-off folder of layout-9}/timing/func/SS/sta.tcl
export TRACE_ODB=${LAYOUT9_SIGNOFF:?give the sign-off folder of layout-9}/layout/final.odb
export TRACE_SPEF=${LAYOUT9_SIGNOFF:?give the sign-off folder of layout-9}/parasitics/SS.spef
export TRACE_PAIRS=${TRACE_PAIRS:-$here/pairs.txt}
echo "run_l9: timing layout-9"
openroad -no_splash -threads 4 -exit $here/path_timing.tcl 2>&1 | grep -v "^\[WARNING STA-1140\]" | tee $here/out/layout9.log
