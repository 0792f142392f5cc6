#!/bin/sh
# unit benches of the top: drx_top with behavioural partitions
set -e
cd "$(dirname "$0")/../../.."
out=${UNIT_TOP_BUILD:-build/unit_top}
rtl=${UNIT_RTL:-rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $out
python3 tests/unit/top/make_cases.py $out/cases --seed "${SEED:-1}"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module tb_top -Mdir $out/obj -Itests/unit/top \
    $rtl/drx_sync2.v $rtl/drx_reset_sync.v $rtl/drx_clock_mux.v $rtl/drx_sram_1p.v \
    $rtl/drx_clocking.v $rtl/drx_time_base.v $rtl/drx_axil_slave.v $rtl/drx_cfg_forward.v \
    $rtl/drx_top_regs.v $rtl/drx_matcher.v $rtl/drx_dewhiten_crc.v $rtl/drx_combiner.v \
    $rtl/drx_out_buffer.v $rtl/drx_top.v tests/unit/top/drx_rx.v tb/cells/sg13g2_cells.v \
    $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    tests/unit/top/tb_top.sv > $out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }

status=0
for run in "test=combine phase=0" "test=combine phase=1" "test=matcher" "test=stream stall=40" \
           "test=wait" "test=nowait" "test=axil phase=0" "test=axil phase=1"; do
    args=""
    for word in $run; do args="$args +$word"; done
    name=$(echo $run | tr ' =' '_-')
    $out/obj/Vtb_top $args +cases=$out/cases > $out/$name.log 2>&1 || true
    result=$(grep -E "BENCH (PASS|FAIL)" $out/$name.log | tail -1)
    echo "$run: $result"
    grep FIGURE $out/$name.log || true
    case "$result" in "BENCH PASS") ;; *) status=1 ;; esac
done
iverilog -g2012 -DFUNCTIONAL -o $out/four_state.vvp \
    $rtl/drx_sync2.v $rtl/drx_reset_sync.v $rtl/drx_clock_mux.v $rtl/drx_sram_1p.v \
    $rtl/drx_clocking.v $rtl/drx_time_base.v $rtl/drx_axil_slave.v $rtl/drx_cfg_forward.v \
    $rtl/drx_top_regs.v $rtl/drx_matcher.v $rtl/drx_dewhiten_crc.v $rtl/drx_combiner.v \
    $rtl/drx_out_buffer.v $rtl/drx_top.v tests/unit/top/drx_rx.v tb/cells/sg13g2_cells.v \
    $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    tests/unit/top/tb_four_state.v > $out/four_state_build.log 2>&1
result=$(vvp -n $out/four_state.vvp | grep -E "BENCH (PASS|FAIL)" | tail -1)
echo "four-state: $result"
case "$result" in "BENCH PASS") ;; *) status=1 ;; esac
exit $status
