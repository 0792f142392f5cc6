#!/bin/sh
# Builds the top-level testbench with Verilator and runs every run of it from the project root.
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench/verilator}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

if [ -f designs/drx_top.json ]; then
    design=designs/drx_top.json
elif [ -f design.json ]; then
    design=design.json
else
    design=
fi

if [ -n "$design" ]; then
    rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")
    runs=$(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design")
else
    rtl=$(ls rtl/*.v)
    runs="+test=workload
+test=saturation
+test=single
+test=back_to_back
+test=outer_channels
+test=offsets
+test=resets
+test=stall
+test=diversity
+test=axil
+test=phase_channels
+test=addresses"
fi

models="$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tb/cells/sg13g2_cells.v"
for model in $models; do
    case " $rtl " in
        *" $model "*) ;;
        *) rtl="$rtl $model" ;;
    esac
done

mkdir -p $build
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL ${BENCH_VERILATOR_FLAGS:-} \
    --top-module drx_tb -Itb -Mdir $build -o drx_tb \
    tb/drx_tb.sv $rtl > $build/build.log 2>&1
if [ $? -ne 0 ] || [ ! -x $build/drx_tb ]; then
    tail -20 $build/build.log
    echo "0 passed, 1 failed"
    exit 1
fi

passed=0
failed=0
echo "$runs" | {
    while read -r plusargs; do
        [ -z "$plusargs" ] && continue
        name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
        log=$build/$name.log
        start=$(date +%s.%N)
        # shellcheck disable=SC2086
        timeout 120 $build/drx_tb $plusargs +period_ns=8.51 > "$log" 2>&1
        status=$?
        seconds=$(echo "$(date +%s.%N) - $start" | bc)
        last=$(grep -v '^- ' "$log" | tail -1)
        if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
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
}
