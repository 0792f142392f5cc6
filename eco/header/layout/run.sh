#!/usr/bin/env bash
# run.sh STEP: rx-netlist or top-netlist, release 1.1's netlist and patch of each level
set -euo pipefail
cd "$(dirname "$0")/../../.."

lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
layout=eco/layout
header=eco/header/layout

# the frozen netlist with the patch applied, against the new synthesis, both flat: every register, macro input and
# output must be proved equal by ABC's equivalence checker, so that the patch is known to make the new logic before
# the database takes it. Yosys' SAT alone did not end in 10 minutes on the combiner's sums.
check() {
    local build=$1 top=$2 patched=$3 reference=$4
    shift 4
    rm -rf "$build/check"
    python3 $header/apply.py "$build/frozen.v" "$build/patch.txt" "$patched" --top "$top" --liberty "$lib" "$@" \
        --reference "$reference" "$build/check/reference.v" --figures "$build/figures.txt" || return 1
    python3 $header/prove.py "$patched" "$build/check/reference.v" "$lib" "$build/check" --top "$top" "$@" \
        | tee "$build/check/prove.log"
}

case $1 in
rx-netlist)
    # The database that the patch goes on is release 1.0's ECO partition: the base synthesis with release 1.0's
    # patch applied, whose new cells took names of their own. Release 1.0's composed netlist names the gates of
    # the modules that it synthesized again after that synthesis instead (u_regs/_1793_ is a nand3 there and a
    # nor3 in the database), so the patch is made on the base synthesis, whose capture unit release 1.0 left as
    # it was, and proved on the database's netlist: the base synthesis with both patches applied, flat and named
    # as the database names its cells, against the new synthesis of the whole partition.
    build=build/header_rx
    base=${HEADER_BASE_RX:-build/drx_rx}/1_synth.v
    eco=${HEADER_FROZEN_RX:-build/eco_rx}
    module='drx_capture$drx_rx.u_capture'
    macro="$sram/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"
    mkdir -p $build
    cp "$base" $build/base.v
    python3 $header/apply.py $build/base.v "$eco/patch.txt" $build/frozen.v --top drx_rx --liberty "$lib" \
        --macro "$macro"
    python3 $layout/cones.py compose $build/base.v $build/synth.v $build/composed.v --module "$module=u_capture"
    python3 $layout/cones.py changed $build/base.v $build/composed.v "$lib" $build/cones $build/cones/changed.txt \
        --module "$module=u_capture"
    python3 $layout/patch.py $build/base.v $build/composed.v $build/cones/changed.txt $build/patch.txt \
        --liberty "$lib" --liberty "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib" --module "$module"
    check $build drx_rx $build/1_synth.v $build/synth.v --macro "$macro" || exit 1
    ;;
top-netlist)
    # the frozen top is flat, so the new synthesis keeps the changed modules apart, is opened to the frozen
    # netlist's names, and the whole top is compared register by register
    build=build/header_top
    frozen=${HEADER_FROZEN_TOP:-build/drx_top}/1_synth.v
    macros=(--macro "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib" --macro build/header/rtl/drx_rx.v)
    mkdir -p $build
    cp "$frozen" $build/frozen.v
    python3 $header/flatten.py $build/synth.v $build/frozen.v $build/flat.v --liberty "$lib" "${macros[@]}"
    python3 $layout/cones.py changed $build/frozen.v $build/flat.v "$lib" $build/cones $build/cones/changed.txt \
        --top drx_top --module drx_top "${macros[@]}"

    # nets of the new netlist that a frozen net computes already end the copied cones, and a frozen gate whose
    # function changes is kept and connected again where the new netlist has a gate of its kind in its place
    python3 $header/equivalent.py $build/frozen.v $build/flat.v "$lib" $build/equivalent.txt --top drx_top \
        "${macros[@]}" --changed $build/cones/changed.txt $build/cones/changed_all.txt
    rm -f $build/exact.txt
    touch $build/exact.txt
    python3 $header/rectify.py $build/frozen.v $build/flat.v $build/cones/changed_all.txt $build/patch.txt \
        --liberty "$lib" --top drx_top --module drx_top "${macros[@]}" --equivalent $build/equivalent.txt \
        --functions "$lib" --exact $build/exact.txt

    # the ECO netlist is the frozen one with the patch applied, as the database will hold it before scan. The
    # patterns behind the shortcuts can miss a change that shows for one address only: a register whose input
    # the checker finds wrong gets its cone copied whole, which rests on the SAT proof alone, and after a few
    # rounds every cone is.
    for round in 1 2 3 4 5 6 7 8; do
        if check $build drx_top $build/1_synth.v $build/flat.v "${macros[@]}"; then
            exit 0
        fi
        # the checker names one wrong input a round, so every bit of that register's vector goes at once
        for register in $(sed -n 's/^differs\t[^.]*\.//p' $build/check/prove.log); do
            base=${register%%[*}
            # a register without a bit index matches nothing here, which grep reports as status 1
            { grep -o "^  sg13g2_dfrbpq\?_1 \\\\$base\[[0-9]*\]\S*" $build/flat.v || [ $? -eq 1 ]; } | \
                sed 's/^.* \\//' >> $build/exact.txt
            echo "$register" >> $build/exact.txt
        done
        echo "top-netlist: $(sort -u $build/exact.txt | wc -l) registers get their cones copied whole"
        # a register that the first SAT proof passed, leaning on a named net that changed, is taken as changed
        cp $build/cones/changed_all.txt $build/cones/changed_exact.txt
        sort -u $build/exact.txt | sed 's/^/input\tdrx_top\tD./' >> $build/cones/changed_exact.txt
        python3 $header/rectify.py $build/frozen.v $build/flat.v $build/cones/changed_exact.txt $build/patch.txt \
            --liberty "$lib" --top drx_top --module drx_top "${macros[@]}" --equivalent $build/equivalent.txt \
            --functions "$lib" --exact $build/exact.txt
    done
    python3 $layout/patch.py $build/frozen.v $build/flat.v $build/cones/changed_exact.txt $build/patch.txt \
        --liberty "$lib" --top drx_top --module drx_top "${macros[@]}"
    check $build drx_top $build/1_synth.v $build/flat.v "${macros[@]}"
    ;;
*)
    echo "run.sh: unknown step $1"
    exit 1
    ;;
esac
