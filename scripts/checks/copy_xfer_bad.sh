#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)

out=$root/build/checks_sim/copy_xfer/bad
if [ "${1:-}" = --out ]; then
    out=${2:?}
fi
rm -rf "$out/root"
mkdir -p "$out/root/rtl"
cp "$root"/rtl/*.v "$out/root/rtl/"

# FAULT
# The copy of det_apb_regs lets det_capture open the copy gate during a det_clk reset again.
regs=$out/root/rtl/det_apb_regs.v
sed -i 's/^\( *wire det_capture = \)(request_sync != answer) & ~det_rst;/\1request_sync != answer;/' "$regs"
if ! grep -qE "^ *wire det_capture = request_sync != answer;$" "$regs" || grep -q "det_capture = .*det_rst" "$regs"; then
    echo "FAIL the det_capture line was not found in det_apb_regs"
    exit 1
fi

# EXPECTED FAILURE
"$root/scripts/checks/copy_xfer.sh" --out "$out/run" --rtl-root "$out/root" > "$out/run.log" 2>&1
status=$?
grep -E "^phase_[0-9]+ +(PASS|FAIL)|^copy_xfer:" "$out/run.log"
[ $status -ne 0 ] || { echo "bad input passed the check"; exit 1; }
grep -qE "^copy_xfer: 0 passed, 10 failed$" "$out/run.log" || { echo "some phase did not fail"; exit 1; }
missed=$(grep -E "^phase_[0-9]+ +FAIL" "$out/run.log" | grep -vc "det_copy changed at")
[ "$missed" -eq 0 ] || { echo "$missed phases failed for another reason"; exit 1; }
echo "bad input refused: det_copy loads during a det_clk reset"
