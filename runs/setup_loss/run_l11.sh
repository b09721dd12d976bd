#!/bin/bash
# Layout-11 with sign-off's parasitics
set -e
here=$(cd "$(dirname "$0")" && pwd)
export TRACE_LABEL=layout11
export TRACE_OUT=$here/out
export TRACE_ROOT=${LAYOUT11_ROOT:?give the checkout of layout-11}
export TRACE_SDC=${LAYOUT11_ROOT:?give the checkout of layout-11}/constraints/rdoq.sdc
export TRACE_STA=${LAYOUT11_SIGNOFF:?give the sign-off folder of layout-11}/timing/func/SS/sta.tcl
export TRACE_ODB=${LAYOUT11_SIGNOFF:?give the sign-off folder of layout-11}/layout/final.odb
export TRACE_SPEF=${LAYOUT11_SIGNOFF:?give the sign-off folder of layout-11}/parasitics/SS.spef
export TRACE_PAIRS=${TRACE_PAIRS:-$here/pairs.txt}
echo "run_l11: timing layout-11"
openroad -no_splash -threads 4 -exit $here/path_timing.tcl 2>&1 | grep -v "^\[WARNING STA-1140\]" | tee $here/out/layout11.log
