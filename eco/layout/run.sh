#!/usr/bin/env bash
# run.sh STEP: netlist, insert, fix, shift, final, gds or abstract, each on build/eco_rx. Release 1.1's partition
# ECO takes the same steps from insert on, in ECO_RX_BUILD on release 1.0's ECO partition (ECO_FROZEN_DIR).
set -euo pipefail
cd "$(dirname "$0")/../.."

export LEVEL=drx_rx
export BUILD_DIR=${ECO_RX_BUILD:-build/eco_rx}
export FLOW_DIR=$PWD/flow
export NUM_CORES=${NUM_CORES:-4}
export SDC_FUNC=constraints/drx_rx.func.sdc
export SDC_SCAN=constraints/drx_rx.scan_shift.sdc
export ABSTRACT_DIR=$BUILD_DIR/abstract
frozen=${ECO_FROZEN_DIR:-build/drx_rx}
log=$BUILD_DIR/logs
mkdir -p "$log"

session() {
    local script=$1 name=$2
    shift 2
    env "$@" openroad -no_init -exit -threads "$NUM_CORES" "$script" 2>&1 | tee "$log/$name.log"
}

lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram

case $1 in
netlist)
    # the patched modules from the new synthesis, the registers whose inputs changed, and the edits
    synthesized=$BUILD_DIR/orfs/results/ihp-sg13g2/drx_rx/base/1_2_yosys.v
    python3 eco/layout/cones.py compose "$frozen/1_synth.v" "$synthesized" "$BUILD_DIR/1_synth.v"
    python3 eco/layout/cones.py changed "$frozen/1_synth.v" "$BUILD_DIR/1_synth.v" \
        "$lib/sg13g2_stdcell_typ_1p20V_25C.lib" "$BUILD_DIR/cones" "$BUILD_DIR/cones/changed.txt"
    python3 eco/layout/patch.py "$frozen/1_synth.v" "$BUILD_DIR/1_synth.v" "$BUILD_DIR/cones/changed.txt" \
        "$BUILD_DIR/patch.txt" --liberty "$lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
        --liberty "$sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"
    ;;
insert)
    session eco/layout/insert.tcl insert ECO_FROZEN_DB="$frozen/6_final.odb" ECO_PATCH="$BUILD_DIR/patch.txt"
    ;;
fix)
    # the flow's rounds of repair on the routed wires, with both corners as the partition's flow runs them
    CORNERS="slow fast" FIX_START=5_3_eco FIX_ROUNDS=${FIX_ROUNDS:-4} bash flow/scripts/fix_rounds.sh
    ;;
shift)
    # the rounds repair in the functional mode, where the shift enable is constant, so the new registers' shift
    # paths and the shift enable nets that they joined are left alone (sign-off of drx_rx_eco_01 found four
    # shift enable buffers at a fanout of 12). The shift mode is timed on a fresh extraction, and repaired once
    # in that mode when it misses.
    parasitics=$BUILD_DIR/reports/5_4_fix/parasitics
    rm -rf "$parasitics"
    session flow/scripts/extract.tcl extract_shift EXTRACT_STAGE=5_4_fix EXTRACT_DIR="$parasitics"
    for mode in func scan_shift; do
        session flow/scripts/timing.tcl timing_$mode TIMING_STAGE=5_4_fix EXTRACT_DIR="$parasitics" MODE=$mode
    done
    report=$parasitics/timing.scan_shift.slow_fast.txt
    grep -q "^scan_shift electrical misses" "$report"
    misses=$(openroad -python -no_init -exit eco/layout/shift_misses.py "$BUILD_DIR/5_4_fix.odb" \
        "$parasitics/electrical.scan_shift.slow_fast.txt" | tee "$log/shift_misses.log" | sed -n 's/^misses //p')
    [ -n "$misses" ] || { echo "shift: the electrical misses were not counted"; exit 1; }
    echo "shift: $misses electrical misses in the shift mode, antenna diodes aside"
    if grep -q "worst -" "$report" || [ "$misses" != 0 ]; then
        session flow/scripts/fix.tcl fix_shift MODE=scan_shift FIX_INPUT=5_4_fix FIX_OUTPUT=5_4_fix_shift \
            EXTRACT_DIR="$parasitics"
        cp "$BUILD_DIR/5_4_fix_shift.odb" "$BUILD_DIR/5_4_fix.odb"
    fi
    ;;
final)
    session flow/scripts/final.tcl final
    ;;
gds)
    rm -f $BUILD_DIR/6_final.gds
    platform=$FLOW_HOME/platforms/ihp-sg13g2
    $PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $platform/sg13g2.lyt \
        --output $BUILD_DIR/klayout.lyt --lef-files $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
        $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
        --reference-dir $BUILD_DIR --map-files $platform/sg13g2.map
    GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
    klayout -zz -rd design_name=drx_rx -rd in_def=$BUILD_DIR/6_final.def \
        -rd in_files="$platform/gds/sg13g2_stdcell.gds $sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds $sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds" \
        -rd seal_file="" -rd out_file=$BUILD_DIR/6_final.gds -rd tech_file=$BUILD_DIR/klayout.lyt \
        -rd layer_map=$platform/sg13g2.map -r $FLOW_HOME/util/def2stream.py 2>&1 | tee $log/gds.log
    test -s $BUILD_DIR/6_final.gds
    ;;
abstract)
    # one corner a session, as the partition's own abstracts
    for corner in fast typ slow; do
        session flow/scripts/abstract.tcl abstract.$corner CORNER=$corner ABSTRACT_STAGE=6_final
    done
    ;;
*)
    echo "run.sh: unknown step $1"
    exit 1
    ;;
esac
