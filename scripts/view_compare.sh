#!/bin/sh
# Timing views read back against flat timing of the routed netlist, at SS and FF in both modes
# Usage: [VIEWS=build/achillea_lin/views] [MODES="func shift"] sh scripts/view_compare.sh
#        sh scripts/view_compare.sh --selftest
set -u
cd "$(dirname "$0")/.."
BUILD=${BUILD:-build/achillea_lin}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
VIEWS=${VIEWS:-$BUILD/views}
MODES=${MODES:-func shift}
OUT=${VIEW_COMPARE_OUT:-build/view_compare}
THREADS=${VIEW_COMPARE_THREADS:-2}

# The largest difference allowed between model and flat timing on any port (ps).
# The clock port's net is timed in two parts at the top, the chip's driver into
# the model's pin capacitance and the wire inside the model from an ideal ramp,
# and they come to up to 3.5 ps more than flat timing gives the whole net. The
# limit stays under the 6 ps hold slack at FF, so that a model error large
# enough to hide a hold miss at the top fails.
LIMIT=${VIEW_COMPARE_LIMIT:-5}
export BUILD FLOW_HOME

session() {
    role=$1 mode=$2 corner=$3 dir=$4 lib=$5
    VIEW_COMPARE_ROLE=$role VIEW_COMPARE_MODE=$mode VIEW_COMPARE_CORNER=$corner VIEW_COMPARE_DIR=$dir \
        VIEW_COMPARE_NETLIST=$VIEWS/achillea_lin.v VIEW_COMPARE_SPEF=$VIEWS/achillea_lin_$corner.spef \
        VIEW_COMPARE_LEF=$VIEWS/achillea_lin.lef VIEW_COMPARE_LIB=$lib.lib VIEW_COMPARE_MIN_LIB=${lib}_min.lib \
        VIEW_COMPARE_LIMIT=$LIMIT \
        openroad -exit -no_init -threads "$THREADS" scripts/view_compare.tcl > "$dir/$role.log" 2>&1
}

# Flat timing, then the model, for every mode at one corner
corner_sessions() {
    corner=$1
    for mode in $MODES; do
        dir=$OUT/${mode}_$corner
        rm -rf "$dir"
        mkdir -p "$dir"
        session flat "$mode" "$corner" "$dir" "$VIEWS/achillea_lin_${mode}_$corner" &&
            session model "$mode" "$corner" "$dir" "$VIEWS/achillea_lin_${mode}_$corner"
    done
}

# PASS only for a table that ends in PASS from a session that finished
verdict() {
    dir=$1
    if [ ! -f "$dir/flat.done" ]; then
        echo "FAIL $dir: flat session did not finish, see $dir/flat.log"
        return 1
    fi
    if [ ! -f "$dir/model.done" ] || [ ! -f "$dir/table.txt" ]; then
        echo "FAIL $dir: model session did not finish, see $dir/model.log"
        return 1
    fi
    cat "$dir/table.txt"
    tail -1 "$dir/table.txt" | grep -q '^PASS'
}

run() {
    for file in "$VIEWS/achillea_lin.v" "$VIEWS/achillea_lin.lef"; do
        if [ ! -f "$file" ]; then
            echo "FAIL view $file not found"
            return 1
        fi
    done
    mkdir -p "$OUT"
    start=$(date +%s)
    corner_sessions SS &
    corner_sessions FF &
    wait
    echo "View read-back of $VIEWS, $(( $(date +%s) - start )) s"

    failed=""
    for corner in SS FF; do
        for mode in $MODES; do
            echo
            verdict "$OUT/${mode}_$corner" || failed="$failed ${mode}_$corner"
        done
    done
    echo
    if [ -n "$failed" ]; then
        echo "FAIL$failed"
        return 1
    fi
    echo PASS
}

# Self-test: the SS comparison in mode func must pass with the SS models and
# fail with the FF ones, and with one port's setup value moved by 15 ps
selftest() {
    base=$OUT/selftest
    rm -rf "$base"
    mkdir -p "$base"
    good=$VIEWS/achillea_lin_func_SS
    wrong=$VIEWS/achillea_lin_func_FF
    for file in "$good.lib" "${good}_min.lib" "$wrong.lib" "${wrong}_min.lib"; do
        if [ ! -f "$file" ]; then
            echo "FAIL selftest: $file not found"
            return 1
        fi
    done
    if ! sh tests/cases/view_compare_bad_arc.sh "$good.lib" "$base/edited.lib" 'lane2_code[5]' -15 ||
        ! cp "${good}_min.lib" "$base/edited_min.lib"; then
        echo "FAIL selftest: could not build the edited model"
        return 1
    fi

    status=0
    mkdir -p "$base/good"
    session flat func SS "$base/good" "$good"
    for case in good wrong edited; do
        case $case in
        good) lib=$good ;;
        wrong) lib=$wrong ;;
        edited) lib=$base/edited ;;
        esac
        if [ "$case" != good ]; then
            mkdir -p "$base/$case"
            cp "$base/good/flat.txt" "$base/good/top.sdc" "$base/good/flat.done" "$base/$case/"
        fi
        session model func SS "$base/$case" "$lib"
        if verdict "$base/$case" > "$base/$case.txt"; then
            found=PASS
        else
            found=FAIL
        fi
        expected=$([ "$case" = good ] && echo PASS || echo FAIL)
        if [ "$found" = "$expected" ]; then
            echo "selftest: $case model, $found as expected"
        else
            echo "selftest: $case model, $found where $expected was expected"
            status=1
        fi
        grep -h "FAIL" "$base/$case.txt" | head -3
    done
    if ! grep -q "lane2_code.*setup.*lane2_code\[5\] *FAIL" "$base/edited.txt"; then
        echo "selftest: the edited model did not fail on lane2_code[5]"
        status=1
    fi
    if [ $status -eq 0 ]; then
        echo PASS
    else
        echo "FAIL selftest: the bad models were not told apart"
    fi
    return $status
}

if [ "${1:-}" = "--selftest" ]; then
    selftest
else
    run
fi
