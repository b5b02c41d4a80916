#!/usr/bin/env bash
# Proof that test_mode bypasses the reset synchronizer (det_reset_sync): with
# test_mode at 1 the reset output is the inverse of the pin, whatever the two
# flops hold. The shift and capture SDCs of det_top rest on it when they
# leave removal from the raw resets to those flops unchecked. The SAT
# problem has one step from a free start state (async2sync models the
# asynchronous reset at the flops' outputs), so the proof covers every
# state of the flops. Usage: reset_bypass_proof.sh [--out DIR] [RTL_FILE]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/checks/reset_bypass
if [ "${1:-}" = --out ]; then
    out=${2:?}
    shift 2
fi
source=${1:-$root/rtl/det_reset_sync.v}
mkdir -p "$out"
log=$out/proof.log

fail() {
    echo "FAIL $*"
    echo "reset_bypass: FAIL"
    exit 1
}
command -v yosys >/dev/null || fail "no yosys"
[ -s "$source" ] || fail "no file $source"

yosys -l "$log" -q -p "read_verilog -formal $source $root/tests/cases/reset_bypass_props.v; \
    prep -top reset_bypass_props; flatten; chformal -lower; select -assert-count 1 t:\$assert; \
    async2sync; sat -seq 1 -prove-asserts -verify -show-inputs -show-outputs" > "$out/yosys.out" 2>&1
status=$?
if grep -q "SAT proof finished - model found: FAIL!" "$log"; then
    grep -E '^ +[0-9]+ +\\' "$log" | head -n 8
    fail "the proof does not hold: a state of the inputs breaks the bypass (see $log)"
fi
[ $status -eq 0 ] || fail "the proof did not run (yosys exit $status, see $log)"
grep -q "SAT proof finished - no model found: SUCCESS!" "$log" || fail "no SAT result in $log"
echo "reset_bypass: PASS (test_mode 1: rst is the inverse of rst_n_in for every state of the flops)"
