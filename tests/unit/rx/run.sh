#!/bin/sh
# unit benches of the receive partition's control units, on rtl/ or $UNIT_RTL; run from the repository root
set -u

build=${UNIT_RX_BUILD:-build/unit_rx}
rtl=${UNIT_RTL:-rtl}
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
failures=0

for tool in verilator iverilog vvp python3; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL $tool not found"
        exit 1
    fi
done

capture_files="tests/unit/rx/capture_tb.v $rtl/drx_capture.v $rtl/drx_snr.v $rtl/drx_buffer.v $rtl/drx_rx_regs.v
    $rtl/drx_sram_2p.v $rtl/drx_clock_gate.v tb/cells/sg13g2_cells.v
    $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
fifo_files="tests/unit/rx/fifo_tb.v $rtl/drx_adc_fifo.v $rtl/drx_sync2.v $rtl/drx_reset_sync.v
    $rtl/drx_clock_gate.v $rtl/drx_clock_mux.v tb/cells/sg13g2_cells.v"
partition_files="tests/unit/rx/partition_tb.v $rtl/drx_rx.v $rtl/drx_adc_fifo.v $rtl/drx_capture.v $rtl/drx_snr.v
    $rtl/drx_buffer.v $rtl/drx_rx_regs.v $rtl/drx_channelizer.v $rtl/drx_pfb.v $rtl/drx_pfb_coeff.v $rtl/drx_pfb_mac.v
    $rtl/drx_pfb_rotation.v $rtl/drx_fft.v $rtl/drx_fft_butterfly.v $rtl/drx_demod.v $rtl/drx_cordic.v
    $rtl/drx_aa_detect.v $rtl/drx_aa_compare.v $rtl/drx_sync2.v $rtl/drx_reset_sync.v $rtl/drx_clock_gate.v
    $rtl/drx_clock_mux.v $rtl/drx_sram_2p.v tb/cells/sg13g2_cells.v
    $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

for file in $capture_files $fifo_files $partition_files; do
    if [ ! -f $file ]; then
        echo "FAIL $file not found"
        exit 1
    fi
done

# nothing from an earlier run may stand in for a build that fails
mkdir -p $build/run
rm -f $build/obj_capture/capture_tb $build/obj_fifo/fifo_tb $build/*.vvp $build/*.log $build/run/*.hex

result() {
    if grep -q "^BENCH PASS" "$2" && ! grep -q "BENCH FAIL" "$2"; then
        echo "PASS $1"
    else
        echo "FAIL $1 (see $2)"
        failures=$((failures + 1))
    fi
}

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DCASE_DIR=\"$build/run\" \
    --top-module capture_tb -Mdir $build/obj_capture -o capture_tb $capture_files > $build/capture_build.log 2>&1
for seed in 1 2; do
    if python3 tests/unit/rx/capture_case.py $build/run $seed > $build/capture_$seed.log 2>&1 \
        && [ -x $build/obj_capture/capture_tb ]; then
        $build/obj_capture/capture_tb >> $build/capture_$seed.log 2>&1
    fi
    result "capture, buffer and registers, seed $seed (Verilator)" $build/capture_$seed.log
done

# a short case in four-state simulation, where an unknown output fails the comparison
if iverilog -g2005 -DFUNCTIONAL -DCASE_DIR=\"$build/run\" -o $build/capture_tb.vvp $capture_files \
        > $build/capture_icarus_build.log 2>&1 \
    && python3 tests/unit/rx/capture_case.py $build/run 3 1500 > $build/capture_icarus.log 2>&1; then
    vvp -n $build/capture_tb.vvp >> $build/capture_icarus.log 2>&1
fi
result "capture, buffer and registers, seed 3 (Icarus)" $build/capture_icarus.log

touch $build/fifo_verilator.log $build/fifo_icarus.log $build/partition.log
if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module fifo_tb \
        -Mdir $build/obj_fifo -o fifo_tb $fifo_files > $build/fifo_build.log 2>&1; then
    $build/obj_fifo/fifo_tb > $build/fifo_verilator.log 2>&1
fi
result "sample FIFO (Verilator)" $build/fifo_verilator.log

if iverilog -g2005 -o $build/fifo_tb.vvp $fifo_files > $build/fifo_icarus_build.log 2>&1; then
    vvp -n $build/fifo_tb.vvp > $build/fifo_icarus.log 2>&1
fi
result "sample FIFO (Icarus)" $build/fifo_icarus.log

if iverilog -g2005 -DFUNCTIONAL -o $build/partition_tb.vvp $partition_files > $build/partition_build.log 2>&1; then
    vvp -n $build/partition_tb.vvp > $build/partition.log 2>&1
fi
result "partition ports and resets (Icarus)" $build/partition.log

echo "$failures failed"
[ $failures -eq 0 ]
