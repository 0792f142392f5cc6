#!/bin/bash
# Builds the top-level testbench of the ECO design with Verilator and runs each of its runs from the project root.
set -u
cd "$(dirname "$0")/.."

design=${ECO_DESIGN:-eco/drx_rx_eco.json}
build=${BENCH_BUILD:-build/eco/bench}
threads=${THREADS:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

read_design() {
    python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print($1)" $design
}
rtl=$(read_design "' '.join(d['files'] + d['bench']['files'][:-1])")
bench=$(read_design "d['bench']['files'][-1]")
include=$(read_design "' '.join('-I' + i for i in d['bench']['inc'])")
# the design's runs, then the extra bench's of the sign-off configuration
extra=$(python3 -c "import sys, tomllib; c = tomllib.load(open(sys.argv[1], 'rb')); print('\n'.join(p for b in c.get('extra_bench', []) for p in b['plusargs']))" ${ECO_CONFIG:-signoff/drx_rx_eco.toml})
# two runs too long for sign-off: noise alone for 1.2 ms, and the 2 ms workload at threshold 3
runs=${BENCH_RUNS:-$(read_design "'\n'.join(d['bench']['plusargs'])")
$extra
+test=noise
+test=workload +threshold=3
${BENCH_MORE_RUNS:-}}

for file in $rtl $bench; do
    if [ ! -f $file ]; then
        echo "$file is missing: run make eco-rtl"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

models="$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tb/cells/sg13g2_cells.v"

mkdir -p $build
verilator --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module drx_tb $include -Mdir $build -o drx_tb \
    $bench $rtl $models > $build/build.log 2>&1
if [ $? -ne 0 ] || [ ! -x $build/drx_tb ]; then
    tail -20 $build/build.log
    echo "0 passed, 1 failed"
    exit 1
fi

# runs in parallel, THREADS at a time; each log is read in the order of the list
rm -f $build/*.status
names=()
while read -r plusargs; do
    [ -z "$plusargs" ] && continue
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    names+=("$name")
    (
        start=$(date +%s.%N)
        # shellcheck disable=SC2086
        timeout 300 $build/drx_tb $plusargs +period_ns=8.51 > $build/$name.log 2>&1
        echo "$? $(echo "$(date +%s.%N) - $start" | bc)" > $build/$name.status
    ) &
    while [ $(jobs -r | wc -l) -ge $threads ]; do
        sleep 0.2
    done
done <<< "$runs"
wait

passed=0
failed=0
for name in "${names[@]}"; do
    log=$build/$name.log
    read -r status seconds < $build/$name.status
    last=$(grep -v '^- ' "$log" | tail -1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
        passed=$((passed + 1))
        printf '%-24s pass %6.1f s\n' "$name" "$seconds"
    else
        failed=$((failed + 1))
        printf '%-24s FAIL %6.1f s  %s\n' "$name" "$seconds" "$(grep -m1 'BENCH FAIL\|%Error' "$log" || echo "$last")"
    fi
    grep '^FIGURE ' "$log" | sed 's/^/    /'
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
