#!/usr/bin/env bash
# top.sh STEP: assemble, timing, repair, gds or merged, each on build/eco_top. Release 1.1's top ECO takes the
# steps insert and fix, then gds and merged, in ECO_TOP_BUILD on release 1.0's ECO top (ECO_TOP_FROZEN).
set -euo pipefail
cd "$(dirname "$0")/../.."

export LEVEL=drx_top
export BUILD_DIR=${ECO_TOP_BUILD:-build/eco_top}
export FLOW_DIR=$PWD/flow
export NUM_CORES=${NUM_CORES:-3}
export SDC_FUNC=constraints/drx_top.func.sdc
export SDC_SCAN=constraints/drx_top.scan_shift.sdc
export ABSTRACT_DIR=${ECO_RX_VIEWS:-build/eco_rx/abstract}
rx_gds=${ECO_RX_GDS:-build/eco_rx/6_final.gds}
frozen=${ECO_TOP_FROZEN:-build/drx_top}
log=$BUILD_DIR/logs
mkdir -p "$log"

session() {
    local script=$1 name=$2
    shift 2
    env "$@" openroad -no_init -exit -threads "$NUM_CORES" "$script" 2>&1 | tee "$log/$name.log"
}

# the flow's extraction, then its timing report one corner a session, as sign-off times the top
timing() {
    local stage=$1
    local reports=$BUILD_DIR/reports/$stage
    rm -rf "$reports"
    session flow/scripts/extract.tcl extract_$stage CORNERS=slow EXTRACT_STAGE=$stage EXTRACT_DIR=$reports/parasitics
    for corner in slow fast; do
        for mode in func scan_shift; do
            session flow/scripts/timing.tcl timing_${stage}_${mode}_$corner CORNERS=$corner MODE=$mode \
                TIMING_STAGE=$stage EXTRACT_DIR=$reports/parasitics
        done
    done
    cat "$reports"/parasitics/timing.func.slow.txt "$reports"/parasitics/timing.scan_shift.slow.txt \
        "$reports"/parasitics/timing.func.fast.txt "$reports"/parasitics/timing.scan_shift.fast.txt > "$reports/timing.txt"
    test "$(grep -c ' worst ' "$reports/timing.txt")" -eq 8
    for paths in "$reports"/parasitics/paths.*.txt; do
        echo "least slack $(basename "$paths" .txt | cut -d. -f2-) $(awk '/slack \(/ {print $1}' "$paths" | sort -g | head -1)"
    done >> "$reports/timing.txt"
    test "$(grep -c ' electrical misses ' "$reports/timing.txt")" -eq 4
    cat "$reports/timing.txt"
}

case $1 in
assemble)
    for view in drx_rx.lef drx_rx_fast.lib drx_rx_typ.lib drx_rx_slow.lib; do
        test -s "$ABSTRACT_DIR/$view" || { echo "top.sh: no ECO partition view $ABSTRACT_DIR/$view"; exit 1; }
    done
    rm -f "$BUILD_DIR"/6_final.* "$BUILD_DIR"/5_4_*.odb "$BUILD_DIR/repaired"
    rm -rf "$BUILD_DIR/reports"

    # the frozen top's final DEF, read again with the ECO partition's abstract as the flow's final stage reads
    # it with the partition's own. The netlist and the nominal parasitics are written from the new database.
    cp "$frozen/1_synth.v" "$BUILD_DIR/1_synth.v"
    cp "$frozen/6_final.def" "$BUILD_DIR/6_final.def"
    session flow/scripts/final_lef.tcl assemble
    session eco/layout/top_views.tcl views CORNERS=slow
    ;;
timing)
    timing 6_final
    ;;
repair)
    # the top is repaired only where it misses against the ECO partition's views: the flow's rounds on the wires
    # of the frozen repaired database, then its final stage
    if ! grep -q " worst -\| electrical misses [1-9]" "$BUILD_DIR/reports/6_final/timing.txt"; then
        echo "top.sh: the frozen top meets every check against the ECO partition's views, so it is not repaired"
        exit 0
    fi
    cp "$frozen/5_4_fix.odb" "$BUILD_DIR/5_4_frozen.odb"
    FIX_START=5_4_frozen FIX_ROUNDS=${FIX_ROUNDS:-4} bash flow/scripts/fix_rounds.sh
    session flow/scripts/final.tcl final CORNERS=slow
    session flow/scripts/final_lef.tcl final_lef
    touch "$BUILD_DIR/repaired"
    timing 6_final
    ;;
insert)
    # the patch's cells placed beside the cells that they connect, on the frozen top's final database, as the
    # partition's ECO stage places its own; the global route's congestion map is written before the detailed route.
    # A new register joins a clock leaf that drives a register within 60 um of it, or else a copy of
    # the nearest leaf's driver. The released cells that the new cones hang on are sized and buffered too,
    # before the route. The new cells are placed at a density of 0.5 with two free sites beside each gate, so that
    # the middle of the strip keeps room for their wires. ECO_PLACE_ONLY stops after placement and repair, for a
    # global route of the placed top (congestion.tcl).
    for view in drx_rx.lef drx_rx_fast.lib drx_rx_typ.lib drx_rx_slow.lib; do
        test -s "$ABSTRACT_DIR/$view" || { echo "top.sh: no partition view $ABSTRACT_DIR/$view"; exit 1; }
    done
    rm -f "$BUILD_DIR"/5_3_eco.odb "$BUILD_DIR"/5_4_*.odb "$BUILD_DIR"/6_final.*
    rm -rf "$BUILD_DIR/reports"
    mkdir -p "$BUILD_DIR/reports/eco_insert"
    session eco/layout/insert.tcl insert CORNERS=slow ECO_FROZEN_DB="$frozen/6_final.odb" \
        ECO_PATCH="$BUILD_DIR/patch.txt" ECO_LEAF_REACH=60 ECO_REPAIR_NEIGHBOURS=1 \
        ECO_DENSITY=${ECO_DENSITY:-0.5} ECO_PADDING=${ECO_PADDING:-2} ${ECO_PLACE_ONLY:+ECO_PLACE_ONLY=1} \
        ECO_CONGESTION_REPORT="$BUILD_DIR/reports/eco_insert/congestion.rpt"
    ;;
fix)
    # the flow's rounds of repair on the routed wires, the top's corners one a session, then its final stages
    FIX_START=5_3_eco FIX_ROUNDS=${FIX_ROUNDS:-4} bash flow/scripts/fix_rounds.sh
    session flow/scripts/final.tcl final CORNERS=slow
    session flow/scripts/final_lef.tcl final_lef
    timing 6_final
    ;;
gds)
    rm -f "$BUILD_DIR/6_final.gds"
    test -s "$rx_gds" || { echo "top.sh: no ECO partition layout $rx_gds"; exit 1; }
    platform=$FLOW_HOME/platforms/ihp-sg13g2
    sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
    $PYTHON_EXE "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/sg13g2.lyt" \
        --output "$BUILD_DIR/klayout.lyt" --lef-files "$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef" \
        "$sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef" "$sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef" \
        "$ABSTRACT_DIR/drx_rx.lef" --reference-dir "$BUILD_DIR" --map-files "$platform/sg13g2.map"
    GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
    klayout -zz -rd design_name=drx_top -rd in_def="$BUILD_DIR/6_final.def" \
        -rd in_files="$platform/gds/sg13g2_stdcell.gds $sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds $sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds $rx_gds" \
        -rd seal_file="" -rd out_file="$BUILD_DIR/6_final.gds" -rd tech_file="$BUILD_DIR/klayout.lyt" \
        -rd layer_map="$platform/sg13g2.map" -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$log/gds.log"
    test -s "$BUILD_DIR/6_final.gds"
    ;;
merged)
    # every partition instance of the top's GDS holds the ECO partition's layout
    klayout -b -rd top_gds="${MERGED_TOP_GDS:-$BUILD_DIR/6_final.gds}" -rd partition_gds="$rx_gds" \
        -r eco/layout/merged.py 2>&1 | tee "$log/${MERGED_LOG:-merged}.log"
    ;;
*)
    echo "top.sh: unknown step $1"
    exit 1
    ;;
esac
