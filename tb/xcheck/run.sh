#!/bin/sh
# Four-state check of drx_top after reset; any RTL files given replace the design's list.
set -u
cd "$(dirname "$0")/../.."

build=${XCHECK_BUILD:-build/bench/xcheck}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

if [ $# -gt 0 ]; then
    rtl="$*"
elif [ -f designs/drx_top.json ]; then
    rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/drx_top.json'))['files']))")
else
    rtl=$(ls rtl/*.v)
fi

models="$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        tb/cells/sg13g2_cells.v"

mkdir -p $build
if ! iverilog -g2005 -DFUNCTIONAL -s drx_xcheck_tb -o $build/xcheck.vvp tb/xcheck/drx_xcheck_tb.v $rtl $models > $build/compile.log 2>&1; then
    cat $build/compile.log
    echo "XCHECK FAIL compile"
    exit 1
fi
timeout 300 vvp -n $build/xcheck.vvp > $build/run.log 2>&1
status=$?
grep '^XCHECK' $build/run.log
if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' $build/run.log || grep -q '^XCHECK FAIL\|^XCHECK unknown' $build/run.log; then
    exit 1
fi
exit 0
