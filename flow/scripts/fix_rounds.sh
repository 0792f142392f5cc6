#!/usr/bin/env bash
# rounds of repair on the routed wires, each on a fresh extraction, until one finds nothing to repair
set -euo pipefail
input=$FIX_START
rounds=${FIX_ROUNDS:-3}
log=$BUILD_DIR/logs

session() {
    openroad -no_init -exit -threads "$NUM_CORES" "$FLOW_DIR/scripts/$1.tcl" 2>&1 | tee "$log/$2.log"
}

# the routing session. A detailed route that stops on a pin without an access point (DRT-1231), on a net that
# the round did not touch, is run again with that net's wires removed as well.
route_session() {
    local pins=""
    for attempt in 1 2 3 4 5; do
        if FIX_ACCESS_PINS=$pins session fix "$1"; then
            return 0
        fi
        local pin
        pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log/$1.log")
        [ -n "$pin" ] || return 1
        echo "fix: $pin has no access point, attempt $((attempt + 1))"
        pins="$pins $pin"
    done
    return 1
}

for round in $(seq "${FIX_FIRST_ROUND:-1}" "$rounds"); do
    output=5_4_fix_$round
    parasitics=$BUILD_DIR/reports/$output/parasitics
    rm -rf "$BUILD_DIR/reports/$output" "$BUILD_DIR/reports/${output}"_*
    EXTRACT_STAGE=$input EXTRACT_DIR=$parasitics session extract extract_$round

    # a net that the extractor finds in pieces (RCX-0114) is routed again: a round's detailed route once cut the
    # partition's clock port from its buffer
    export FIX_OPEN_NETS=$(sed -n 's/.*RCX-0114\] Net [0-9]* \(.*\) does not start from an iterm or a bterm.*/\1/p' "$log/extract_$round.log" | tr '\n' ' ')

    # the top's corners go one a session: hold edits in both modes at each corner first, then setup, slew and
    # capacitance, and the route
    if [ "$LEVEL" = drx_top ]; then
        CORNERS=fast FIX_ROUTE=0 MODE=func FIX_INPUT=$input FIX_OUTPUT=${output}_hold \
            EXTRACT_DIR=$parasitics session fix fix_${round}_hold
        CORNERS=fast FIX_ROUTE=0 MODE=scan_shift FIX_INPUT=${output}_hold FIX_OUTPUT=${output}_scan \
            EXTRACT_DIR=$parasitics session fix fix_${round}_scan
        CORNERS=slow FIX_ROUTE=0 FIX_SETUP=0 FIX_HOLD=1 MODE=func FIX_INPUT=${output}_scan \
            FIX_OUTPUT=${output}_slow_hold EXTRACT_DIR=$parasitics session fix fix_${round}_slow_hold
        CORNERS=slow FIX_ROUTE=0 FIX_SETUP=0 FIX_HOLD=1 MODE=scan_shift FIX_INPUT=${output}_slow_hold \
            FIX_OUTPUT=${output}_slow_scan EXTRACT_DIR=$parasitics session fix fix_${round}_slow_scan
        CORNERS=slow FIX_HOLD=0 FIX_INPUT=${output}_slow_scan FIX_OUTPUT=$output EXTRACT_DIR=$parasitics \
            route_session fix_$round
    else
        FIX_INPUT=$input FIX_OUTPUT=$output EXTRACT_DIR=$parasitics route_session fix_$round
    fi
    input=$output
    # a round is clean when each of its sessions found nothing, the top's hold sessions too
    clean=1
    for session in $BUILD_DIR/reports/${output} $BUILD_DIR/reports/${output}_*; do
        [ -d "$session" ] && [ "$session" = "${session%/parasitics}" ] && [ ! -f "$session/clean" ] && clean=0
    done
    if [ $clean = 1 ] && [ -f "$BUILD_DIR/reports/$output/clean" ]; then
        echo "fix: round $round found nothing to repair"
        break
    fi
done
cp "$BUILD_DIR/$input.odb" "$BUILD_DIR/5_4_fix.odb"
