#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)

out=$root/build/checks_sim/bad/four_state
rm -rf "$out/root"
mkdir -p "$out/root/rtl"
cp "$root"/rtl/*.v "$out/root/rtl/"

# FAULT
# The copy of det_top leaves u_prior_in's prior_ready unconnected, so the
# port gate behind it sees an undriven net.
sed -i 's/^\( *\.prior_ready *\)(prior_ready_east)/\1()/' "$out/root/rtl/det_top.v"
if ! grep -qE "^ *\.prior_ready *\(\)" "$out/root/rtl/det_top.v"; then
    echo "FAIL the prior_ready connection was not found in det_top"
    exit 1
fi

# EXPECTED FAILURE
"$root/scripts/checks/four_state.sh" --out "$out/run" --rtl-root "$out/root" rtl > "$out/run.log" 2>&1
status=$?
grep -E "^[a-z_]+ +(PASS|FAIL)|^four_state:" "$out/run.log"
[ $status -ne 0 ] || { echo "bad input passed the check"; exit 1; }
grep -qE "^prior_ready +FAIL unknown" "$out/run.log" || { echo "the check failed, but not on prior_ready"; exit 1; }
grep -qE "^four_state: 10 passed, 1 failed$" "$out/run.log" || { echo "other outputs failed as well"; exit 1; }
echo "bad input refused: prior_ready undriven"
