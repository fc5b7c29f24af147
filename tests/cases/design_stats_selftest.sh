#!/bin/sh
# The design statistics must fail on too many SLVT cells, on a block without
# cells and on a file that is no database
set -u
cd "$(dirname "$0")/../.."
ODB=${ODB:-build/achillea_lin/5_2_stitch.odb}
CASE_DIR=build/scan_sim/design_stats
mkdir -p "$CASE_DIR"
status=0

expect() {
    odb=$1 verdict=$2 pattern=$3
    ODB=$odb openroad -exit -no_init -threads 1 scripts/design_stats.tcl > "$CASE_DIR/stats.log" 2>&1
    code=$?
    last=$(tail -1 "$CASE_DIR/stats.log")
    if [ "$verdict" = PASS ] && [ $code -eq 0 ] && [ "$last" = PASS ]; then
        echo "selftest: $odb passes as expected"
    elif [ "$verdict" = FAIL ] && [ $code -ne 0 ] && [ "$last" = FAIL ] && grep -q "$pattern" "$CASE_DIR/stats.log"; then
        echo "selftest: $odb fails as expected ($pattern)"
    else
        echo "selftest: $odb gave exit $code and '$last', expected $verdict ($pattern)"
        status=1
    fi
}

GOOD_ODB=$ODB CASE_DIR=$CASE_DIR openroad -exit -no_init -threads 1 tests/cases/design_stats_bad_input.tcl \
    > "$CASE_DIR/make.log" 2>&1 || { echo "selftest: could not build the cases"; exit 1; }
echo "not a database" > "$CASE_DIR/garbage.odb"
expect "$ODB" PASS ""
expect "$CASE_DIR/slvt_swapped.odb" FAIL "^SLVT share .*FAIL$"
expect "$CASE_DIR/no_cells.odb" FAIL "no standard cells"
expect "$CASE_DIR/garbage.odb" FAIL "cannot read"
exit $status
