#!/bin/sh
# Four-state reset simulation in Icarus: no output may be unknown after reset.
# With --selftest it also runs the bad-input case (reset never applied) and
# fails unless that case is caught.
set -eu
cd "$(dirname "$0")/.."
out=${FOUR_STATE_OUT:-build/four_state}
mkdir -p "$out"
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "${DESIGN_JSON:-design.json}")
iverilog -g2012 -o "$out/reset.vvp" -s four_state_reset_tb tests/cases/four_state_reset_tb.v tb/kit_cells.v model/fakeregfile_64x64.v $files

vvp -n "$out/reset.vvp" > "$out/reset.log"
cat "$out/reset.log"
grep -q "^FOUR-STATE RESET PASS" "$out/reset.log"

if [ "${1:-}" = "--selftest" ]; then
    vvp -n "$out/reset.vvp" +skip_reset > "$out/reset_bad.log" || true
    if grep -q "^FOUR-STATE RESET FAIL" "$out/reset_bad.log"; then
        echo "four-state reset selftest: the bad input is caught"
    else
        echo "four-state reset selftest: the bad input was not caught"
        exit 1
    fi
fi
