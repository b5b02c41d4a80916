#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)

netlist=${1:-$root/build/checks_sim/scan_shift/det_branch/det_branch.v}
out=$root/build/checks_sim/bad/scan_shift
mkdir -p "$out"
[ -s "$netlist" ] || { echo "FAIL no netlist $netlist"; exit 1; }

# FAULTS
# Chain 2 is cut by an open SI and chain 1 loses SE on one flop, which the
# netlist trace does not see. Chains 0 and 3 stay whole.
python3 "$root/scripts/checks/scan_shift_trace.py" det_branch "$netlist" \
    --chains "$out/good_chains.txt" --members "$out/good_members.txt" > "$out/good_trace.log" || exit 1
member() {
    awk -v chain="$1" -v position="$2" '$1 == chain { if (++seen == position) { print $2; exit } }' "$out/good_members.txt"
}
cut=$(member 2 700)
stuck=$(member 1 900)
[ -n "$cut" ] && [ -n "$stuck" ] || { echo "FAIL chains 1 and 2 are too short for the faults"; exit 1; }
python3 "$root/scripts/checks/scan_shift_break.py" "$netlist" "$out/step.v" "$cut" open-si || exit 1
python3 "$root/scripts/checks/scan_shift_break.py" "$out/step.v" "$out/det_branch_bad.v" "$stuck" se-low || exit 1
rm -f "$out/step.v"

# EXPECTED FAILURE
"$root/scripts/checks/scan_shift.sh" --out "$out/run" det_branch "$out/det_branch_bad.v" > "$out/run.log" 2>&1
status=$?
grep -E "^(chain|trace chain|scan_shift:)" "$out/run.log"
expect() {
    grep -qE "$1" "$out/run.log" || { echo "bad input: missing '$1'"; exit 1; }
}
[ $status -ne 0 ] || { echo "bad input passed the check"; exit 1; }
expect "^trace chain 2: BROKEN"
expect "^chain 1 length [0-9]+ .* FAIL [0-9]+ of [0-9]+ bits wrong"
expect "^chain 2 length -1 .* FAIL broken in the netlist"
expect "^chain 0 .* PASS$"
expect "^chain 3 .* PASS$"
expect "^scan_shift: 2 passed, 2 failed$"
echo "bad input refused: chain 1 with SE low on $stuck, chain 2 cut at $cut"
