#!/usr/bin/env bash
# The netlist trace of the scan shift check passes a gate only where the
# shift mode holds its other inputs open. Here the output gate of chain 3 of
# the small case takes a functional input in place of the buffered scan_en,
# so the check must find chain 3 broken and pass the other three.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/checks_sim/bad/scan_shift_gate
mkdir -p "$out"
bad=$out/det_branch_gate_bad.v
sed 's/^\( *AND2x2_ASAP7_75t_L scan_out_gate_3 (.A(f_alias), .B(\)scan_en_buffered\()\)/\1elem_valid\2/' \
    "$root/tests/cases/scan_shift_branch.v" > "$bad"
grep -q "scan_out_gate_3 (.A(f_alias), .B(elem_valid)" "$bad" || { echo "FAIL the gate of chain 3 was not found"; exit 1; }

"$root/scripts/checks/scan_shift.sh" --sim icarus --out "$out/run" det_branch "$bad" > "$out/run.log" 2>&1
status=$?
grep -E "^(chain|trace chain|scan_shift:)" "$out/run.log"
expect() {
    grep -qE "$1" "$out/run.log" || { echo "bad input: missing '$1'"; exit 1; }
}
[ $status -ne 0 ] || { echo "bad input passed the check"; exit 1; }
expect "^trace chain 3: BROKEN det_branch: chain breaks after 1 flops at net f_qn$"
expect "^chain 3 length -1 .* FAIL broken in the netlist"
expect "^chain 0 .* PASS$"
expect "^chain 1 .* PASS$"
expect "^chain 2 .* PASS$"
expect "^scan_shift: 3 passed, 1 failed$"
echo "bad input refused: the output gate of chain 3 held by a functional input"
