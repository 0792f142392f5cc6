#!/bin/sh
# resets asserted between clock edges, in event-driven simulation of rtl/ or of the tree given as the argument
set -u
cd "$(dirname "$0")/../../.."

tree=${1:-.}
build=${RESETS_BUILD:-build/unit/resets}
here=tests/unit/resets
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="tb/cells/sg13g2_cells.v
        $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

for tool in iverilog vvp python3 timeout; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL $tool not found"
        exit 1
    fi
done
for file in $models $tree/design.json $tree/designs/drx_rx.json; do
    if [ ! -f $file ]; then
        echo "FAIL $file not found"
        exit 1
    fi
done

files() {
    python3 -c "import json, sys; print(' '.join(sys.argv[2] + '/' + f for f in json.load(open(sys.argv[1]))['files']))" "$1" "$tree"
}
top_files=$(files $tree/design.json) || exit 1
rx_files=$(files $tree/designs/drx_rx.json) || exit 1

mkdir -p $build
failed=0

run() {
    name=$1
    top=$2
    shift 2
    log=$build/$top.log
    if ! iverilog -g2012 -DFUNCTIONAL -I$here -s $top -o $build/$top.vvp $here/$top.v $here/edge_watch.v "$@" \
        > $build/$top.build.log 2>&1; then
        head -20 $build/$top.build.log
        echo "$name: FAIL, does not compile"
        failed=$((failed + 1))
        return
    fi
    start=$(date +%s)
    timeout 120 vvp -n $build/$top.vvp > $log 2>&1
    status=$?
    seconds=$(($(date +%s) - start))
    last=$(grep '^RESETS ' $log | tail -1)
    if [ $status -eq 0 ] && echo "$last" | grep -q '^RESETS PASS' && ! grep -q '^RESETS FAIL' $log; then
        echo "$name: ${last#RESETS } (${seconds} s)"
    else
        grep '^RESETS FAIL' $log | head -12
        echo "$name: FAIL, exit status $status, ${last:-no result line} (${seconds} s, $log)"
        failed=$((failed + 1))
    fi
}

# shellcheck disable=SC2086
run "core reset during AXI4-Lite transfers" core_reset_tb $top_files $models
# shellcheck disable=SC2086
run "ADC reset during takes and overflow events" adc_reset_tb $rx_files $models
# shellcheck disable=SC2086
run "AXI4-Lite reset during writes" axil_reset_tb $top_files $models

echo "$((3 - failed)) passed, $failed failed"
[ $failed -eq 0 ]
