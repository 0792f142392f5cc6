#!/bin/bash
# Builds the top-level testbench with Verilator and runs every run from the project root: the runs of both design
# files and of both sign-off configurations' extra benches, then the runs too long for sign-off.
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench/verilator}
threads=${THREADS:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

read_design() {
    python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print($1)" designs/drx_rx.json
}
rtl=$(read_design "' '.join(d['files'] + d['bench']['files'][:-1])")
bench=$(read_design "d['bench']['files'][-1]")
include=$(read_design "' '.join('-I' + i for i in d['bench']['inc'])")
listed=$(python3 - <<'PY'
import json, tomllib
runs = []
for design in ["designs/drx_rx.json", "design.json"]:
    runs += json.load(open(design))["bench"]["plusargs"]
for config in ["signoff/drx_rx.toml", "signoff/drx_top.toml"]:
    for extra in tomllib.load(open(config, "rb")).get("extra_bench", []):
        runs += extra["plusargs"]
runs += [line.strip() for line in open("tests/long_runs.txt") if line.strip() and not line.startswith("#")]
print("\n".join(dict.fromkeys(runs)))
PY
) || { echo "cannot read the run lists"; echo "0 passed, 1 failed"; exit 1; }
runs=${BENCH_RUNS:-$listed}

models="$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tb/cells/sg13g2_cells.v"
for model in $models; do
    case " $rtl " in
        *" $model "*) models=${models/$model/} ;;
    esac
done

mkdir -p $build
verilator --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL ${BENCH_VERILATOR_FLAGS:-} \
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
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/=/-/g')
    names+=("$name")
    (
        start=$(date +%s.%N)
        # shellcheck disable=SC2086
        timeout 600 $build/drx_tb $plusargs +period_ns=8.51 > $build/$name.log 2>&1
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
        printf '%-32s pass %6.1f s\n' "$name" "$seconds"
    else
        failed=$((failed + 1))
        printf '%-32s FAIL %6.1f s  %s\n' "$name" "$seconds" "$(grep -m1 'BENCH FAIL\|%Error' "$log" || echo "$last")"
    fi
    grep '^FIGURE ' "$log" | sed 's/^/    /'
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
