#!/bin/sh
# The floorplan checker must fail on a moved macro, a port on the wrong edge and a broken chain
set -u
BUILD=${BUILD:-build/achillea_lin}
CASE_DIR=$BUILD/tests/check_floorplan
mkdir -p "$CASE_DIR"
export BUILD CASE_DIR FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
status=0


expect() {
    odb=$1 verdict=$2 pattern=$3
    CHECK_ODB=$odb openroad -exit -no_init scripts/check_floorplan.tcl > "$CASE_DIR/check.log" 2>&1
    code=$?
    if [ "$verdict" = fail ] && { [ $code -eq 0 ] || ! grep -q "$pattern" "$CASE_DIR/check.log"; }; then
        echo "selftest: $odb was not caught ($pattern)"; status=1
    elif [ "$verdict" = clean ] && grep -q "$pattern" "$CASE_DIR/check.log"; then
        echo "selftest: $odb fails where it should not ($pattern)"; status=1
    else
        echo "selftest: $odb $verdict as expected"
    fi
}

GOOD_ODB=$BUILD/2_floorplan.odb openroad -exit -no_init tests/cases/check_floorplan_bad_input.tcl > "$CASE_DIR/make.log" 2>&1 || { echo "selftest: could not build the cases"; exit 1; }
STITCHED_ODB=$BUILD/5_2_stitch.odb openroad -exit -no_init tests/cases/check_floorplan_bad_chain.tcl > "$CASE_DIR/make_chain.log" 2>&1 || { echo "selftest: could not build the chain case"; exit 1; }
expect "$BUILD/2_floorplan.odb" clean '^FAIL  \(macro\|pin\)'
expect "$CASE_DIR/macro_moved.odb" fail '^FAIL  macro/.*u_ram_l0_f1.u_macro'
expect "$CASE_DIR/pin_moved.odb" fail '^FAIL  pin/ddc_sample\[0\]'
expect "$BUILD/5_2_stitch.odb" clean '^FAIL  scan_chain'
expect "$CASE_DIR/chain_broken.odb" fail '^FAIL  scan_chain/.*first stage u_core_reset_sync'
exit $status
