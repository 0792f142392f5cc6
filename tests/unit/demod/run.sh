#!/bin/sh
# demodulator and detector against the model, from the project root
#   run.sh [--channels 4] [--seed N] [--corrupt]   --corrupt changes one sample that only the RTL sees
#   SIMULATOR=icarus run.sh ...                   Icarus in place of Verilator
set -e
here=$(dirname "$0")
channels=8
for argument in "$@"; do
    case "$previous" in --channels) channels=$argument ;; esac
    previous=$argument
done
build=${UNIT_BUILD:-build/unit/demod}/channels$channels
rtl=${UNIT_RTL:-rtl}
mkdir -p $build
python3 $here/make_vectors.py --out $build/vectors "$@"

sources="tb/cells/sg13g2_cells.v $rtl/drx_clock_gate.v $rtl/drx_cordic.v $rtl/drx_demod.v
    $rtl/drx_aa_compare.v $rtl/drx_aa_detect.v $here/drx_demod_tb.sv"
if [ "$SIMULATOR" = icarus ]; then
    iverilog -g2012 -P drx_demod_tb.CHANNELS=$channels -s drx_demod_tb -o $build/tb.vvp $sources
    vvp -n $build/tb.vvp +vectors=$build/vectors | tee $build/run.log
else
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -GCHANNELS=$channels \
        --top-module drx_demod_tb -Mdir $build/obj $sources > $build/verilator.log 2>&1 \
        || { tail -40 $build/verilator.log; exit 1; }
    $build/obj/Vdrx_demod_tb +vectors=$build/vectors | grep -v "^- " | tee $build/run.log
fi
grep -q "UNIT PASS" $build/run.log
