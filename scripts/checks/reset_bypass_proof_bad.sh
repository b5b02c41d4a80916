#!/usr/bin/env bash
# The reset bypass proof must refuse a synchronizer without the bypass.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/checks/reset_bypass/bad
mkdir -p "$out"
bad=$out/det_reset_sync.v
sed 's/^\( *assign rst = \)test_mode ? ~rst_n_in : ~stage2_n;/\1~stage2_n;/' "$root/rtl/det_reset_sync.v" > "$bad"
if ! grep -qE "^ *assign rst = ~stage2_n;$" "$bad"; then
    echo "FAIL the bypass line was not found in det_reset_sync"
    exit 1
fi
"$root/scripts/checks/reset_bypass_proof.sh" --out "$out/run" "$bad" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
[ $status -ne 0 ] || { echo "bad input passed the check"; exit 1; }
grep -q "the proof does not hold" "$out/run.log" || { echo "the check failed for another reason"; exit 1; }
echo "bad input refused: det_reset_sync without the test-mode bypass"
